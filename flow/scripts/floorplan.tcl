# Gordes-ULC floorplan

source flow/scripts/load.tcl
load_stage synth.v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Sum the synthesized standard cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core fixed at the five-lane RTL freeze: 53% of that netlist's cells and macros, 2:1, in whole rows.
# The outline no longer follows the netlist, so report the utilization that it gives now.
set core_width 245.70
set core_height 122.85
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Keep the die 2:1 too, with a margin of four rows above and below the core
set margin_y [expr {4 * $row_height}]
set margin_x [expr {2 * $margin_y}]
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Find macros by master and hierarchy
proc find_macros {master_name path_pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: found [llength $found] $master_name under $path_pattern, expected $count"
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    return [string compare -nocase [$a getName] [$b getName]]
}

# Macro origins go on the site grid in x and on the M4 track pitch in y, so that the pins sit on tracks
set track_pitch_y 0.048
proc snap {value pitch} {
    return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Place a macro with its lower left corner at x y, rounded down onto the grid
proc put_macro {inst x y orientation} {
    global site_width track_pitch_y core_lx
    set x [expr {$core_lx + [snap [expr {$x - $core_lx}] $site_width]}]
    set y [snap $y $track_pitch_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro %-48s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Sample banks: two columns of two against the west and north edges, pins facing a shared channel
set sample_banks [find_macros fakeram_256x64 u_sample_stage/* 4]
lassign [macro_size [lindex $sample_banks 0]] sample_width sample_height
set sample_channel 14.0
set column_x [list $core_lx [expr {$core_lx + $sample_width + $sample_channel}]]
set column_orientation {MY R0}

# Leave a gap between the two banks of a column. The upper bank's lowest pin lies 48 nm above its
# edge, and abutting banks put every wire to that pin too close to the lower bank's M4 obstruction.
set stack_gap 1.0
foreach inst $sample_banks index {0 1 2 3} {
    set column [expr {$index / 2}]
    set y [expr {$core_uy - (1 + $index % 2) * $sample_height - ($index % 2) * $stack_gap}]
    put_macro $inst [lindex $column_x $column] $y [lindex $column_orientation $column]
}

# Weight banks: two facing pairs against the north and east edges, each around a channel for its
# write rows and address registers, with the crossbar root between the pairs
set weight_banks [find_macros fakeram_256x128 u_weight_banks/* 4]
lassign [macro_size [lindex $weight_banks 0]] weight_width weight_height
set weight_channel 16.0
set crossbar_gap 20.0
set pair_width [expr {2 * $weight_width + $weight_channel}]
set east_pair_x [expr {$core_ux - $pair_width}]
set west_pair_x [expr {$east_pair_x - $crossbar_gap - $pair_width}]
set weight_y [expr {$core_uy - $weight_height}]
foreach inst $weight_banks pair_x [list $west_pair_x $west_pair_x $east_pair_x $east_pair_x] side {0 1 0 1} {
    if {$side == 0} {
        put_macro $inst $pair_x $weight_y MY
    } else {
        put_macro $inst [expr {$pair_x + $weight_width + $weight_channel}] $weight_y R0
    }
}

# Descriptor queue: south-middle band, 15 um off the south edge and west of the weight channels
set queue [find_macros fakeregfile_64x64 u_scheduler/* 1]
lassign [macro_size $queue] queue_width queue_height
set queue_x [expr {$west_pair_x - 16.0 - $queue_width}]
put_macro $queue $queue_x [expr {$core_ly + 15.0}] R0

# Cut the rows under the macros and their halos, then add end caps and taps
set macro_halo 2.0
tapcell -distance 30 \
    -tapcell_master $flow_setting(TAP_CELL_NAME) \
    -endcap_master $flow_setting(TAP_CELL_NAME) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the halos for placement too, where the rows are already cut, so that global placement
# does not fill the channels beyond what their rows can hold
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_lx, [um [$box xMin]] - $macro_halo)}] [expr {max($core_ly, [um [$box yMin]] - $macro_halo)}] \
        [expr {min($core_ux, [um [$box xMax]] + $macro_halo)}] [expr {min($core_uy, [um [$box yMax]] + $macro_halo)}]]
}

# Keep the weight and sample channels below 70% density, so that their pins stay reachable
proc channel_blockage {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 70
    puts [format "Partial blockage %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
foreach pair_x [list $west_pair_x $east_pair_x] {
    channel_blockage [expr {$pair_x + $weight_width + $macro_halo}] $weight_y \
        [expr {$pair_x + $weight_width + $weight_channel - $macro_halo}] $core_uy
}
channel_blockage [expr {$core_lx + $sample_width + $macro_halo}] [expr {$core_uy - 2 * $sample_height - $stack_gap}] \
    [expr {$core_lx + $sample_width + $sample_channel - $macro_halo}] $core_uy

# Pins: streams on the south edge, AHB, clocks, resets and scan on the north edge, in file order
source flow/pin_order.tcl
set pin_layer M5
set pin_pitch 0.048
set pin_offset 0.012
proc place_edge {pins x0 x1 y} {
    global pin_layer pin_pitch pin_offset
    set step [expr {($x1 - $x0) / [llength $pins]}]
    set x [expr {$x0 + $step / 2.0}]
    foreach pin $pins {
        set track_x [expr {$pin_offset + round(($x - $pin_offset) / $pin_pitch) * $pin_pitch}]
        place_pin -pin_name $pin -layer $pin_layer -location [list $track_x $y] \
            -pin_size {0.024 0.168} -force_to_die_boundary -placed_status
        set x [expr {$x + $step}]
    }
}
set die_uy [expr {$core_uy + $margin_y}]
place_edge $pin_order(south) $core_lx $core_ux 0
set north_x0 [expr {[lindex $column_x 1] + $sample_width + 4.0}]
set north_x1 [expr {$west_pair_x - 4.0}]
place_edge $pin_order(north) $north_x0 $north_x1 $die_uy

report_design_area
save_stage floorplan
