# Final layout picture data

# The database is FLOW_DIR/final.odb unless IMAGE_DB names another, and the data go to
# FLOW_DIR/final_image.txt unless IMAGE_DATA names another file. Coordinates are in database units.
set flow_dir $::env(FLOW_DIR)
set image_db $flow_dir/final.odb
if {[info exists ::env(IMAGE_DB)] && $::env(IMAGE_DB) ne ""} {
    set image_db $::env(IMAGE_DB)
}
set image_data $flow_dir/final_image.txt
if {[info exists ::env(IMAGE_DATA)] && $::env(IMAGE_DATA) ne ""} {
    set image_data $::env(IMAGE_DATA)
}
if {![file exists $image_db]} {
    error "final_image: $image_db is missing"
}

# Read the database without the timing views, which the picture does not need
set start [clock milliseconds]
read_db $image_db
set block [ord::get_db_block]
set data [open $image_data w]
fconfigure $data -buffersize 1048576
puts $data "design [$block getName]"
puts $data "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $data "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Write the rows, which stand for the filler cells
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $data "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Write every other instance with its group: the macros by name, the taps, the clock tree, the
# buffers that the flow added at the top, and the cells of each unit by the top's instance name.
# A cell whose signal pins are all on clock nets is a clock buffer, inverter or dummy load, while
# clock gates and registers also have data pins and stay with their unit.
proc clock_cell {inst} {
    set clock_pins 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set kind [$net getSigType]
        if {$kind eq "CLOCK"} {
            incr clock_pins
        } elseif {$kind ni {POWER GROUND}} {
            return 0
        }
    }
    return [expr {$clock_pins > 0}]
}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set coords "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$master isBlock]} {
        puts $data "macro $name $coords"
        dict incr counts macro
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        set group tap
    } elseif {[clock_cell $inst]} {
        set group clock
    } elseif {[regexp {^([^/]+)/} $name -> unit]} {
        set group $unit
    } else {
        set group buffer
    }
    puts $data "cell $group $coords"
    dict incr counts $group
}
foreach {group count} $counts {
    puts [format "final_image: %6d %s" $count $group]
}

# Write the routed segments of the signal and clock nets on M2 and above
set decoder [odb::dbWireDecoder]
set layer_names [dict create]
set segments 0
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set tag [expr {$kind eq "CLOCK" ? "clock" : "signal"}]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set layer [$decoder getLayer]
            if {![dict exists $layer_names $layer]} {
                dict set layer_names $layer [$layer getName]
            }
            set layer_name [dict get $layer_names $layer]
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {} && $point ne $previous && $layer_name ni {M1 Pad}} {
                puts $data "$tag $layer_name $previous $point"
                incr segments
            }
            set previous $point
        } elseif {$opcode <= $odb::dbWireDecoder_VWIRE} {
            # Start each path, junction or short afresh so that no segment joins two branches
            set previous {}
        }
    }
}
close $data
puts "final_image: $segments wire segments"
puts [format "final_image: wrote %s in %.1f s" $image_data [expr {([clock milliseconds] - $start) / 1000.0}]]
