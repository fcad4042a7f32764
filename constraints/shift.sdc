# Gordes-ULC scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] common.sdc]

# Time scan_en against hclk as well, for the SE pins and clock gates of the hclk registers
set_input_delay {*}$hclk_outside -max $scan_hclk_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# Bound the crossings at one shift period, as the functional mode bounds them at one core period.
# scan_en carries 40% of the shift period as input delay against each clock, and its copy that
# reaches the other clock's registers would not fit in one functional period. Hold stays dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
