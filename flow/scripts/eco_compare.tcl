# Gordes-ULC: DRC markers of the ECO's database against those of the routed database
#
# The router, with the unchanged wiring held as special nets, does not count corner spacing and some
# end-of-line rules between its new wires and the held ones: run 16 ended with 0 router markers, and
# the check in a session of its own then found 25 corner-spacing markers more than the routed database
# before the ECO. This compares the check of eco.odb (ECO_CHECK_OUT) with that of route.odb
# (ECO_CHECK_BASE) over the same box. Markers found in both, by type, nets, layer and box, are the
# routed database's own. Any other marker fails.

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco.odb
source flow/scripts/eco_hold.tcl

set base {}
foreach marker [eco_read_markers $::env(ECO_CHECK_BASE)] {
    dict set base $marker 1
}
set checked [eco_read_markers $::env(ECO_CHECK_OUT)]
set new {}
foreach marker $checked {
    if {![dict exists $base $marker]} {
        lappend new $marker
    }
}
foreach marker $new {
    puts "ECO DRC check: new marker [join $marker]"
}
set line [format "ECO DRC check: %d markers after the ECO, %d before, %d new" [llength $checked] \
    [dict size $base] [llength $new]]
puts $line
set summary [open $flow_dir/reports/eco_summary.txt a]
puts $summary $line
close $summary
if {[llength $new]} {
    error "eco_compare: [llength $new] DRC markers that the routed database did not have"
}
