# Worst slack of each lane's accumulate paths

# Usage: openroad -exit scripts/lane_slack.tcl, on FLOW_DIR/final.odb and its SPEF with the functional
# SDC unless CHECK_DB, CHECK_SPEF and CHECK_SDC say otherwise. The accumulate loop must close in one
# cycle with no timing exception, so every accumulator bit must be an endpoint of a plain check whose
# capture edge is one core_clk period after launch (setup) or the launch edge itself (hold). The edge
# is the required time less the capture clock's latency, to the nearest period.
source scripts/load_layout.tcl
load_layout final.odb constraints/func.sdc
set period [get_property [get_clocks core_clk] period]

# Collect the D pins of each lane's accumulator flip-flops
set lanes {}
foreach cell [all_registers -cells] {
    if {![regexp {^gen_lane\[(\d+)\]\.u_lane/accumulator\[\d+\]} [get_full_name $cell] -> lane]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "D"} {
            dict lappend lanes $lane $pin
        }
    }
}
if {[dict size $lanes] == 0} {
    item lanes 0 "no accumulator flip-flops found"
    finish_checks
}

# Time each lane at each corner
foreach lane [lsort -integer [dict keys $lanes]] {
    set pins [dict get $lanes $lane]
    foreach scene {slow fast} {
        set worst {}
        set problems {}
        foreach {delay cycles} {max 1 min 0} {
            set ends [find_timing_paths -to $pins -path_delay $delay -scenes $scene \
                -endpoint_path_count 1 -group_path_count [expr {2 * [llength $pins]}]]
            set seen {}
            set slack ""
            foreach path_end $ends {
                dict set seen [get_full_name [$path_end pin]] 1
                if {![$path_end is_check] || [$path_end is_path_delay]} {
                    lappend problems "[get_full_name [$path_end pin]] is not a plain check"
                }
                set capture [sta::time_sta_ui [expr {[$path_end data_required_time] - [$path_end target_clk_delay]}]]
                if {round($capture / $period) != $cycles} {
                    lappend problems [format "%s is captured %.0f ps after launch" [get_full_name [$path_end pin]] $capture]
                }
                set end_slack [get_property $path_end slack]
                if {$slack eq "" || $end_slack < $slack} {
                    set slack $end_slack
                }
            }
            if {[dict size $seen] != [llength $pins]} {
                lappend problems "[expr {[llength $pins] - [dict size $seen]}] of [llength $pins] bits are not timed ($delay)"
            }
            lappend worst $slack
        }
        lassign $worst setup hold
        set passed [expr {![llength $problems] && $setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
        set detail [format "setup %+.1f ps, hold %+.1f ps, %d bits, %s" $setup $hold [llength $pins] \
            [expr {[llength $problems] ? [lindex $problems 0] : "no exception"}]]
        item "lane $lane at $scene" $passed $detail
    }
}
finish_checks
