# Gordes-ULC clock tree reports

set summary [open $reports/cts_summary.txt w]
proc note {line} {
    global summary
    puts $line
    puts $summary $line
}

# Judge the tree on global routes, which the saved database does not keep
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -allow_congestion
estimate_parasitics -global_routing
note "Clock tree stage, judged on global routes"

# Insertion delay and spread of the arrivals at the registers, per clock and corner
foreach clock {core_clk hclk} {
    foreach scene {slow fast} {
        set arrivals [dict values [register_arrivals $scene $clock]]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        note [format "Clock %s at %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
            $clock $scene [llength $arrivals] $low $high [mean $arrivals] [expr {$high - $low}]]
        set means($clock,$scene) [mean $arrivals]
    }
}
foreach scene {slow fast} {
    report_clock_latency -scenes $scene > $reports/cts_latency_$scene.txt
    report_clock_skew -setup -scenes $scene > $reports/cts_skew_setup_$scene.txt
    report_clock_skew -hold -scenes $scene > $reports/cts_skew_hold_$scene.txt
}

# SRAM clock lead over the registers that drive their inputs
foreach entry $sram_report {
    lassign $entry name
    set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock"] 0]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set launch_pins {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend launch_pins $pin
        }
    }
    set line "SRAM $name lead over its input registers:"
    foreach scene {slow fast} {
        set launch [mean [lmap pin $launch_pins {clock_arrival $pin $scene core_clk}]]
        append line [format " %.1f ps at %s" [expr {$launch - [clock_arrival $clock_pin $scene core_clk]}] $scene]
    }
    note $line
}

# Port registers against the mean arrival of their clock
set port_pins {}
foreach pin [port_register_clock_pins] {
    dict set port_pins [get_full_name $pin] $pin
}
foreach scene {slow fast} {
    set worst 0.0
    set worst_name ""
    foreach {name pin} $port_pins {
        foreach clock {core_clk hclk} {
            set time [clock_arrival $pin $scene $clock]
            if {$time eq ""} continue
            set offset [expr {$time - $means($clock,$scene)}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
    }
    note [format "Port registers at %s: %d, furthest from the mean %+.1f ps (%s)" \
        $scene [dict size $port_pins] $worst $worst_name]
}

# Worst clock edge at a register or macro, at each corner, and the pins over the stage's 45 ps target,
# which keeps 15 ps of sign-off's 60 ps at TT for extraction
foreach scene {slow typ fast} {
    set worst 0.0
    set over 0
    foreach pin [all_registers -clock_pins] {
        sta::redirect_string_begin
        report_slews -scenes $scene $pin
        set text [sta::redirect_string_end]
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            error "cts_reports: no slew read for [get_full_name $pin] at $scene"
        }
        set slew [expr {max($rise, $fall)}]
        if {$slew > $worst} {
            set worst $slew
            set worst_name [get_full_name $pin]
        }
        if {$slew > 45.0} {
            incr over
        }
    }
    note [format "Clock slew at registers and macros at %s: worst %.1f ps (%s), %d pins over 45 ps" \
        $scene $worst $worst_name $over]
}

# Hold buffers that the stage added
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
note "Hold buffers: $hold_buffers"

# Setup at SS and hold at FF
foreach {scene delay label} {slow max Setup fast min Hold} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]
    note [format "%s at %s: WNS %.1f ps, TNS %.1f ps" $label $scene $worst $total]
    report_checks -path_delay $delay -scenes $scene -group_path_count 10 -format full_clock_expanded \
        > $reports/cts_[string tolower $label]_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

# Count the registers that no clock edge reaches (review finding R8)
set unclocked [llength [unclocked_registers]]
note "Unclocked registers: $unclocked"

# Threshold voltage mix
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr counts $flavour
    }
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
note [format "Cells: %d (LVT %d, RVT %d, SLVT %d), SLVT share %.1f%%" $logic \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $logic}]]
close $summary
