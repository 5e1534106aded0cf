# Functional mode of bbrx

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

# Scan controls
# Functional mode has shift off and the reset synchronizers in the reset path, so both test inputs are held low.
set_case_analysis 0 [get_ports scan_en]
# The same holds for the synchronizer bypass.
set_case_analysis 0 [get_ports scan_mode]

set constraints [file dirname [info script]]
source $constraints/bbrx_electrical.sdc
source $constraints/bbrx_ports.sdc
source $constraints/bbrx_exceptions.sdc
