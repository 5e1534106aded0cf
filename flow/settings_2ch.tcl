# Layout settings of the two-channel derivative bbrx_2ch, over those of bbrx

# Placement: each channel held in its band during global placement
set channel_regions 1

# Clock tree from the tree builder alone
# The designed tree of bbrx (trunk, H-tree to 32 sub-taps, register chains, gates hung by time) left 2.4 to 2.7 ns of
# skew at two channels, as its gates could find no early net within reach; the builder balanced the same placement
# to 0.39 ns (runs/first-pass-2ch.rst).
set tree_style builder
set builder_max_skew 0.25
set memory_reach 600.0
