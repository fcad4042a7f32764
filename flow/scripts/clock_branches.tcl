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

# Clock pins of the flip-flops behind a clock gate, through the buffers of its branch
proc gate_registers {gate} {
    set found {}
    set frontier [list [[$gate findITerm GCLK] getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match BUF* [$master getName]]} {
                    set out_net [[$inst findITerm Y] getNet]
                    if {$out_net ne "NULL"} {
                        lappend next $out_net
                    }
                } elseif {[$master isSequential]} {
                    lappend found $iterm
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Clock pins of the flip-flops that a buffer of the free tree drives directly
proc leaf_registers {buffer} {
    set found {}
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

# Whether a buffer drives another buffer that drives a net
proc drives_buffer {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Centre, earliest and latest of the arrivals at each group's registers against the mean of all
# registers, in ps. groups is a dict of a clock input (dbITerm) and the clock pins (dbITerms) of the
# registers behind it.
proc group_offsets {groups scene} {
    set arrivals [register_arrivals $scene core_clk]
    set mean_arrival [mean [dict values $arrivals]]
    set offsets {}
    dict for {input sinks} $groups {
        set times {}
        foreach iterm $sinks {
            set name [get_full_name [db_pin $iterm]]
            if {[dict exists $arrivals $name]} {
                lappend times [dict get $arrivals $name]
            }
        }
        if {[llength $times]} {
            set early [expr {[tcl::mathfunc::min {*}$times] - $mean_arrival}]
            set late [expr {[tcl::mathfunc::max {*}$times] - $mean_arrival}]
            dict set offsets $input [list [expr {($early + $late) / 2.0}] $early $late]
        }
    }
    return $offsets
}

# Buffers on the clock path to a pin, nearest first
proc clock_ancestors {iterm} {
    set found {}
    set driver [net_driver [$iterm getNet]]
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        lappend found $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    return $found
}

# Take a buffer out of the tree, its loads moved to its input net
proc bypass_buffer {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
}

# Put count buffers in series ahead of a clock pin, beside its instance
proc delay_sink {name iterm master count} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set box [[$iterm getInst] getBBox]
    set net [$iterm getNet]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block [$db findMaster $master] "${name}_$index"]
        set output_net [odb::dbNet_create $block "${name}_${index}_out"]
        $output_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output_net
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net $output_net
    }
    $iterm disconnect
    $iterm connect $net
}

# Make a branch for the sink pins (dbITerms), its leaf buffer at x y (dbu)
proc make_branch {name sinks leaf_master x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set driver [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_$::clock_vt] "${name}_driver"]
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

# Manhattan distance between the centres of two instances, in um
proc inst_distance {a b} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {(abs(([$box_a xMin] + [$box_a xMax]) - ([$box_b xMin] + [$box_b xMax]))
        + abs(([$box_a yMin] + [$box_a yMax]) - ([$box_b yMin] + [$box_b yMax]))) / (2.0 * $dbu)}]
}

# The leaf buffer that a branch's driver feeds
proc branch_leaf {driver} {
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Delay of a branch hung on a tree buffer, predicted from the delays measured on the tree buffers
# tried before: that of the one whose distance to the leaf is nearest this one's, or 40 ps before any
# was measured. The branch's delay grows with its wire, from beside the tree buffer to the leaf.
proc predicted_delay {tap leaf measured} {
    set delay 40.0
    set nearest ""
    set distance [inst_distance $tap $leaf]
    dict for {tried tried_delay} $measured {
        set gap [expr {abs([inst_distance $tried $leaf] - $distance)}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
            set delay $tried_delay
        }
    }
    return $delay
}

# Hang every branch on the tree buffer whose arrival, plus the branch's delay, is nearest its target.
# branches is a dict of name and {driver, pin, target}, pin a sink whose arrival is measured, in the
# scene given. Each round tries a tree buffer not tried before, legalizes, measures the branch's
# delay and keeps it for that tree buffer. A branch given launch pins and a lead measures its target
# again in each round, as the launch pins' mean arrival less the lead, because the branches load the
# tree's buffers. With a reach (um) above 0, a branch takes a tree buffer within that distance of its
# leaf whenever one is predicted or measured within the tolerance, and goes further only when none
# is: a short branch wire is one that placement estimates and extraction agree on, while a long one
# came out up to 17 ps slower on extracted wires than estimated (run 25). Returns each branch's best
# tree buffer, the arrival reached and its error.
proc tune_branches {branches taps scene tolerance {reach 0.0}} {
    set state {}
    dict for {name branch} $branches {
        dict set state $name [dict merge $branch [dict create measured {} results {} \
            leaf [branch_leaf [dict get $branch driver]]]]
    }
    for {set round 0} {$round < 8} {incr round} {
        set open 0
        dict for {name branch} $state {
            dict with branch {}
            if {[llength [best_result $results $leaf $tolerance $reach]] && \
                    [lindex [best_result $results $leaf $tolerance $reach] 2] <= $tolerance} continue
            set near_choice {}
            set choice {}
            dict for {tap arrivals} $taps {
                if {[dict exists $measured $tap]} continue
                set error [expr {abs([dict get $arrivals $scene] + [predicted_delay $tap $leaf $measured] - $target)}]
                if {![llength $choice] || $error < [lindex $choice 1]} {
                    set choice [list $tap $error]
                }
                if {$reach > 0.0 && [inst_distance $tap $leaf] <= $reach} {
                    if {![llength $near_choice] || $error < [lindex $near_choice 1]} {
                        set near_choice [list $tap $error]
                    }
                }
            }
            # The first round measures a near branch, when there is one, to correct the prediction
            if {[llength $near_choice] && ([lindex $near_choice 1] <= $tolerance || ![dict size $measured])} {
                set choice $near_choice
            }
            if {![llength $choice]} continue
            hang_branch $driver [lindex $choice 0]
            dict set state $name tap [lindex $choice 0]
            incr open
        }
        if {$open == 0} break
        detailed_placement
        estimate_parasitics -placement
        dict for {name branch} $state {
            dict with branch {}
            if {[dict exists $branch launch]} {
                set target [expr {[mean [lmap launch_pin $launch {clock_arrival $launch_pin $scene core_clk}]] - $lead}]
                dict set state $name target $target
            }
            set arrival [clock_arrival $pin $scene core_clk]
            dict set state $name results $tap [list $arrival [expr {abs($arrival - $target)}]]
            dict set state $name measured $tap [expr {$arrival - [dict get $taps $tap $scene]}]
        }
    }

    # Keep the best tree buffer of each
    set result {}
    dict for {name branch} $state {
        dict with branch {}
        set best [best_result $results $leaf $tolerance $reach]
        hang_branch $driver [lindex $best 0]
        dict set result $name $best
    }
    detailed_placement
    estimate_parasitics -placement
    return $result
}

# The best of a branch's measured tree buffers (dict of tree buffer and {arrival, error}), as {tree
# buffer, arrival, error}: the nearest error among those within reach that meet the tolerance, or else
# the nearest error of all
proc best_result {results leaf tolerance reach} {
    set best {}
    set best_near {}
    dict for {tap result} $results {
        lassign $result arrival error
        if {![llength $best] || $error < [lindex $best 2]} {
            set best [list $tap $arrival $error]
        }
        if {$reach > 0.0 && $error <= $tolerance && [inst_distance $tap $leaf] <= $reach} {
            if {![llength $best_near] || $error < [lindex $best_near 2]} {
                set best_near [list $tap $arrival $error]
            }
        }
    }
    return [expr {[llength $best_near] ? $best_near : $best}]
}
