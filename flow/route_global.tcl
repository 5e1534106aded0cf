# Global routing of bbrx

# Repair hold at the fast corner as well as at the slow one
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Read the tree's checkpoint with clocks propagated, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
open_stage cts

# Leave Metal2 and Metal3 room for the router's pin access
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment

global_route -congestion_report_file $reports/route_global_congestion.rpt

# Balance the clock again on the global routes
# The tree was balanced on placement estimates, which do not see that the memories block the lower layers, so
# the wires that go round them made some regions and gates later once routed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -global_routing
puts [format "Routed clock: ungated registers arrive at %.3f ns on average" [ungated_arrival [region_ends]]]
global_route -start_incremental
set ends [even_regions [region_ends]]
global_route -end_incremental
for {set pass 2} {$pass <= $gate_passes} {incr pass} {
    estimate_parasitics -global_routing
    set target [ungated_arrival $ends]
    puts [format "Pass %d: ungated registers arrive at %.3f ns on average" $pass $target]
    global_route -start_incremental
    set moved [correct_buffers $target $pass]
    global_route -end_incremental
    if {$moved == 0} break
}

# Repair antennas on the global routes
set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
puts "Antenna diodes: $diodes"

# Repair setup, then hold, on the global routes' wires
estimate_parasitics -global_routing
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Route the moved and new cells again
global_route -congestion_report_file $reports/route_global_congestion.rpt
estimate_parasitics -global_routing

# Report slack and the clock
set handle [open $reports/route_global.rpt w]
foreach {check delay} {Setup max Hold min} {
    puts $handle [format "%s WNS %8.3f ns  TNS %10.3f ns" $check \
        [expr {1e9 * [sta::worst_slack_cmd $delay]}] [expr {1e9 * [sta::total_negative_slack_cmd $delay]}]]
}
puts $handle "Antenna diodes $diodes"
close $handle
report_clock_latency -clock clk_core > $reports/route_global_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_global_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/route_global_paths.rpt

save_stage route_global
