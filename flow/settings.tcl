# Layout settings of bbrx, by stage

# Floorplan
set utilization 0.62
set aspect_ratio 1.6
set core_rows_sites {366 4647}
set core_margin 10.0
set site CoreSite
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set macro_halo_x 10.0
set macro_halo_y 3.78
set strip_gap 15.12
set estimator_channel 120.96
set narrow_channel 60.0
set west_share 0.35
set middle_share 0.40
set clock_pin_offset 60.0

# Power grid
set rail_width 0.44
set metal5_width 1.0
set metal5_pitch 37.8
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal1_offset 13.6
set macro_metal5_width 1.8
set macro_metal5_pitch 12.0
set macro_metal5_offset 2.0

# Scan
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set core_chains 15
set fabric_chain 15
set scan_buffer sg13g2_buf_4
set scan_fanout 8
set scan_order_step 0.05

# Repair margins
# Sign-off reads 1.12 times the extracted capacitance at the slow corner and 0.88 times at the fast one (the
# SPEF headers of the first whole run), so the flow keeps 20% of each capacitance and slew limit in hand, and aims
# setup above zero by the time that the larger capacitance cost the worst paths of that run (0.36 ns).
set cap_margin 20
set slew_margin 20
set placed_setup_margin 0.3
set routed_setup_margin 0.3
set signoff_cap_scale {slow 1.12 fast 0.88}

# Placement
set read_register rd_data_q
set placement_density 0.68
set placement_seed 1
set channel_regions 0
set shared_density 0.3

# Clock tree
set trunk_buffer sg13g2_buf_16
set trunk_layers Metal4-Metal5
set trunk_spacing 700.0
set tree_style designed
set builder_max_skew 0.25
set builder_layers Metal2-Metal5
set memory_reach 300.0
set sub_taps 16
set chain_buffer sg13g2_buf_8
set register_stages 4
set gate_stages 6
set gate_chain_buffer sg13g2_buf_16
set tap_stage_delay 0.2
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_cluster 8
set tree_max_skew 0.15
set ungated_buffers {sg13g2_buf_4 sg13g2_buf_8}
set ungated_slew_aim 0.1
set max_fanout 8
set tree_net_fanout 8
set gate_buffer sg13g2_buf_16
set gate_buffer_delay 0.15
set gate_reach 900.0
set gate_correction_reach 300.0
set gate_tolerance 0.06
set gate_passes 4
set gate_damping 0.7
set macro_lead 0.5
set hold_margin 0.1
set leaf_diameter 60.0
set tree_buffer_distance 300.0
set detour_buffer sg13g2_buf_16
set early_twin_levels 1
set detour_margin 15.0
set clock_wire_width *2
set clock_wire_spacing *2

# Routing
set metal2_adjustment 0.65
set metal3_adjustment 0.5
set upper_adjustment 0.15
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set routed_hold_margin 0.2
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# A derivative's own values, over the ones above
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
