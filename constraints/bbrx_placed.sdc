# Placed-timing constraints of bbrx, read after the layout constraints while the clocks are ideal

# Memory clock lead
# The tree clocks each memory ahead of its read registers by the flow's macro_lead of 0.5 ns, of which routing left
# at least 0.425 ns at the slow corner. With ideal clocks the memories' clock pins therefore carry 0.4 ns of negative
# latency, so that the placed timing judges the one-cycle reads against the lead that the tree will build.
# Detailed placement does not read them: its repair then changed the placement, and the tree built on that placement
# missed the skew limit at the slow corner (0.632 ns against 0.371 ns on the placement that the tree was tuned on).
set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] -filter "lib_pin_name =~ A_*CLK"]
if {[llength $memory_clock_pins] == 0} { error "no memory clock pins found" }
set_clock_latency -0.4 $memory_clock_pins
