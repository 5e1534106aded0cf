# Layout constraints of bbrx

# Core clock
create_clock -name clk_core -period 6.25 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name hclk -period 12.5 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Layout-only slew limits, tighter than the cells' 2.5 ns: a long data wire is cut before its slew slows the path
# (the first whole run missed setup through nets of 1.5 to 2 ns slew), and the tree aims under sign-off's 150 ps
# clock-pin limit at typical with room for the slow corner's extraction.
set_max_transition 0.75 [current_design]
set_max_transition 0.15 -clock_path [all_clocks]

# Scan controls
# scan_en stays free, unlike in the sign-off modes, so that repair sees the shift paths and pads their hold.
# The layout times the functional reset path through the synchronizers, so the bypass is held low.
set_case_analysis 0 [get_ports scan_mode]

set constraints [file dirname [info script]]
source $constraints/bbrx_electrical.sdc
source $constraints/bbrx_ports.sdc
source $constraints/bbrx_exceptions.sdc

# Shift enable
# scan_en is static through a shift or capture sequence and reaches registers of both clocks, so it only has to settle within the tester's 40% of the shift period.
set_max_delay 16.0 -from [get_ports scan_en]
# Being static, scan_en has no hold relation to either clock; the shift paths behind it keep theirs.
set_false_path -hold -from [get_ports scan_en]
