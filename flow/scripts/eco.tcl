# Gordes-ULC timing ECO on the routed database

source flow/scripts/load.tcl
load_stage route.odb
set_flow_dont_use
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Annotate both corners from the routing stage's extraction. This session must not extract, because
# extraction drops the router's patches from the database that it saves.
foreach scene {slow fast} {
    read_spef -corner $scene $flow_dir/route.spef
}
set ::clock_tree_built 1
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/gordes_ulc.sdc"}]
read_sdc $flow_sdc

proc worst_slacks {} {
    set result {}
    foreach {scene delay} {slow max slow min fast min} {
        set worst 1e30
        foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        lappend result $worst
    }
    return $result
}

# Pins of every path that misses hold at either corner, as names. Path ends are read out at once,
# because a later timing update invalidates them.
proc hold_paths {} {
    global hold_target
    set paths {}
    foreach scene {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
            set pins {}
            foreach point [get_property $path_end points] {
                lappend pins [get_full_name [get_property $point pin]]
            }
            dict set paths [lindex $pins end] $pins
        }
    }
    return $paths
}

proc note {line} {
    global summary
    puts $line
    puts $summary $line
}

proc lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

proc hold_slack {pin_name} {
    return [get_property [get_pins $pin_name] slack_min]
}

# Hold target of the swaps and of the test that keeps the routing, 0 ps unless ECO_HOLD_TARGET raises it
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0.0}]

# Measure before any change
lassign [worst_slacks] setup_before hold_slow_before hold_fast_before
set summary [open $reports/eco_summary.txt w]
note [format "Before: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $setup_before $hold_slow_before $hold_fast_before]

# SRAM clock leads first, since they move the clock of the registers whose hold the swaps then fix
source flow/scripts/eco_leads.tcl

# Fix hold on the routed wires by threshold voltage alone. A cell of another flavour has the same
# footprint and pins, so no wire changes. First slow each path's launch flip-flop and data cells
# from SLVT to LVT or LVT to RVT, where the setup paths through the cell keep 50 ps.
set setup_floor 50.0
set slower {_SL _L _L _R}
set swapped 0
for {set round 0} {$round < 3} {incr round} {
    set count 0
    dict for {endpoint pins} [hold_paths] {
        if {[hold_slack $endpoint] >= $hold_target} continue
        foreach pin_name [lrange $pins 0 end-1] {
            if {![llength [get_pins -quiet $pin_name]]} continue
            set cell [get_cells -of_objects [get_pins $pin_name]]
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} continue
            set replacement $base[dict get $slower $flavour]
            if {[get_property [get_pins $pin_name] slack_max] < $setup_floor} continue
            replace_cell $cell [lib_cell $replacement]
            puts "ECO: [get_full_name $cell] $master to $replacement"
            incr count
            if {[hold_slack $endpoint] >= $hold_target} break
        }
    }
    incr swapped $count
    if {$count == 0} break
}

# Then try a faster capture flip-flop, whose hold time is shorter, and keep it only where it helps
set captures 0
dict for {endpoint pins} [hold_paths] {
    set before [hold_slack $endpoint]
    if {$before >= $hold_target} continue
    set cell [get_cells -of_objects [get_pins $endpoint]]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t)_(L|R)$} $master -> base]} continue
    replace_cell $cell [lib_cell ${base}_SL]
    if {[hold_slack $endpoint] > $before} {
        puts "ECO: [get_full_name $cell] $master to ${base}_SL"
        incr captures
    } else {
        replace_cell $cell [lib_cell $master]
    }
}

# Measure after the swaps
lassign [worst_slacks] setup_swapped hold_slow_swapped hold_fast_swapped
note [format "ECO: %d cells slowed, %d capture flip-flops made faster" $swapped $captures]
note [format "After the swaps: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $setup_swapped $hold_slow_swapped $hold_fast_swapped]

# Count slew and capacitance limits missed on the extracted wires
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set electrical [electrical_misses]
note "ECO: $electrical pins over their slew or capacitance limit"

# Lighten those nets without touching a wire, unless ECO_NO_LOAD_SWAP leaves them to the buffers. RVT pins have about 4% less input capacitance than LVT
# and SLVT ones of the same footprint, so each load of a net over its limit becomes RVT where the setup
# paths from the cell keep 50 ps.
if {$electrical > 0 && ![info exists ::env(ECO_NO_LOAD_SWAP)]} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set report [sta::redirect_string_end]
    puts $report
    set nets {}
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin_name]} {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
            if {[llength $net]} {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    set lightened 0
    dict for {net_name net} $nets {
        foreach load [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t)_(L|SL)$} $master -> base]} continue
            set worst_out 1e30
            foreach out [get_pins -of_objects $cell -filter "direction==output"] {
                set worst_out [expr {min($worst_out, [get_property $out slack_max])}]
            }
            if {$worst_out < $setup_floor} continue
            replace_cell $cell [lib_cell ${base}_R]
            incr lightened
        }
    }
    set electrical [electrical_misses]
    lassign [worst_slacks] setup_swapped hold_slow_swapped hold_fast_swapped
    note [format "ECO: %d loads on %d nets made RVT, %d pins left over their limit" $lightened \
        [dict size $nets] $electrical]
    note [format "After the load swaps: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
        $setup_swapped $hold_slow_swapped $hold_fast_swapped]
}

