# Layout settings of the two-channel derivative bbrx_2ch, over those of bbrx

# Outline of the first synthesis, 3167.04 x 1980.72 um (specification, Floorplan and clocking plan), which the
# sign-off limits hold; the fixed RTL's synthesis would have sized the die 4.8 um wider
set core_rows_sites {518 6556}

# Placement: each channel held in its band during global placement
set channel_regions 1

# Clock tree by regions
# The designed tree of bbrx left 2.4 to 2.7 ns of skew at two channels, as its gates could find no early net within
# reach, and the tree builder's own tree took 12 to 15 levels and 3.2 ns (runs/clock-diagnosis-2ch.rst). Here each
# gate is cut into parts of at most group_limit registers within group_span, each part gets a small tree of its
# own, and each part hangs on its region's ladder at the time that it needs.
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
