# Scan chain order by clock group

# Each chain keeps its flip-flops and its last one, which placement checked against synchronizer first
# stages, and is reordered so that consecutive flip-flops share the buffer or gate that clocks them.
# Links inside a group see almost no clock skew. The groups follow one another from the latest clock
# arrival at FF to the earliest, so that a link between groups launches no more than the window
# (scan_window, ps) before it captures: its clock skew then helps hold rather than costing hold
# buffers. Within that window the nearest group comes next. Sourced by cts.tcl once the tree is built,
# with the clocks propagated.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order items (a dict of key and location) by nearest neighbour, starting nearest to a point
proc nearest_order {items start} {
    set order {}
    set here $start
    while {[dict size $items]} {
        set best ""
        set best_distance 0
        dict for {key location} $items {
            set distance [manhattan $here $location]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        lappend order $best
        set here [dict get $items $best]
        dict unset items $best
    }
    return $order
}

# Groups in order of falling clock arrival: from the remaining groups that arrive within the window of
# the latest remaining one, the nearest to the point comes next. Items are a dict of key and
# {x y arrival}.
proc arrival_order {items start window} {
    set order {}
    set here $start
    while {[dict size $items]} {
        set latest ""
        dict for {key item} $items {
            set arrival [lindex $item 2]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        set best ""
        set best_distance 0
        dict for {key item} $items {
            if {[lindex $item 2] < $latest - $window} continue
            set distance [manhattan $here $item]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        lappend order $best
        set here [lrange [dict get $items $best] 0 1]
        dict unset items $best
    }
    return $order
}

proc clock_group {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# Read the chains that placement stitched
set chain_file [open $flow_dir/scan_chains.txt]
set header {}
set members {}
set index -1
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) } $line]} {
        lappend header $line
    } elseif {[regexp {^# chain (\d+) from} $line -> index]} {
        dict set members $index {}
    } elseif {$line ne "" && ![string match #* $line] && $index >= 0} {
        set inst [$block findInst $line]
        if {$inst eq "NULL"} {
            error "scan_reorder: $line of chain $index is not in the database"
        }
        dict lappend members $index $inst
    }
}
close $chain_file

# Clock of each chain, from the header
set chain_clocks {}
foreach line $header {
    regexp {^chain (\d+) \S+ \S+ (\S+) } $line -> chain_index chain_clock
    dict set chain_clocks $chain_index $chain_clock
}
set scan_window 8.0

set total_links 0
set total_shared 0
set total_late 0
set worst_late 0.0
dict for {index chain} $members {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set in_net [[$first findITerm SI] getNet]

    # Order the groups from the scan input, then the flip-flops inside each group
    set groups {}
    set arrivals {}
    foreach inst [lrange $chain 0 end-1] {
        dict lappend groups [clock_group $inst] $inst
    }
    set centers {}
    dict for {group insts} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $insts {
            lassign [inst_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set clock_pin [sta::find_pin "[[lindex $insts 0] getName]/CLK"]
        set arrival [clock_arrival $clock_pin fast [dict get $chain_clocks $index]]
        if {$arrival eq ""} {
            error "scan_reorder: no clock arrival at [get_full_name $clock_pin]"
        }
        dict set arrivals $group $arrival
        dict set centers $group [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] \
            $arrival]
    }
    set here [inst_center $first]
    set order {}
    set previous_arrival ""
    foreach group [arrival_order $centers $here $scan_window] {
        set arrival [dict get $arrivals $group]
        if {$previous_arrival ne "" && $arrival > $previous_arrival} {
            incr total_late
            set worst_late [expr {max($worst_late, $arrival - $previous_arrival)}]
        }
        set previous_arrival $arrival
        set items {}
        foreach inst [dict get $groups $group] {
            dict set items $inst [inst_center $inst]
        }
        set group_order [nearest_order $items $here]
        lappend order {*}$group_order
        set here [inst_center [lindex $group_order end]]
    }
    lappend order $last

    # Stitch again: each scan input from the previous flip-flop's output
    set old_nets {}
    set net $in_net
    set shared 0
    set previous_group ""
    foreach inst $order {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $net} {
            $si disconnect
            $si connect $net
            lappend old_nets $old
        }
        set group [clock_group $inst]
        if {$group eq $previous_group} {
            incr shared
        }
        set previous_group $group
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$inst getId]_qn"]
            [$inst findITerm QN] connect $net
        }
    }

    # Remove the repair buffers of links that no longer exist
    while {[llength $old_nets]} {
        set old [lindex $old_nets 0]
        set old_nets [lrange $old_nets 1 end]
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$old getBTerms]]} continue
        set drivers {}
        foreach iterm [$old getITerms] {
            lappend drivers [$iterm getInst]
        }
        if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} continue
        set input [[[lindex $drivers 0] findITerm A] getNet]
        odb::dbInst_destroy [lindex $drivers 0]
        odb::dbNet_destroy $old
        if {$input ne "NULL" && $input ni $old_nets} {
            lappend old_nets $input
        }
    }
    dict set members $index $order
    incr total_links [expr {[llength $order] - 1}]
    incr total_shared $shared
    puts [format "Scan reorder: chain %d, %d flip-flops in %d clock groups, %d of %d links inside a group" \
        $index [llength $order] [expr {[dict size $groups] + 1}] $shared [expr {[llength $order] - 1}]]
}
puts [format "Scan reorder: %d of %d links inside a clock group" $total_shared $total_links]
puts [format "Scan reorder: %d links between groups capture later than they launch, by at most %.1f ps at FF" \
    $total_late $worst_late]

# Write the chain list again
set report [open $flow_dir/scan_chains.txt w]
puts $report "# Scan chains of $flow_dir/cts.odb, written by flow/scripts/scan_reorder.tcl"
puts $report "# chain scan_in scan_out clock length inverted"
foreach line $header {
    puts $report $line
}
dict for {index chain} $members {
    puts $report ""
    puts $report "# chain $index from scan_in\[$index\]"
    foreach inst $chain {
        puts $report [$inst getName]
    }
}
close $report
