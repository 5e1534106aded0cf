# Timing repair of the routed bbrx on the open extractor's wires
# The router's own extraction read the routed layout 0.1 ns better for hold at the fast corner and 0.14 ns better
# for setup at the slow corner than the kit's extraction rules in OpenROAD, which sign-off runs. This stage reads
# those wires, scaled by corner as sign-off scales them (timing_routed writes them), repairs what misses, and
# routes again only the nets that the repair touched.

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] capture_loop.tcl]
source [file join [file dirname [info script]] routing_counts.tcl]

# Hold is aimed past zero by what the new cells' wires took in a trial (0.03 ns of 0.03), setup by a little
set eco_hold_margin 0.06
set eco_setup_margin 0.05
set clock_slew_aim 0.135
set clock_slew_buffer sg13g2_buf_16

# The stage repairs the detailed routes by default; a second pass on its own result closes what its routing left
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route_detail"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "route_eco"}]
set ::clock_tree_built 1
open_stage $from
foreach corner {slow fast} {
    read_spef -corner $corner $results/${from}_$corner.spef
}

proc slack_line {label} {
    set line $label
    foreach corner {slow fast} {
        foreach delay {max min} {
            set slack [worst_slack [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]]
            append line [format "  %s %s %7.3f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
        }
    }
    puts $line
    return $line
}
set before [slack_line "Before repair:"]

# Note every cell's master and place, to find the nets that the repair touches
set block [ord::get_db_block]
remove_fillers
set state [dict create]
foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap

# Repair the slew and capacitance that the new hold cells left, such as a small buffer driving a memory pin far off
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

# Give the clock buffers below the largest size whose loads see more than the clock-path slew aim a sg13g2_buf_16
# The tree builder and the register chains size their buffers on estimated wires; on the extracted wires at the
# slow corner some of their nets came out over the 0.15 ns limit.
set resized 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf_*"] {
    set name [get_full_name $cell]
    if {![regexp {^(clkbuf_|clk_core_tap_.*_delay_)} $name] || [get_property $cell ref_name] eq $clock_slew_buffer} continue
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$worst <= $clock_slew_aim} continue
    set inst [$block findInst $name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $clock_slew_buffer
    $inst setDoNotTouch $held
    incr resized
}
puts "Clock buffers resized for slew: $resized"

# Repeat the clock gates' outputs whose loads see more than the aim
# A clock gate comes in one size, and on one trial a gate drove three leaves over 0.3 mm of wire and left 0.163 ns
# at the slow corner. A repeater beside the gate costs its registers some 0.05 ns of insertion.
set repeated 0
foreach cell [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)"] {
    set name [get_full_name $cell]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set worst 0.0
    foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    if {$worst <= $clock_slew_aim} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set held {}
    foreach load $loads {
        set load_inst [$block findInst [get_full_name [get_cells -of_objects $load]]]
        if {[$load_inst isDoNotTouch]} { lappend held $load_inst; $load_inst setDoNotTouch 0 }
    }
    insert_buffer -buffer_cell $clock_slew_buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_slew -net_name clk_slew_net
    foreach load_inst $held { $load_inst setDoNotTouch 1 }
    puts [format "Clock slew: a repeater for %d loads of %s, %.3f ns at the worst" [llength $loads] $name $worst]
    incr repeated
}
puts "Clock nets repeated for slew: $repeated"
detailed_placement
check_placement

# Take the wires off every net of a new, resized or moved cell, so that they are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $state $name] && [dict get $state $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed new, resized or moved cells, [dict size $touched] nets routed again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Close what the routing left: diodes where a rerouted net breaks the antenna rule, and the router again
# Rerouted clock and scan wires of several hundred microns broke the antenna rule on three nets in one trial, and
# one spacing knot stayed open, while the global routes' repair had left none.
for {set round 1} {$round <= 2} {incr round} {
    lassign [routing_counts ${to}_round$round] violations antennas unrouted
    puts "Closing round $round: $violations router violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} break
    if {$antennas > 0} { puts "Antenna diodes: [repair_antennas $antenna_diode -ratio_margin $antenna_margin]" }
    detailed_route -output_drc $reports/${to}_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
filler_placement $filler_cells
global_connect

# Count the router's violations, antenna violations and unrouted nets
set counts [routing_counts $to]

save_stage $to

set handle [open $reports/$to.rpt w]
puts $handle $before
puts $handle "ECO: $changed new, resized or moved cells, [dict size $touched] nets routed again"
write_routing_counts $handle $counts
close $handle
