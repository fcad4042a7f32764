# Gordes-ULC floorplan and scan rules

# Usage: openroad -exit scripts/check_floorplan.tcl, with FLOW_DIR set. CHECK_PLACED and
# CHECK_FLOORPLAN name other databases than FLOW_DIR/place.odb and FLOW_DIR/floorplan.odb.

set flow_dir $::env(FLOW_DIR)
set placed_path [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$flow_dir/place.odb"}]
set floorplan_path [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$flow_dir/floorplan.odb"}]
set failures 0

proc rule {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}

proc open_block {path} {
    if {![file exists $path]} {
        puts "FAIL  database: $path is missing"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc box_um {box dbu} {
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Utilization at the floorplan: synthesized cells and macros over the core
puts "Checking $floorplan_path"
set block [open_block $floorplan_path]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
lassign [box_um [$block getCoreArea] $dbu] core_x0 core_y0 core_x1 core_y1
set utilization [expr {100.0 * $area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
rule utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% at the floorplan, 53 +- 1 allowed" $utilization]

# Everything else on the placed design
puts "Checking $placed_path"
set block [open_block $placed_path]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getDieArea] $dbu] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea] $dbu] core_x0 core_y0 core_x1 core_y1

# Outline
set die_ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
set core_ratio [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
rule outline [expr {abs($die_ratio - 2.0) < 0.001 && abs($core_ratio - 2.0) < 0.001}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Macros: orientation, distance from each core edge, the south band, halos
set row_height 0.27
set halo 2.0
set rows {}
foreach row [$block getRows] {
    lappend rows [box_um [$row getBBox] $dbu]
}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set orientation [$inst getOrient]
    rule "macro orientation" [expr {$orientation in {R0 MY}}] "$name is $orientation, N (R0) or FN (MY) allowed"

    lassign [box_um [$inst getBBox] $dbu] x0 y0 x1 y1
    set gaps [list west [expr {$x0 - $core_x0}] east [expr {$core_x1 - $x1}] \
        south [expr {$y0 - $core_y0}] north [expr {$core_y1 - $y1}]]
    foreach {side gap} $gaps {
        rule "macro edge" [expr {$gap >= 0 && ($gap < $row_height || $gap >= 14.0)}] \
            [format "%s is %.3f um from the %s core edge, flush or 14 um allowed" $name $gap $side]
    }
    rule "macro south band" [expr {$y0 - $core_y0 >= 14.0}] [format "%s starts %.2f um above the south edge" $name [expr {$y0 - $core_y0}]]

    set crossing 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        if {$rx0 < $x1 + $halo - 0.001 && $rx1 > $x0 - $halo + 0.001 && $ry0 < $y1 + $halo - 0.001 && $ry1 > $y0 - $halo + 0.001} {
            incr crossing
        }
    }
    rule "macro halo" [expr {$crossing == 0}] "$name has $crossing rows within $halo um"

    set kept 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        lassign [box_um [$blockage getBBox] $dbu] bx0 by0 bx1 by1
        if {$bx0 <= max($core_x0, $x0 - $halo) + 0.001 && $by0 <= max($core_y0, $y0 - $halo) + 0.001 &&
            $bx1 >= min($core_x1, $x1 + $halo) - 0.001 && $by1 >= min($core_y1, $y1 + $halo) - 0.001} {
            set kept 1
        }
    }
    rule "macro keep-out" $kept "$name has a placement blockage over itself and its $halo um halo"
}
rule "macro count" [expr {$macro_count == 9}] "$macro_count macros placed"

# Pins: edge and order from the pin order file
source flow/pin_order.tcl
foreach {edge edge_y} [list south $die_y0 north $die_y1] {
    set last_x -1
    set misplaced {}
    foreach pin $pin_order($edge) {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
            lappend misplaced "$pin missing"
            continue
        }
        lassign [box_um [[lindex [$bterm getBPins] 0] getBBox] $dbu] x0 y0 x1 y1
        if {$y0 > $edge_y + 0.001 || $y1 < $edge_y - 0.001} {
            lappend misplaced "$pin off the $edge edge"
        }
        set x [expr {($x0 + $x1) / 2.0}]
        if {$x <= $last_x} {
            lappend misplaced "$pin out of order"
        }
        set last_x $x
    }
    rule "$edge pins" [expr {[llength $misplaced] == 0}] \
        "[llength $pin_order($edge)] pins in file order[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
}

# Routing layers: M1 to M7, in the flow settings and in every pin and supply wire
source $flow_dir/libraries.tcl
set top_level [[[[$block getDb] getTech] findLayer M7] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above [$net getName]
            }
        }
    }
}
rule "routing layers" [expr {$flow_setting(MAX_ROUTING_LAYER) eq "M7" && [llength $above] == 0}] \
    "MAX_ROUTING_LAYER $flow_setting(MAX_ROUTING_LAYER), [llength [lsort -unique $above]] pins or supply nets above M7"

# Scan: trace each chain from its scan_in port and find the clock port of each flip-flop
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm CLK]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Follow a net through buffers and inverters to the scan inputs and ports that it reaches
proc scan_reach {net} {
    set found {}
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inversions
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName] $inversions]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_total
    }
}
set recorded {}
if {[file exists $flow_dir/scan_chains.txt]} {
    set input [open $flow_dir/scan_chains.txt]
    foreach line [split [read $input] "\n"] {
        if {[regexp {^chain (\d+) \S+ \S+ \S+ \d+ (yes|no)$} $line -> index inverted]} {
            dict set recorded $index $inverted
        }
    }
    close $input
}
set on_chains 0
set chains 0
for {set index 0} {$index < 8} {incr index} {
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    set broken ""
    set inversions 0
    while {$net ne "NULL" && $length <= $scan_total} {
        set reached [scan_reach $net]
        set flops [lsearch -all -inline -exact -index 0 $reached flop]
        set ports [lsearch -all -inline -exact -index 1 $reached "scan_out\[$index\]"]
        if {[llength $ports] == 1 && [llength $flops] == 0} {
            incr inversions [lindex $ports 0 2]
            set ended 1
            break
        }
        if {[llength $flops] != 1} {
            set broken "[llength $flops] scan inputs after [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]"
            break
        }
        lassign [lindex $flops 0] kind next hops
        incr inversions [expr {$hops + 1}]
        incr length
        set last $next
        lappend clocks [clock_source [$next findITerm CLK]]
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set inverted [expr {$inversions % 2 ? "yes" : "no"}]
    set detail "chain $index: $length flip-flops on [join $clocks {, }], inverted $inverted"
    if {$ended && $length > 0} {
        incr chains
        incr on_chains $length
        rule "scan chain domain" [expr {[llength $clocks] == 1 && [lindex $clocks 0] in {core_clk hclk}}] $detail
        rule "scan chain end" [expr {![string match *sync_first* [$last getName]]}] "chain $index ends on [$last getName]"
        rule "scan chain record" [expr {[dict exists $recorded $index] && [dict get $recorded $index] eq $inverted}] \
            "chain $index inverted $inverted in the netlist, [expr {[dict exists $recorded $index] ? [dict get $recorded $index] : "nothing"}] in scan_chains.txt"
    } else {
        rule "scan chain" 0 "$detail, does not reach scan_out\[$index\] ($broken)"
    }
}
rule "scan chain count" [expr {$chains == 8}] "$chains chains from scan_in to scan_out"
rule "scan coverage" [expr {$on_chains == $scan_total}] "$on_chains of $scan_total scan flip-flops on chains"

if {$failures > 0} {
    puts "check_floorplan: $failures rules failed"
    exit 1
}
puts "check_floorplan: all rules passed"
