# Detailed routing of bbrx

# Repair hold at the fast corner as well as at the slow one
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] routing_counts.tcl]

set ::clock_tree_built 1
open_stage route_global

# Fill the rows with plain fill cells, since decap cells break the Metal1 spacing rule
filler_placement $filler_cells
check_placement

# Route the guides again on the filled rows, then in detail on Metal1 to Metal5
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment
global_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Balance the clock again on extracted wires
# Estimates price long wires higher than extraction does, so the gated groups, whose buffers drive the longest
# wires, came out 0.15 ns earlier than the ungated registers once routed, and the regions spread by 0.3 ns.
# Each pass takes stages off the late regions' chains, moves the gates' and memories' own buffers that are still
# off, and routes the changed nets again.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set pass 2} {$pass <= $gate_passes} {incr pass} {
    load_extracted_wires $results/route_detail_balance
    set ends [region_ends]
    set target [ungated_arrival $ends]
    puts [format "Pass %d: ungated registers arrive at %.3f ns on average" $pass $target]
    global_route -start_incremental
    if {$pass == 2} { even_regions $ends 0 }
    set moved [correct_buffers $target $pass]
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    if {$moved == 0} break
}
filler_placement $filler_cells

# Repair limits, setup and hold on extracted wires, routing again what the repairs change (the routed-repair hook)
source $::env(ROUTED_REPAIR)

# Count the router's violations, antenna violations and unrouted nets
set counts [routing_counts route]

# Save before extraction, which drops the router's patches
save_stage route_detail

# Time on extracted wires
load_extracted_wires $results/route_detail_repaired
set handle [open $reports/route_detail.rpt w]
foreach {check delay} {Setup max Hold min} {
    puts $handle [format "%s WNS %8.3f ns  TNS %10.3f ns" $check \
        [expr {1e9 * [sta::worst_slack_cmd $delay]}] [expr {1e9 * [sta::total_negative_slack_cmd $delay]}]]
}
write_routing_counts $handle $counts
close $handle
report_clock_latency -clock clk_core > $reports/route_detail_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/route_detail_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/route_detail_paths.rpt
