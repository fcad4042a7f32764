# Gordes-ULC global placement

source flow/scripts/load.tcl
load_stage scan.odb
set_flow_dont_use
set_flow_layers

# Place for timing and routability, with a site of padding beside every cell
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

save_stage global_place
