# Gordes-ULC placement reports

source flow/scripts/load.tcl
load_stage place.odb
set_flow_layers
set reports $flow_dir/reports
file mkdir $reports
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/place_summary.txt w]

proc note {line} {
    global summary
    puts $line
    puts $summary $line
}

# Fail on an unconstrained endpoint or an unclocked register. The resets have no input delay on
# purpose, because a maximum delay bounds them.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {[string trim $messages] ne ""} {
    error "place: check_setup is not clean"
}

# Worst setup at the slow corner and hold at the fast one, ideal clocks
proc worst {scene delay} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set setup_slow [worst slow max]
set hold_fast [worst fast min]
note [format "Setup WNS at SS: %.1f ps" $setup_slow]
note [format "Setup TNS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note [format "Hold WNS at FF: %.1f ps" $hold_fast]
note [format "Hold TNS: %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} \
    -format full_clock_expanded > $reports/place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/place_hold_fast.txt

# Area and utilization over the core: standard cells with taps, and macros
set cell_area 0.0
set macro_area 0.0
set counts(LVT) 0
set counts(RVT) 0
set counts(SLVT) 0
set counts(physical) 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
        incr counts(physical)
    } elseif {[string match *_SL $name]} {
        incr counts(SLVT)
    } elseif {[string match *_R $name]} {
        incr counts(RVT)
    } else {
        incr counts(LVT)
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set logic_cells [expr {$counts(LVT) + $counts(RVT) + $counts(SLVT)}]
note [format "Cells: %d logic (LVT %d, RVT %d, SLVT %d), %d taps and end caps" \
    $logic_cells $counts(LVT) $counts(RVT) $counts(SLVT) $counts(physical)]
note [format "SLVT share: %.1f%% of logic cells" [expr {100.0 * $counts(SLVT) / $logic_cells}]]
note [format "Area: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Worst setup paths by unit and kind at the slow corner
proc unit_of {name} {
    set first [lindex [split $name /] 0]
    if {$first eq $name} {
        return top
    }
    return $first
}
proc kind_of {pin} {
    if {[get_property $pin is_port]} {
        return [expr {[get_full_name $pin] eq "scan_en" ? "scan_en" : "port"}]
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $cell]} {
        return sram
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    return reg
}
set table [open $reports/place_paths_by_unit.txt w]
puts $table [format "%-28s %-14s %6s %9s  %s" unit kind paths "worst ps" "worst path"]
set groups {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 300 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    set unit [unit_of [get_full_name $end]]
    set key "$unit [kind_of $start]-[kind_of $end]"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack "[get_full_name $start] -> [get_full_name $end]"]
    }
    lassign [dict get $groups $key] count worst path
    dict set groups $key [list [incr count] $worst $path]
}
dict for {key value} $groups {
    lassign $key unit kind
    lassign $value count worst path
    puts $table [format "%-28s %-14s %6d %9.1f  %s" $unit $kind $count $worst $path]
}
close $table

# Density of each macro channel: cell area over row area inside it
proc macro_boxes {master_name} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort -integer -index 0 $boxes]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    return [expr {double($dx) * $dy}]
}
proc channel_density {box} {
    set block [ord::get_db_block]
    set rows 0.0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set rows [expr {$rows + [overlap $box [list [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax]]]}]
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set ibox [$inst getBBox]
        set cells [expr {$cells + [overlap $box [list [$ibox xMin] [$ibox yMin] [$ibox xMax] [$ibox yMax]]]}]
    }
    return [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]
}
set weight [macro_boxes fakeram_256x128]
set sample [macro_boxes fakeram_256x64]
set channels {}
foreach {left right} $weight {
    lappend channels [list "weight channel" [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]]
}
set sample_y0 [tcl::mathfunc::min {*}[lmap box $sample {lindex $box 1}]]
set sample_y1 [tcl::mathfunc::max {*}[lmap box $sample {lindex $box 3}]]
lappend channels [list "sample channel" [list [lindex $sample 0 2] $sample_y0 [lindex $sample end 0] $sample_y1]]
set channel_boxes {}
foreach channel $channels {
    lassign $channel label box
    lassign $box x0 y0 x1 y1
    note [format "Density of %s at x %.1f to %.1f um: %.1f%%" $label \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [channel_density $box]]
    lappend channel_boxes $channel
}
close $summary

# Write the boxes of the layout picture
set boxes [open $flow_dir/place_boxes.txt w]
proc box_line {kind unit box} {
    global dbu
    return [format "%s %s %.3f %.3f %.3f %.3f" $kind $unit [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $boxes [box_line die - [$block getDieArea]]
foreach inst [$block getInsts] {
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $boxes [box_line $kind [unit_of [$inst getName]] [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $boxes [box_line pin - [$bpin getBBox]]
    }
}
close $boxes

# Estimate congestion on the placed database
source flow/scripts/place_congestion.tcl