# Keep the routing as it is when the swaps closed timing, no limit is missed and no net is named for
# routing again (ECO_EXTRA_NETS)
if {$setup_swapped >= 0.0 && min($hold_slow_swapped, $hold_fast_swapped) >= $hold_target && $electrical == 0
        && ![info exists ::env(ECO_EXTRA_NETS)]} {
    note "ECO: no buffer needed, routing unchanged"
    close $summary
    set file [open $reports/eco_check_box.txt w]
    puts $file "unchanged"
    close $file
    save_stage eco
    exit
}

# Record every cell's master and place, to find what the repair changes
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair what remains with buffers and sizing. ECO_HOLD_MARGIN (ps) raises the hold target.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -start_incremental

# Buffer the nets over their limits first. The resizer judges them on the extracted parasitics.
if {$electrical > 0} {
    repair_design
    note "ECO: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses left before routing"
}
if {$setup_swapped < 0.0} {
    repair_timing -setup -setup_margin 2 -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin

# Find new and resized cells, and lock the rest while the new ones are legalized
set changed {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        lappend changed $inst
        incr added
    } elseif {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# Keep two free sites beside each new cell, so that it leaves its neighbours' pin access as routed.
# Without them, the ECO's detailed route stopped on DRT-1231, a flip-flop D pin with no access point.
set padded {}
foreach inst $changed {
    if {![dict exists $placed [$inst getName]]} {
        lappend padded [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
}
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 2 -right 2
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
connect_supplies

# Count moved cells as changed too
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] ne [$inst getLocation]
            && $inst ni $changed} {
        lappend changed $inst
        incr moved
    }
}
note [format "ECO: %d cells added, %d resized, %d moved" $added \
    [expr {[llength $changed] - $added - $moved}] $moved]

# Take the wires off every net on a changed cell's pins
set reroute {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set reroute [$net getName] $net
    }
}
set pin_nets [dict size $reroute]

# With the other nets' wiring kept (ECO_KEEP_ROUTING or ECO_HOLD_ROUTING), take the wires off every
# other net whose M1 or M2 wiring lies over a changed cell as well, because kept
# M2 wires across a new buffer's pins left router markers that no iteration removed (run 7). With held
# routing (ECO_HOLD_ROUTING), cells with a pin on a rerouted net count too: a held M2 access stub beside
# such a pin left 6 markers at that net's far end (run 17). Boxes are widened by twice the M2 spacing,
# which reaches the pads of the pins' access vias, and binned by 2 um. Clock leaves are included: their
# sinks' M2 jogs reach into the next sites. A macro counts by its pin's shapes, not its outline.
set reach [expr {2 * [[[ord::get_db_tech] findLayer M2] getSpacing]}]
set bin 2000
set boxes {}
set covered {}
proc add_box {box} {
    global reach bin boxes
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend boxes $bx,$by [list $x0 $y0 $x1 $y1]
        }
    }
}
foreach inst $changed {
    add_box [$inst getBBox]
    dict set covered [$inst getName] 1
}
set hold_routing [info exists ::env(ECO_HOLD_ROUTING)]
set keep_routing [expr {$hold_routing || [info exists ::env(ECO_KEEP_ROUTING)]}]
dict for {name net} [expr {$hold_routing ? $reroute : {}}] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            add_box [$iterm getBBox]
        } elseif {![dict exists $covered [$inst getName]]} {
            add_box [$inst getBBox]
            dict set covered [$inst getName] 1
        }
    }
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [expr {$keep_routing ? [$block getNets] : {}}] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $reroute [$net getName]]} continue
    set over 0
    $path_itr begin $wire
    while {!$over && [$path_itr getNextPath $path]} {
        while {!$over && [$path_itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            if {$layer ne "M1" && $layer ne "M2"} continue
            set sx0 [$shape xMin]
            set sy0 [$shape yMin]
            set sx1 [$shape xMax]
            set sy1 [$shape yMax]
            for {set bx [expr {$sx0 / $bin}]} {!$over && $bx <= $sx1 / $bin} {incr bx} {
                for {set by [expr {$sy0 / $bin}]} {!$over && $by <= $sy1 / $bin} {incr by} {
                    if {![dict exists $boxes $bx,$by]} continue
                    foreach box [dict get $boxes $bx,$by] {
                        lassign $box x0 y0 x1 y1
                        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
                            set over 1
                            break
                        }
                    }
                }
            }
        }
    }
    if {$over} {
        dict set reroute [$net getName] $net
    }
}
# Take the wires off the nets that ECO_EXTRA_NETS names too (comma-separated), where the other nets keep
# their wiring. A pin that DRT-1231 reports without an access point lies on a net that the stage left
# routed; naming it moved the stop to another such pin (run 19).
if {[info exists ::env(ECO_EXTRA_NETS)]} {
    foreach extra [split $::env(ECO_EXTRA_NETS) ","] {
        set net [$block findNet $extra]
        if {$net eq "NULL"} {
            error "eco: ECO_EXTRA_NETS names $extra, which is not a net"
        }
        dict set reroute $extra $net
    }
}
# By default every signal net is routed again from its guides, the incremental global route's for the
# changed nets and the routing stage's for the rest. The router works over the whole die whether the
# other nets keep their wiring or not (run 14), and with their wiring kept (ECO_KEEP_ROUTING) it
# stopped with DRT-1231 on pins of nets that the ECO had not touched (runs 19 and 21).
if {!$keep_routing} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        dict set reroute [$net getName] $net
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note [format "ECO: %d nets on changed pins and %d other nets routed again" \
    $pin_nets [expr {[dict size $reroute] - $pin_nets}]]

