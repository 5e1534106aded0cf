# Clock skew repair of the routed layout
#
# A register that launches the last setup misses takes its clock from the input of its leaf buffer instead of the
# leaf's output, so its clock comes earlier by the leaf's delay. It is moved only where the setup slack into it and
# the hold slack out of it keep their margins after losing that delay at both corners. The two clock nets that it
# changes are routed again, and the layout is filled and saved.

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing_counts.tcl]

set skew_setup_margin 0.2
set skew_hold_margin 0.15
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route_close"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "route_skew"}]
set ::clock_tree_built 1
open_stage $from
foreach corner {slow fast} {
    read_spef -corner $corner $results/${from}_$corner.spef
}
set block [ord::get_db_block]

# Worst slack of the paths to or from a pin at a corner, or a large value where none is timed
proc pin_slack {direction pin delay corner} {
    set paths [find_timing_paths $direction $pin -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} { return 1e3 }
    return [get_property [lindex $paths 0] slack]
}

# Collect the registers that launch failing setup paths at either corner, up to 32 paths into each endpoint
set launchers [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 32 -unique_paths_to_endpoint -slack_max 0] {
        set start [get_property $path startpoint]
        set inst [get_cells -of_objects $start]
        set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
        if {$clock_pin eq ""} continue
        set slack [get_property $path slack]
        set name [get_full_name $inst]
        if {![dict exists $launchers $name] || [dict get $launchers $name] > $slack} { dict set launchers $name $slack }
    }
}
puts "Registers launching setup misses: [dict size $launchers]"

# Move each launcher whose margins allow it
set touched [dict create]
set moved 0
dict for {name worst} $launchers {
    set inst [get_cells $name]
    set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    set data_pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
    set leaf_net [get_nets -of_objects $clock_pin]
    set leaf [get_cells -of_objects [get_pins -of_objects $leaf_net -filter "direction == output"]]
    set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
    if {[llength $leaf_input] != 1 || ![string match sg13g2_buf_* [get_property $leaf ref_name]]} {
        puts "Skew: $name kept, its clock comes from [get_full_name $leaf], not a buffer"
        continue
    }
    set gain [expr {[get_property $clock_pin arrival_max_rise] - [get_property $leaf_input arrival_max_rise]}]
    set setup_in [expr {min([pin_slack -to $data_pin max slow], [pin_slack -to $data_pin max fast])}]
    set hold_out [expr {min([pin_slack -from $clock_pin min slow], [pin_slack -from $clock_pin min fast])}]
    set line [format "%s: worst launch %.3f ns, leaf %s %.3f ns, setup into it %.3f ns, hold out of it %.3f ns" \
        $name $worst [get_full_name $leaf] $gain $setup_in $hold_out]
    if {$setup_in - $gain < $skew_setup_margin || $hold_out - $gain < $skew_hold_margin} {
        puts "Skew kept $line"
        continue
    }
    set iterm [[$block findInst $name] findITerm CLK]
    set old_net [$iterm getNet]
    set new_net [[[$block findInst [get_full_name $leaf]] findITerm A] getNet]
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$old_net getName] $old_net
    dict set touched [$new_net getName] $new_net
    puts "Skew moved $line"
    incr moved
}
puts "Registers moved up one clock level: $moved"

# Route the changed clock nets again, close the router's checks and fill
remove_fillers
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
for {set round 1} {$round <= 2} {incr round} {
    lassign [routing_counts ${to}_round$round] violations antennas unrouted
    puts "Closing round $round: $violations router violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} break
    if {$antennas > 0} { puts "Antenna diodes: [repair_antennas $antenna_diode -ratio_margin $antenna_margin]" }
    detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
filler_placement $filler_cells
global_connect
set counts [routing_counts $to]
save_stage $to

set handle [open $reports/$to.rpt w]
puts $handle "Skew: $moved of [dict size $launchers] launching registers moved up one clock level, [dict size $touched] clock nets routed again"
write_routing_counts $handle $counts
close $handle
