# Functional port budgets of bbrx

# Count every budget from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival hclk]
set core_share [expr {0.4 * [get_property [get_clocks clk_core] period]}]
set fabric_share [expr {0.4 * [get_property [get_clocks hclk] period]}]

# ADC samples, west edge
set adc_inputs [get_ports {adc_data* adc_valid*}]
set_input_delay {*}$core_edge -max 3.1 $adc_inputs
set_input_delay {*}$core_edge -min 0.0 $adc_inputs

# Demapper streams, east edge
set_output_delay {*}$core_edge -max 2.2 [get_ports dm_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports dm_*]

# MAC events, east edge
set_output_delay {*}$core_edge -max 2.8 [get_ports mac_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports mac_*]

# SRAM test port, south edge, at 40% of the core period
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_sel* bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$core_edge -max $core_share $bist_inputs
set_input_delay {*}$core_edge -min 0.0 $bist_inputs
set_output_delay {*}$core_edge -max $core_share [get_ports bist_dout*]
set_output_delay {*}$core_edge -min 0.0 [get_ports bist_dout*]

# AHB-Lite slave, south edge
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_edge -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Fabric reset, released on an hclk edge with the AHB budget
set_input_delay {*}$fabric_edge -max 5.0 [get_ports hresetn]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports hresetn]

# Scan chains at 40% of their clock's period, chains 0 to 14 on clk_core and chain 15 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $core_share $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max $core_share $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$fabric_edge -max $fabric_share [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max $fabric_share [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[15]}]

# Scan controls, timed on the core clock
set_input_delay {*}$core_edge -max $core_share [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_mode}]
