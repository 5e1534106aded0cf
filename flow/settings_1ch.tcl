# Layout settings of bbrx, over those of flow/settings.tcl

# Clock tree by regions, as the derivative's
# The designed tree of flow/cts.tcl took 3.39 ns and 1.29 ns of skew at the slow corner on the mended RTL's
# placement, where the tree builder hung 9 to 12 buffer levels under the channel estimator's gates. Each gate is
# cut into parts of at most group_limit registers within group_span, each part gets a small tree of its own, and
# each part hangs on its region's ladder at the time that it needs.
set tree_style regions
set region_splits {y x x y x}
set group_limit 128
set group_span 300.0
set group_split_minimum 2
set leaf_cell sg13g2_buf_8
set leaf_loads 8
set stage_loads 6
set leaf_stage_loads 4
set leaf_twins 3
set branch_split 400.0
set unbuffered_levels {4}
set stage_delay 0.14
set ladder_passes 6
set ladder_tolerance 0.6
set trunk_spacing 850.0
set builder_max_skew 0.25
set builder_layers Metal4-Metal5
set memory_reach 600.0
