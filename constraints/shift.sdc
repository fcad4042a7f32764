# Gordes-ULC scan shift mode

set sdc_mode shift
source [file join [file dirname [info script]] common.sdc]

# Time scan_en against hclk as well, for the SE pins and clock gates of the hclk registers
set_input_delay {*}$hclk_outside -max $scan_hclk_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_outside -min 0 -add_delay [get_ports scan_en]

# scan_en is one tester input, timed above against each clock for that clock's own registers. Its
# core_clk timing at hclk registers and its hclk timing at core_clk registers are not paths of the
# shift mode, so they are dropped rather than taken by the crossing bounds.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks hclk]
set_false_path -from [get_clocks hclk] -through [get_ports scan_en] -to [get_clocks core_clk]
