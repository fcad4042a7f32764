# Gordes-ULC physical views

source flow/scripts/views_session.tcl
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Stop unless both supplies have pins on M7, where the top's M8 straps land
foreach net {VDD VSS} {
    set shapes 0
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    incr shapes
                }
            }
        }
    }
    if {$shapes == 0} {
        error "views: $net has no pin shape on M7"
    }
    puts "Views: $net has $shapes pin shapes on M7"
}

# Collect the openings of each layer: every pin shape grown by the spacing that a router keeps from a
# wide obstruction, so that the top reaches the pin on its own track. A signal pin must touch the die
# edge, where the top comes in on the pin's layer from outside the block.
array set openings {}
set signal_openings {}
foreach bterm [$block getBTerms] {
    set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
    set net [[$bterm getNet] getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set space [$layer getSpacing [$die dx] 0]
            if {$signal && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin]
                    && [$box xMax] < [$die xMax] && [$box yMax] < [$die yMax]} {
                error "views: pin [$bterm getName] does not touch the die edge"
            }
            set opening [list \
                [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
                [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}] \
                [$layer getName] $net]
            lappend openings([$layer getName]) $opening
            if {$signal} {
                lappend signal_openings $opening
            }
        }
    }
}

# Stop if a shape of another net lies in a signal pin's opening, where the abstract would show free
# space. Supply straps need no such check, because the block keeps wide spacing from them.
proc check_openings {box layer net} {
    global signal_openings
    lassign $box x0 y0 x1 y1
    foreach opening $signal_openings {
        lassign $opening left bottom right top opening_layer owner
        if {$opening_layer eq $layer && $owner ne $net
                && $x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
            error "views: a shape of $net on $layer at [join $box] lies in the opening of pin $owner"
        }
    }
}

set reach 0
foreach opening $signal_openings {
    lassign $opening left bottom right top
    set reach [expr {max($reach, min($top - [$die yMin], [$die yMax] - $bottom, $right - [$die xMin], [$die xMax] - $left))}]
}
proc near_edge {x0 y0 x1 y1} {
    global die reach
    return [expr {$y0 < [$die yMin] + $reach || $y1 > [$die yMax] - $reach
        || $x0 < [$die xMin] + $reach || $x1 > [$die xMax] - $reach}]
}

# Walk every wire, because the tool gives no area search. One iterator serves every net, because
# iterators made and deleted for each net corrupted the heap.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {![near_edge [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
                incr shapes
                if {![$shape isVia]} {
                    check_openings [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
                        [[$shape getTechLayer] getName] [$net getName]
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer ne "NULL"} {
                        check_openings [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]] [$layer getName] [$net getName]
                    }
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![near_edge [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
            incr shapes
            if {[$sbox isVia]} {
                error "views: a via of [$net getName] at [$sbox xMin] [$sbox yMin] lies near the die edge"
            }
            check_openings [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] \
                [[$sbox getTechLayer] getName] [$net getName]
        }
    }
}
puts "Views: [llength $signal_openings] signal pin openings clear of $shapes shapes near the edge"

# Cover the die less the openings with rectangles, column by column, merging equal neighbours
proc die_less {die openings} {
    set edges [list [$die xMin] [$die xMax]]
    foreach box $openings {
        lappend edges [lindex $box 0] [lindex $box 2]
    }
    set edges [lsort -integer -unique $edges]
    set columns {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set cuts {}
        foreach box $openings {
            lassign $box x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend cuts [list $y0 $y1]
            }
        }
        set spans {}
        set bottom [$die yMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut y0 y1
            if {$y0 > $bottom} {
                lappend spans [list $bottom $y0]
            }
            set bottom [expr {max($bottom, $y1)}]
        }
        if {$bottom < [$die yMax]} {
            lappend spans [list $bottom [$die yMax]]
        }
        if {[llength $columns] > 0 && [lindex $columns end 2] eq $spans} {
            lset columns end 1 $right
        } else {
            lappend columns [list $left $right $spans]
        }
    }
    set boxes {}
    foreach column $columns {
        lassign $column left right spans
        foreach span $spans {
            lappend boxes [list $left [lindex $span 0] $right [lindex $span 1]]
        }
    }
    return $boxes
}

# Write a database length in microns
proc microns {value} {
    global dbu
    return [format %g [expr {double($value) / $dbu}]]
}

# Block M1 to M7 over the whole die, side strips included, less the openings
set obstruction "  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "views: $name is not a routing layer"
    }
    set layer_openings [expr {[info exists openings($name)] ? $openings($name) : {}}]
    set boxes [die_less $die $layer_openings]
    append obstruction "    LAYER $name ;\n"
    foreach box $boxes {
        append obstruction "      RECT [join [lmap value $box {microns $value}]] ;\n"
    }
    puts "Views: $name blocked by [llength $boxes] rectangles around [llength $layer_openings] pin openings"
}
append obstruction "  END\n"

# Write the abstract with the pins, then put the obstruction in place of the one written
set lef $views/gordes_ulc.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef r]
set text [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n(END gordes_ulc\n)} $text "\n$obstruction\\1" text] != 1} {
    error "views: $lef has no obstruction section"
}
set file [open $lef w]
puts $file "# Generated by flow/scripts/views.tcl from the final database. Do not edit."
puts -nonewline $file $text
close $file
puts "Saved $lef"

# Write the netlist without physical cells for simulation and timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/gordes_ulc.v
add_header $views/gordes_ulc.v "// Generated by flow/scripts/views.tcl from the final database. Do not edit."

# Write the netlist with every cell and its supply pins for LVS
write_verilog -include_pwr_gnd $views/gordes_ulc_pg.v
add_header $views/gordes_ulc_pg.v "// Generated by flow/scripts/views.tcl from the final database. Do not edit."

# List the signal pins, each edge west to east or south to north
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
        set edge south
        set position $x
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
        set position $y
    } else {
        set edge east
        set position $y
    }
    lappend pins [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set listing [open $views/gordes_ulc_pins.txt w]
puts $listing "# Generated by flow/scripts/views.tcl from the final database. Do not edit."
puts $listing "# Signal pins, in um from the die's lower left corner"
puts $listing "# pin direction edge layer x y"
foreach edge {south north west east} {
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge position name direction layer x y
        puts $listing [format "%s %s %s %s %.3f %.3f" $name $direction $edge $layer $x $y]
    }
}
close $listing
puts "Saved $views/gordes_ulc_pins.txt"
