# Detailed placement of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch

# Give each tied pin its own tie cell beside it
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Buffer every port, so that no port meets logic directly
buffer_ports

# Repair slew, load and fanout, then setup on the placed wires, then the slews that setup repair left
estimate_parasitics -placement
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $placed_setup_margin
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

detailed_placement
check_placement

save_stage place_detail
