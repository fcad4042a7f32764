# Gordes-ULC placement

source flow/scripts/load.tcl
load_stage global_place.odb
set_flow_dont_use
set_flow_layers

# Drop the channels' partial blockages, which have guided global placement. The detailed placer
# takes them as hard and cannot legalize the channels' cells while they stand.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Scan chains by location
source flow/scripts/scan_stitch.tcl

# Give every tie load its own tie cell, beside it
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Buffer the ports, so that repair sees the nets behind them (scan_en reaches every scan flip-flop)
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, then setup at both corners
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage place
