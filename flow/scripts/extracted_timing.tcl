# Gordes-ULC timing with extracted parasitics

# Usage: openroad -exit flow/scripts/extracted_timing.tcl, with FLOW_DIR set and TIMING_STAGE naming
# the routed database (route or final). Writes STAGE.spef and the reports STAGE_timing_*.txt.
source flow/scripts/load.tcl
set stage $::env(TIMING_STAGE)
set reports $flow_dir/reports
file mkdir $reports
read_db $flow_dir/$stage.odb

# Extract with the platform's rules, which have one set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/$stage.spef

# Annotate each corner from the file, then read the constraints against the built tree
foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/$stage.spef
}
set ::clock_tree_built 1
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/gordes_ulc.sdc"}]
read_sdc $flow_sdc

# Report setup and hold, each corner in a report of its own
set summary [open $reports/${stage}_timing.txt w]
foreach scene {slow fast} {
    foreach {delay label} {max Setup min Hold} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $delay]]
        set line [format "%s at %s, extracted: WNS %.1f ps, TNS %.1f ps" $label $scene $worst $total]
        puts $line
        puts $summary $line
        report_checks -path_delay $delay -scenes $scene -group_path_count 20 -format full_clock_expanded \
            -fields {slew capacitance fanout} > $reports/${stage}_timing_[string tolower $label]_$scene.txt
    }
    report_clock_latency -scenes $scene > $reports/${stage}_timing_latency_$scene.txt
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators \
        > $reports/${stage}_timing_electrical_$scene.txt
}
close $summary
