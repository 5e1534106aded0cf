# Detailed routing of the functional ECO of bbrx

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing_counts.tcl]

set ::clock_tree_built 1
open_stage eco_patch

# Route the nets that the patch took the wires off, on Metal1 to Metal5
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Close what the routing left: diodes where a rerouted net breaks the antenna rule, and the router again
for {set round 1} {$round <= 3} {incr round} {
    lassign [routing_counts eco_route_round$round] violations antennas unrouted
    puts "Closing round $round: $violations router violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} break
    if {$antennas > 0} { puts "Antenna diodes: [repair_antennas $antenna_diode -ratio_margin $antenna_margin]" }
    detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
filler_placement $filler_cells
global_connect

# Count the router's violations, antenna violations and unrouted nets
set counts [routing_counts eco_route]

save_stage eco_route

set handle [open $reports/eco_route.rpt w]
write_routing_counts $handle $counts
close $handle
