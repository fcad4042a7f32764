# Clock branches hung on a built tree

# A branch is two buffers: a BUFx12f beside a buffer of the core_clk tree, which drives the wire
# across, and a leaf buffer beside its sinks for a sharp edge. Its arrival is set by the choice of
# the tree buffer that feeds it. Sourced by cts.tcl, after clock_arrival.tcl.

proc db_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Buffers of the core_clk tree above the clock gates, with their output arrivals at SS and FF
proc tree_taps {} {
    set block [ord::get_db_block]
    set taps {}
    set frontier [list [[$block findBTerm core_clk] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                set out_net [[$inst findITerm Y] getNet]
                if {$out_net eq "NULL"} continue
                set pin [db_pin [$inst findITerm Y]]
                dict set taps $inst [dict create slow [clock_arrival $pin slow core_clk] \
                    fast [clock_arrival $pin fast core_clk]]
                lappend next $out_net
            }
        }
        set frontier $next
    }
    return $taps
}

# Make a branch for the sink pins (dbITerms), its leaf buffer at x y (dbu)
proc make_branch {name sinks leaf_master x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set driver [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] "${name}_driver"]
    set leaf [odb::dbInst_create $block [$db findMaster $leaf_master] "${name}_leaf"]
    set trunk [odb::dbNet_create $block "${name}_trunk"]
    set net [odb::dbNet_create $block $name]
    $trunk setSigType CLOCK
    $net setSigType CLOCK
    [$driver findITerm Y] connect $trunk
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $net
    foreach iterm $sinks {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    return $driver
}

# Feed a branch from a tree buffer, beside which its driver is placed
proc hang_branch {driver tap} {
    set box [$tap getBBox]
    $driver setLocation [$box xMax] [$box yMin]
    $driver setPlacementStatus PLACED
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[$tap findITerm Y] getNet]
}

# Hang every branch on the tree buffer whose arrival, plus the branch's delay, is nearest its target.
# branches is a dict of name and {driver, pin, target}, pin a sink whose arrival is measured, in the
# scene given. Each round tries a tree buffer not tried before, legalizes, measures and corrects the
# branch's delay. Returns each branch's best tree buffer and the arrival reached.
proc tune_branches {branches taps scene tolerance} {
    set state {}
    dict for {name branch} $branches {
        dict set state $name [dict merge $branch [dict create delay 40.0 best {} tried {}]]
    }
    for {set round 0} {$round < 8} {incr round} {
        set open 0
        dict for {name branch} $state {
            dict with branch {}
            if {[llength $best] && abs([lindex $best 1] - $target) <= $tolerance} continue
            set choice {}
            dict for {tap arrivals} $taps {
                if {$tap in $tried} continue
                set error [expr {abs([dict get $arrivals $scene] + $delay - $target)}]
                if {![llength $choice] || $error < [lindex $choice 1]} {
                    set choice [list $tap $error]
                }
            }
            hang_branch $driver [lindex $choice 0]
            dict set state $name tap [lindex $choice 0]
            dict set state $name tried [linsert $tried end [lindex $choice 0]]
            incr open
        }
        if {$open == 0} break
        detailed_placement
        estimate_parasitics -placement
        dict for {name branch} $state {
            dict with branch {}
            set arrival [clock_arrival $pin $scene core_clk]
            if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                dict set state $name best [list $tap $arrival]
            }
            dict set state $name delay [expr {$arrival - [dict get $taps $tap $scene]}]
        }
    }

    # Keep the best tree buffer of each
    set result {}
    dict for {name branch} $state {
        dict with branch {}
        hang_branch $driver [lindex $best 0]
        dict set result $name $best
    }
    detailed_placement
    estimate_parasitics -placement
    return $result
}
