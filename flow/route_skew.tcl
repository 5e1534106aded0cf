# Clock skew repair of the routed layout
#
# A register that launches the last setup misses takes its clock one level further up its tree, so that its clock
# comes earlier by about one buffer's delay: from the input net of its leaf buffer where that net has room under the
# fanout limit, or else from a new buffer of the leaf's cell on the nearest net further up the same gated branch that
# has room, placed at the registers it drives. It is moved only where the setup slack into it and the hold slack out of
# it keep their margins after the estimated gain, taken at the slow corner, where delays are longest. The changed clock
# nets are routed again, and the layout is filled and saved.

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing_counts.tcl]

set skew_setup_margin 0.2
set skew_hold_margin 0.15
# Paths within this much of failing count as misses too: the move itself delays the branch's other leaves by a few ps
# (a run that moved only the failing launchers left a neighbour at -0.002 ns)
set skew_setup_guard 0.03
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

# Collect the registers that launch failing or nearly failing setup paths at either corner: for each such endpoint,
# the worst path from each register in its fan-in (the worst paths into an endpoint can all come from one register)
set launchers [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $skew_setup_guard] {
        set endpoint [get_property $path endpoint]
        foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
            set inst [get_cells -quiet -of_objects $start]
            if {$inst eq ""} continue
            set clock_pin [get_pins -quiet -of_objects $inst -filter "lib_pin_name == CLK"]
            if {$clock_pin eq ""} continue
            set from [find_timing_paths -from $clock_pin -to $endpoint -path_delay max -scenes $corner -group_path_count 1]
            if {[llength $from] == 0} continue
            set slack [get_property [lindex $from 0] slack]
            if {$slack >= $skew_setup_guard} continue
            set name [get_full_name $inst]
            if {![dict exists $launchers $name] || [dict get $launchers $name] > $slack} { dict set launchers $name $slack }
        }
    }
}
puts "Registers launching setup paths under $skew_setup_guard ns: [dict size $launchers]"

# Loads of a net as it stands, with this stage's moves so far
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    return $loads
}

# Driver of a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc is_tree_buffer {inst} { string match sg13g2_buf_* [[$inst getMaster] getName] }

# Edit in the router's incremental mode, without fill
remove_fillers
global_route -start_incremental

# Sort the launchers by their leaf buffer
set by_leaf [dict create]
dict for {name worst} $launchers {
    set iterm [[$block findInst $name] findITerm CLK]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} {
        puts "Skew: $name kept, its clock does not come from a buffer"
        continue
    }
    dict lappend by_leaf [[$driver getInst] getName] $name
}

