# Outline, utilization and clock tree against the specification

# Usage: openroad -exit scripts/clock_report.tcl, on FLOW_DIR/final.odb and its SPEF with the functional
# SDC unless CHECK_DB, CHECK_SPEF and CHECK_SDC say otherwise. The utilization at the floorplan is read
# from FLOW_DIR/floorplan.odb.
source scripts/load_layout.tcl
load_layout final.odb constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Limits
# The outline is a 2:1 rectangle, long side south (Floorplan).
set aspect_ratio 2.0
# The core is sized for 53% utilization of synthesized cells and macros (Floorplan); one point either way.
set utilization_target 53.0
set utilization_tolerance 1.0
# Port budgets count from the mean clock arrival and port registers are held near it (Clock tree), and
# the 870 ps of the Timing budget carry no term for skew. Every register is held within 5% of its
# clock's period of the mean.
set spread_share 0.05
# The Timing budget's 870 ps allow 5% derate on both halves of the clock path. On a tree of 400 ps
# that costs at most 40 ps, which the budget holds.
set insertion_limit 400.0
# The SRAMs are clocked about 60 ps before the registers that drive their inputs at FF (Clock tree).
# Less than 45 ps leaves their 50 ps input hold to the registers' clock-to-output; more than 75 ps
# takes more of the input setup paths than the plan gives them.
set lead_limits {45.0 75.0}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Outline
foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set ratio [expr {[$box dx] / double([$box dy])}]
    item "outline $label" [expr {abs($ratio - $aspect_ratio) < 0.001}] \
        [format "%.3f x %.3f um, ratio %.4f, 2:1 required" [um [$box dx]] [um [$box dy]] $ratio]
}

# Utilization: synthesized cells and macros at the floorplan, and the final cells for information
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
proc placed_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}
set floorplan_path $::env(FLOW_DIR)/floorplan.odb
if {[file exists $floorplan_path]} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_path
    set floorplan_block [[$floorplan_db getChip] getBlock]
    set floorplan_core [$floorplan_block getCoreArea]
    set same_core [expr {[$floorplan_core dx] == [$core dx] && [$floorplan_core dy] == [$core dy]}]
    item "core as floorplanned" $same_core [format "%.3f x %.3f um at the floorplan" \
        [um [$floorplan_core dx]] [um [$floorplan_core dy]]]
    set utilization [expr {100.0 * [placed_area $floorplan_block] / $core_area}]
    item "utilization at the floorplan" [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.2f%% of the core, %.0f +- %.0f%% required" $utilization $utilization_target $utilization_tolerance]
} else {
    item "utilization at the floorplan" 0 "$floorplan_path is missing"
}
puts [format "Final utilization: %.2f%% of the core in cells and macros, without fillers and taps" \
    [expr {100.0 * [placed_area $block] / $core_area}]]

# Insertion delay and spread at the registers, per clock and corner
foreach clock {core_clk hclk} {
    set period [get_property [get_clocks $clock] period]
    foreach scene {slow fast} {
        set arrivals [dict values [register_arrivals $scene $clock]]
        if {![llength $arrivals]} {
            item "$clock at $scene" 0 "no register arrival"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set deviation [expr {max($high - $mean, $mean - $low)}]
        set limit [expr {$spread_share * $period}]
        item "$clock skew at $scene" [expr {$deviation <= $limit}] \
            [format "%d registers from %.1f to %.1f ps, %.1f ps from the mean of %.1f ps, %.0f ps allowed" \
                [llength $arrivals] $low $high $deviation $mean $limit]
        item "$clock insertion at $scene" [expr {$high <= $insertion_limit}] \
            [format "latest register at %.1f ps, %.0f ps allowed" $high $insertion_limit]
    }
}

# SRAM clock lead over the registers that drive their inputs
lassign $lead_limits lead_low lead_high
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cell [get_cells [$inst getName]]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_clock]} {
            lappend launch [clock_arrival $pin fast core_clk]
        }
    }
    set arrivals [lmap pin $clock_pins {clock_arrival $pin fast core_clk}]
    if {![llength $launch] || "" in $arrivals} {
        item "SRAM [$inst getName]" 0 "no clock at its pins or its input registers"
        continue
    }
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / double([llength $launch])}]
    set lead [expr {$launch_mean - [tcl::mathfunc::max {*}$arrivals]}]
    item "SRAM [$inst getName] lead at fast" [expr {$lead >= $lead_low && $lead <= $lead_high}] \
        [format "clocked %.1f ps before its %d input registers, %.0f to %.0f ps required" \
            $lead [llength $launch] $lead_low $lead_high]
}
finish_checks
