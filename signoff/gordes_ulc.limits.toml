# Gordes-ULC sign-off limits

kind = "block"
kit = "asap7"

# twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# three milliwatts for each SRAM in the IR analysis
[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram_256x128 = 3.0, fakeregfile_64x64 = 3.0 }

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# functional port budgets
[[timing.port]]
name = ["s_sample_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["s_desc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["m_layer_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "hreadyout", "hresp", "hrdata"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at the block boundary
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained workload at five lanes: ceil(48 / 5) rounds of 32 cycles a PRB
[[goal]]
figure = "bench_prb_cycles"
max = 320

[[goal]]
figure = "bench_lane_stall_cycles"
max = 0

# outline twice as wide as high
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# outline fixed at the five-lane RTL freeze: 53% starting utilization, 250.02 x 125.01 um
[[goal]]
figure = "die_area_um2"
min = 31254
max = 31256