# Plan each leaf's moves: onto the leaf's input net where it has room for them, or else behind a new buffer on the
# nearest net further up through buffers (so never above the branch's clock gate) that has room for the buffers that
# its planned registers need, eight registers a buffer; a leaf whose every load moves goes up itself instead
set touched [dict create]
set moved 0
set planned [dict create]
set planned_master [dict create]
proc buffers_for {count} { expr {($count + $::max_fanout - 1) / $::max_fanout} }
dict for {leaf_name names} $by_leaf {
    set leaf [$block findInst $leaf_name]
    set parent [[$leaf findITerm A] getNet]
    set leaf_net [[$leaf findITerm X] getNet]
    set leaf_delay [expr {[get_property [get_pins $leaf_name/X] arrival_max_rise] - [get_property [get_pins $leaf_name/A] arrival_max_rise]}]
    set target $parent
    set via_buffer 0
    if {[net_loads $parent] + [llength $names] > $max_fanout} {
        set via_buffer 1
        set target ""
        set net $parent
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![is_tree_buffer [$driver getInst]]} break
            set up [[[$driver getInst] findITerm A] getNet]
            set before [expr {[dict exists $planned $up] ? [llength [dict get $planned $up]] : 0}]
            if {[net_loads $up] + [buffers_for [expr {$before + [llength $names]}]] <= $max_fanout} { set target $up; break }
            set net $up
        }
        if {$target eq ""} {
            puts "Skew: [join $names {, }] kept, no net above leaf $leaf_name has room under the fanout limit"
            continue
        }
    }
    set target_driver [net_driver $target]
    set target_pin [get_pins [[$target_driver getInst] getName]/[[$target_driver getMTerm] getName]]
    set target_arrival [expr {[get_property $target_pin arrival_max_rise] + ($via_buffer ? $leaf_delay : 0)}]
    set way [expr {$via_buffer ? "a buffer on [$target getName]" : "[$target getName]"}]
    set movers {}
    foreach name $names {
        set clock_pin [get_pins $name/CLK]
        set data_pin [get_pins $name/D]
        set gain [expr {[get_property $clock_pin arrival_max_rise] - $target_arrival}]
        set setup_in [expr {min([pin_slack -to $data_pin max slow], [pin_slack -to $data_pin max fast])}]
        set hold_out [expr {min([pin_slack -from $clock_pin min slow], [pin_slack -from $clock_pin min fast])}]
        set line [format "%s: worst launch %.3f ns, from leaf %s to %s, gain %.3f ns, setup into it %.3f ns, hold out of it %.3f ns" \
            $name [dict get $launchers $name] $leaf_name $way $gain $setup_in $hold_out]
        if {$gain <= 0 || $setup_in - $gain < $skew_setup_margin || $hold_out - $gain < $skew_hold_margin} {
            puts "Skew kept $line"
            continue
        }
        puts "Skew moved $line"
        lappend movers $name
    }
    if {[llength $movers] == 0} continue
    set iterms [lmap name $movers { [$block findInst $name] findITerm CLK }]
    dict set touched $parent 1
    dict set touched $target 1
    incr moved [llength $iterms]
    if {[llength $iterms] == [net_loads $leaf_net]} {
        if {$via_buffer} {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $target
            dict set touched $leaf_net 1
            puts "Skew leaf $leaf_name moved from [$parent getName] to [$target getName] with its [llength $iterms] registers"
        } else {
            foreach iterm $iterms { $iterm disconnect; $iterm connect $target }
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $leaf_net
            puts "Skew leaf $leaf_name removed, its [llength $iterms] registers on [$target getName]"
        }
        continue
    }
    dict set touched $leaf_net 1
    if {$via_buffer} {
        foreach iterm $iterms { dict lappend planned $target $iterm }
        dict set planned_master $target [$leaf getMaster]
    } else {
        foreach iterm $iterms { $iterm disconnect; $iterm connect $target }
    }
}

# Put the planned registers of each target net behind new buffers of the leaf cell, eight a buffer, each at the
# middle of its registers
set new_buffers {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bottom [[$block getCoreArea] yMin]
dict for {target iterms} $planned {
    set sorted [lsort -command {apply {{a b} { expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]} }}} $iterms]
    for {set first 0} {$first < [llength $sorted]} {incr first $max_fanout} {
        set part [lrange $sorted $first [expr {$first + $max_fanout - 1}]]
        set x 0
        set y 0
        foreach iterm $part {
            lassign [[$iterm getInst] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set index [llength $new_buffers]
        set buffer [odb::dbInst_create $block [dict get $planned_master $target] clk_core_skew_$index]
        $buffer setLocation [expr {$x / [llength $part]}] [expr {$bottom + ($y / [llength $part] - $bottom) / $row_height * $row_height}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clk_core_skew_${index}_net]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $target
        foreach iterm $part { $iterm disconnect; $iterm connect $net }
        dict set touched $net 1
        lappend new_buffers $buffer
        puts "Skew buffer [$buffer getName] on [$target getName] drives [llength $part] registers"
    }
}
puts "Registers moved up one clock level: $moved, [llength $new_buffers] new buffers"

# Legalize the new buffers with every other cell held in place
if {[llength $new_buffers] > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_connect
    foreach buffer $new_buffers { puts "Skew buffer [$buffer getName] at [$buffer getLocation]" }
}

# Route the changed clock nets again, close the router's checks and fill
dict for {net flag} $touched {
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
puts $handle "Skew: $moved of [dict size $launchers] launching registers moved up one clock level through [llength $new_buffers] new buffers, [dict size $touched] clock nets routed again"
write_routing_counts $handle $counts
close $handle