# Measure after the repair, with estimates on the new nets
lassign [worst_slacks] setup_after hold_slow_after hold_fast_after
note [format "After the repair: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $setup_after $hold_slow_after $hold_fast_after]

# Route again. The detailed router routes every regular net from its guides, starting from whatever
# wiring is left, as it does with any regular net that it reads (run 14: a full route in time and
# memory). With ECO_HOLD_ROUTING set, the wiring of every other net is held as special wiring, so that
# the router routes only the changed nets (flow/scripts/eco_hold.tcl). That took minutes, but the
# router does not count corner spacing against held wiring: the check of flow/scripts/eco_check.sh then
# finds markers that the routed database did not have (run 16).
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
source flow/scripts/eco_hold.tcl
set route_start [clock seconds]
# The access points that the routing stage stored go first, so that the router finds access for every
# pin afresh. With held routing, the router, which then finds access only for the pins of the nets that
# it routes, crashed while writing its access points over them (odb::dbITerm::setAccessPoint). The full
# route stopped with DRT-1231 on a flip-flop D pin of u_output in its third iteration both with them
# kept (run 19) and cleared (run 21), so clearing them does not cure that.
eco_clear_access_points
if {$hold_routing} {
    set held [eco_hold_routing $reroute]
}
detailed_route \
    -output_drc $reports/eco_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1
set markers [drt::detailed_route_num_drvs]
if {$hold_routing} {
    eco_release_routing $held
}
note [format "Detailed route after the ECO: %d DRC markers, %d nets routed again by the ECO, %d s%s" \
    $markers [dict size $reroute] [expr {[clock seconds] - $route_start}] \
    [expr {$hold_routing ? ", other wiring held" : ", every net routed by the router"}]]

# With held routing, write the box that holds every rerouted net, widened by 2 um within the die, for
# the DRC check that flow/scripts/eco_check.sh runs on the saved database in sessions of its own. The
# router's check reads the design once a session, so here it would judge the held wiring as special
# shapes again. Without held routing the router's own count covers every net of the die.
if {!$hold_routing} {
    set file [open $reports/eco_check_box.txt w]
    puts $file "rerouted"
    close $file
} else {
    set check_box {}
    dict for {name net} $reroute {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_itr begin $wire
        while {[$path_itr getNextPath $path]} {
            while {[$path_itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![llength $check_box]} {
                    set check_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                } else {
                    lassign $check_box x0 y0 x1 y1
                    set check_box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
                        [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
                }
            }
        }
    }
    if {![llength $check_box]} {
        error "eco: no rerouted net has wiring after the detailed route"
    }
    set die [$block getDieArea]
    lassign $check_box x0 y0 x1 y1
    set check_box [list [expr {max($x0 - 2000, [$die xMin])}] [expr {max($y0 - 2000, [$die yMin])}] \
        [expr {min($x1 + 2000, [$die xMax])}] [expr {min($y1 + 2000, [$die yMax])}]]
    set file [open $reports/eco_check_box.txt w]
    puts $file [join $check_box]
    close $file
}
close $summary
if {$markers > 0} {
    save_stage eco_markers
    error "eco: the detailed route left $markers DRC markers"
}

# Save before extraction, which drops the router's patches
save_stage eco
