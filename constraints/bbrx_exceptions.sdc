# Timing exceptions of bbrx

# Core reset
# rst_core_n is asserted at any time and released through the core's synchronizer, so it has no clock and is bounded instead.
set_max_delay 6.25 -from [get_ports rst_core_n]
# The asynchronous core reset has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_core_n]

# Request and acknowledge bits into the synchronizers' first stages
set first_stages [get_pins -hierarchical *stage1_q*/D]
foreach launch {hclk clk_core} {
    # A bit sampled by a synchronizer from the other clock is bounded to one core period, whatever the clocks' phase.
    set_max_delay 6.25 -ignore_clock_latency -from [get_clocks $launch] -to $first_stages
    # The same bit has no hold relation to the sampling clock.
    set_false_path -hold -from [get_clocks $launch] -to $first_stages
}

# Configuration words, held on hclk and loaded into the core
set configuration [get_pins -hierarchical u_cfg_cross.hold_q*/Q]
# A held word is stable from its request until its acknowledge returns, so its wire into the core is bounded to one core period.
set_max_delay 6.25 -ignore_clock_latency -through $configuration -to [get_clocks clk_core]
# The held word has no hold relation to the core clock.
set_false_path -hold -through $configuration -to [get_clocks clk_core]

# Status words, held on clk_core and loaded into the fabric side
set status [get_pins -hierarchical u_status_cross.hold_q*/Q]
# A held word is stable from its request until its acknowledge returns, so its wire into the fabric side is bounded to one core period.
set_max_delay 6.25 -ignore_clock_latency -through $status -to [get_clocks hclk]
# The held word has no hold relation to the fabric clock.
set_false_path -hold -through $status -to [get_clocks hclk]
