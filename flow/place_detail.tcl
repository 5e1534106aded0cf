# Detailed placement of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch

# Give each tied pin its own tie cell beside it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Repair slew, load and fanout, then setup on the placed wires, then the slews that setup repair left
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_design

detailed_placement
check_placement

save_stage place_detail
