# Gordes-ULC routing

source flow/scripts/load.tcl
load_stage cts.odb
set_flow_dont_use
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Route signals on M2 to M7 and the clock on M4 to M7. M1 holds the cell pins and rails, and M8 and M9
# belong to the SoC's grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Keep more of the crowded lower layers free for pin access, where detailed routing spends its time
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15

# Route globally, keeping the overflow table for the run record
pin_access
utl::teeStringBegin
set failed [catch {global_route -congestion_report_file $reports/route_congestion.rpt -verbose} result]
set messages [utl::teeStringEnd]
if {$failed} {
    error $result
}
set overflow ""
foreach line [split $messages "\n"] {
    regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow
}
puts "Global route: overflow $overflow"

# Time on the global routes with the built tree, and repair what the routes changed
set ::clock_tree_built 1
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/gordes_ulc.sdc"}]
estimate_parasitics -global_routing
read_sdc $flow_sdc
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt
check_placement -verbose
connect_supplies

# Report timing on the global routes
estimate_parasitics -global_routing
set summary [open $reports/route_summary.txt w]
puts $summary "Global route: overflow $overflow"
foreach {scene delay label} {slow max Setup fast min Hold} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]
    set line [format "%s at %s on global routes: WNS %.1f ps, TNS %.1f ps" $label $scene $worst $total]
    puts $line
    puts $summary $line
}

# ASAP7 has no antenna rules and no diode cell, so the check is clean by construction. Stop if it ever is not.
set antenna_violations [check_antennas -report_file $reports/route_antennas.txt]
if {$antenna_violations > 0} {
    error "route: $antenna_violations antenna violations, and the platform has no diode to repair them"
}

# Route in detail
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -output_maze $flow_dir/route_maze.log \
    -drc_report_iter_step 1 \
    -verbose 1
set markers [drt::detailed_route_num_drvs]
set line "Detailed route: $markers DRC markers"
puts $line
puts $summary $line
close $summary

# Save before extraction, which drops the router's patches
save_stage route
