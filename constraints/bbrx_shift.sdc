# Scan shift mode of bbrx

# Core clock
create_clock -name clk_core -period 40 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name hclk -period 40 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan controls
# Shift mode moves every chain by one flop an edge with the clock gates open, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed to their pin for the tester, so scan_mode is held high.
set_case_analysis 1 [get_ports scan_mode]

set constraints [file dirname [info script]]
source $constraints/bbrx_electrical.sdc

# Tester budgets, 40% of the shift period on every port, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival hclk]
set core_share [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set fabric_share [expr {0.4 * [get_property [get_clocks hclk] period]}]

# Ports of the fabric side
set fabric_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata* hresetn scan_in[15]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$fabric_edge -max $fabric_share $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_edge -max $fabric_share $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# Ports of the core
set core_inputs [get_ports {adc_* bist_en bist_men bist_wen bist_ren bist_sel* bist_addr* bist_din* bist_bm* scan_en scan_mode}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set core_outputs [get_ports {dm_* mac_* bist_dout*}]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set_input_delay {*}$core_edge -max $core_share $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $core_share $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

source $constraints/bbrx_exceptions.sdc
