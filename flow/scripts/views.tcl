# Gordes-ULC physical views

source flow/scripts/views_session.tcl
read_db $flow_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set written_by "flow/scripts/views.tcl from $flow_dir/final.odb"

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

# Write the abstract, each occupied layer blocked over the bounding box of its shapes
write_abstract_lef -bloat_occupied_layers $views/gordes_ulc.lef
add_header $views/gordes_ulc.lef "# Written by $written_by"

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
add_header $views/gordes_ulc.v "// Written by $written_by"

# Write the netlist with every cell and its supply pins for LVS
write_verilog -include_pwr_gnd $views/gordes_ulc_pg.v
add_header $views/gordes_ulc_pg.v "// Written by $written_by"

# List the signal pins, each edge west to east or south to north
set die [$block getDieArea]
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
puts $listing "# Written by $written_by"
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
