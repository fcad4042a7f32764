# Gordes-ULC: the ECO stage's DRC check on a bad input
#
# Reads the ECO's database and lays a VSS shape over the M2 segment of a signal net nearest the die's
# centre, a short that the layout does not have, then runs the check that the ECO stage runs over a
# 6 um box around it. The check passes only if it reports a marker, so that a count of 0 from the ECO
# stage is seen to mean something. The router's check reads the design once a session, so the shape
# goes in before the only check.

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)
read_db $flow_dir/eco.odb
source flow/scripts/eco_hold.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]

# The M2 segment of a signal net nearest the centre
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set best {}
set best_distance 1e30
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
            set distance [expr {abs(([$shape xMin] + [$shape xMax]) / 2 - $cx)
                + abs(([$shape yMin] + [$shape yMax]) / 2 - $cy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
if {![llength $best]} {
    error "ECO DRC check on a bad input: no M2 signal segment found"
}
lassign $best net_name x0 y0 x1 y1

set vss [$block findNet VSS]
set swire [lindex [$vss getSWires] 0]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M2] $x0 $y0 $x1 $y1 NONE
set x [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2}]
set box [list [expr {$x - 3000}] [expr {$y - 3000}] [expr {$x + 3000}] [expr {$y + 3000}]]
file mkdir $flow_dir/reports
set markers [eco_check_drc $box $flow_dir/reports/eco_bad_input.rpt]

puts "ECO DRC check: VSS laid over the M2 segment ($x0 $y0 $x1 $y1) of $net_name, $markers markers"
if {$markers > 0} {
    puts "ECO DRC check on a bad input: PASS (the check reported the short)"
} else {
    error "ECO DRC check on a bad input: FAIL (no marker)"
}
