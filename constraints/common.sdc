# Gordes-ULC constraints for every mode

# Pick the periods of the including file's sdc_mode (flow, func or shift), in ps
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set hclk_period 10000
} else {
    set core_period 1000
    set hclk_period 2500
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Boundary drivers and loads. The timing views (sdc_views set) go without the driving cell, because
# write_timing_model counts it into every arc from an input, the clock ports' too.
if {![info exists sdc_views] || !$sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register file views are typical-only, so they get 10% instead of 5%
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Scan enable by mode
if {$sdc_mode eq "func"} {
    # Hold scan_en low: functional operation never shifts, and every clock gate follows its enable
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode leaves scan_en free with its input delay below. Held at 1, it would make every clock
# gate's CLK to GCLK arc constant, so that no register behind a gate is clocked and no scan_en path
# is timed. Free, the scan paths, the functional paths and scan_en itself are all timed at the shift
# period.

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

if {$sdc_mode eq "shift"} {
    set sample_budget [expr {0.4 * $core_period}]
    set desc_budget [expr {0.4 * $core_period}]
    set layer_budget [expr {0.4 * $core_period}]
    set ahb_budget [expr {0.4 * $hclk_period}]
} else {
    set sample_budget 400
    set desc_budget 500
    set layer_budget 450
    set ahb_budget 1250
}
set scan_core_budget [expr {0.4 * $core_period}]
set scan_hclk_budget [expr {0.4 * $hclk_period}]

# Sample stream
set sample_inputs [get_ports {s_sample_tdata[*] s_sample_tuser[*] s_sample_tlast s_sample_tvalid}]
set_input_delay {*}$core_outside -max $sample_budget $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max $sample_budget [get_ports s_sample_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_sample_tready]

# Descriptor and weight stream
set desc_inputs [get_ports {s_desc_tdata[*] s_desc_tdest s_desc_tlast s_desc_tvalid}]
set_input_delay {*}$core_outside -max $desc_budget $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max $desc_budget [get_ports s_desc_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_desc_tready]

# Layer stream
set layer_outputs [get_ports {m_layer_tdata[*] m_layer_tuser[*] m_layer_tlast m_layer_tvalid}]
set_input_delay {*}$core_outside -max $layer_budget [get_ports m_layer_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_layer_tready]
set_output_delay {*}$core_outside -max $layer_budget $layer_outputs
set_output_delay {*}$core_outside -min 0 $layer_outputs

# AHB-Lite slave. hresetn is released synchronously to hclk and decides whether the slave holds a data
# phase while its synchronized reset runs, so it is timed as an AHB input, with recovery and removal at
# the AHB reset synchronizer.
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_outside -max $ahb_budget $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Scan chains 0 to 6 hold core_clk registers, chain 7 the hclk registers
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$hclk_outside -max $scan_hclk_budget [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max $scan_hclk_budget [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# Time scan_en against each clock, for the SE pins and clock gates of that clock's registers. Its copy
# at the other clock's registers is a crossing, which the bound below takes. The flow times scan_en at
# the functional periods, where it never switches (sign-off times it in shift mode), so there it has
# no input delay against core_clk, and against hclk only the minimum, for hold repair at the hclk
# registers.
set scan_en_budget [expr {$sdc_mode eq "flow" ? 0 : $scan_core_budget}]
set_input_delay {*}$core_outside -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
if {$sdc_mode ne "flow"} {
    set_input_delay {*}$hclk_outside -max $scan_hclk_budget -add_delay [get_ports scan_en]
}
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# Asynchronous core reset
set reset_bound 1000

# core_rst_n enters only the core reset synchronizer, whose flip-flops assert asynchronously. Bound the
# wire to one core period and drop the hold check, which means nothing for an asynchronous input.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings, bounded at one core period in each mode
set crossing_bound $core_period

# Every core_clk to hclk path ends on a two-flop synchronizer (acknowledge, core reset state) or on read
# data held stable while the acknowledge is high. Bound the wires to one core period and drop hold,
# which has no meaning between asynchronous clocks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Every hclk to core_clk path ends on a two-flop synchronizer (request, AHB reset state) or on address
# and write data held stable while the request is high. Bound and hold as above.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
