# Gordes-ULC: DRC markers of a routed database over the ECO's rerouted area
#
# Reads ECO_CHECK_DB (a database in FLOW_DIR) in a session of its own, where every net is regular, and
# runs the router's DRC check over the box that the ECO stage wrote around the nets that it routed
# again. The markers go to ECO_CHECK_OUT. The routed database before the ECO is checked the same way,
# since the check reports markers there too (173 on run 12's route.odb over run 16's box) that the
# router's own last iteration did not count; flow/scripts/eco_compare.tcl compares the two.

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)
set database $::env(ECO_CHECK_DB)
set output $::env(ECO_CHECK_OUT)
set box_file $flow_dir/reports/eco_check_box.txt
if {![file exists $box_file]} {
    error "eco_check: $box_file is missing"
}
set stream [open $box_file r]
set box [string trim [read $stream]]
close $stream
if {[llength $box] != 4 || ![string is integer -strict [lindex $box 0]]} {
    error "eco_check: $box_file holds '$box', not a box"
}

read_db $flow_dir/$database
source flow/scripts/eco_hold.tcl
set start [clock seconds]
set markers [eco_check_drc $box $output]
puts [format "ECO DRC check of %s over %s (dbu): %d markers, %d s" $database [join $box] $markers \
    [expr {[clock seconds] - $start}]]
