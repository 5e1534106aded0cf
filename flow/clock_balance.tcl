# Clock balancing of bbrx, shared by the clock tree and the routing stages

# Join a buffer's input to a net and return its output net
proc drive {inst net name} {
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $::block $name]
    [$inst findITerm X] connect $output
    $output setSigType CLOCK
    return $output
}

# Output net of a cell, driver of a net
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# Kinds of cell in the tree
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}
proc is_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)}
}

# Late clock arrival at a pin
proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Register clock pins below a net, through buffers, and through gates too if asked
proc sinks_below {net {through_gates 1}} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || ($through_gates && [is_gate $inst])} {
                lappend queue [output_net $inst]
            } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Mean arrival at a net's loads, its load count and the places where a buffer may join it
# The places are the net's driver and its loads other than the gates' and memories' own buffers. Counted from such
# a buffer, the reach chained from one buffer to the next: two gate buffers in the channel above the fast-Fourier
# buffer memory hung on a sub-tap south of the memory band through a memory buffer that later moved away, and were
# left 660 um from the sub-tap with 0.178 ns of slew at the slow corner.
proc net_timing {net} {
    set loads {}
    set places {}
    set fanout 0
    set driver [driver_of $net]
    if {$driver ne "NULL"} { lappend places [$driver getLocation] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        if {![regexp {^clk_core_t(gate|mem)_} [$inst getName]]} { lappend places [$inst getLocation] }
        if {![is_gate $inst]} { lappend loads [arrival $iterm] }
    }
    return [list [mean $loads] $fanout $places]
}

# Nearest of a list of places to a point, and its distance in microns
proc nearest {places x y} {
    set best 1e30
    set found [list $x $y]
    foreach place $places {
        lassign $place a b
        set distance [expr {abs($a - $x) + abs($b - $y)}]
        if {$distance < $best} { set best $distance; set found $place }
    }
    return [list $found [expr {double($best) / $::dbu}]]
}

# Move every load of a net onto another
proc move_loads {from to} {
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $to
        }
    }
}

# Whether both L-shaped paths between two points cross a memory, which blocks Metal4, the vertical routing layer
# A buffer hung across the memory band from its net was routed round the memories, 1.1 mm for 0.3 mm, and its
# input slew reached 0.45 ns at the slow corner.
proc blocked {x1 y1 x2 y2} {
    if {![info exists ::memory_boxes]} {
        set ::memory_boxes {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::memory_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach x [list $x1 $x2] {
        set clear 1
        foreach box $::memory_boxes {
            lassign $box box_x0 box_y0 box_x1 box_y1
            if {$x > $box_x0 && $x < $box_x1 && $low < $box_y1 && $high > $box_y0} {
                set clear 0
                break
            }
        }
        if {$clear} { return 0 }
    }
    return 1
}

# Pick the designed net that comes nearest to a time within reach of a point
# Where a new buffer will hang on it, the buffer's delay and an estimate of its wire to the point count too.
proc choose {x y wanted reach estimate} {
    set best ""
    set best_error 1e30
    dict for {name candidate} $::candidates {
        lassign $candidate net at fanout places
        if {$fanout >= [expr {[string match *_gates_* $name] ? $::max_fanout : $::tree_net_fanout}]} continue
        lassign [nearest $places $x $y] place microns
        if {$microns > $reach || [blocked $x $y {*}$place]} continue
        set millimetres [expr {$microns / 1000.0}]
        set delay [expr {$estimate ? $::gate_buffer_delay + 0.15 * $millimetres + 0.1 * $millimetres * $millimetres : 0.0}]
        set error [expr {abs($at + $delay - $wanted)}]
        if {$error < $best_error} { set best_error $error; set best [list $name $place] }
    }
    return $best
}

# Count one more load on a designed net
proc load_net {name} {
    lassign [dict get $::candidates $name] net at fanout places
    dict set ::candidates $name [list $net $at [expr {$fanout + 1}] $places]
    return $net
}

# Hang clock pins on a buffer of their own, placed at the chosen net's nearest point, beside the pins, or midway
# At the net, the wire to the pins loads the buffer and not the tree. A memory's buffer goes beside its pins,
# since the memory blocks the lower layers and a wire round it broke the slew limit at its clock pin; midway, each
# wire is half as long.
proc hang {pins x y wanted name at_net} {
    set choice [choose $x $y $wanted $::gate_reach 1]
    if {$choice eq ""} { error "no net of the tree within reach for $name" }
    lassign $choice chosen place
    set buffer [odb::dbInst_create $::block [$::db findMaster $::gate_buffer] $name]
    switch $at_net {
        0 { $buffer setLocation $x $y }
        1 { $buffer setLocation {*}$place }
        middle { $buffer setLocation [expr {([lindex $place 0] + $x) / 2}] [expr {([lindex $place 1] + $y) / 2}] }
    }
    $buffer setPlacementStatus PLACED
    foreach pin $pins { $pin disconnect }
    set output [drive $buffer [load_net $chosen] ${name}_net]
    foreach pin $pins { $pin connect $output }
    $buffer setDoNotTouch 1
    return $chosen
}

# Move a buffer's input to the net close by that comes nearest to a time
proc rehang {buffer wanted} {
    lassign [$buffer getLocation] x y
    set choice [choose $x $y $wanted $::gate_correction_reach 0]
    if {$choice eq ""} { return "" }
    set chosen [lindex $choice 0]
    set input [$buffer findITerm A]
    if {$chosen eq [[$input getNet] getName]} { return $chosen }
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect [load_net $chosen]
    $buffer setDoNotTouch 1
    return $chosen
}

# Designed nets of the core clock: the port, trunk, H-tree and gate chains, not the register chains
proc designed_nets {} {
    set nets [list [[$::block findBTerm clk_core] getNet]]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[regexp {^clk_core_(trunk|tap)_} $name] && ![string match *_delay_* $name]} { lappend nets [output_net $inst] }
    }
    return $nets
}

# Nets that the gates' and memories' own buffers may hang on, with their timing
# The trunk and the first H-tree level carry only their own branches. Each of their buffers has an early twin beside
# it, driven from the same net, and the gates and memories hang on the twin, with their buffers beside it or where
# its sibling's branches end. On the branches themselves, six gate buffers at the trunk's end left 0.19 ns of slew
# at the slow corner. With the twin's own place alone, gates far from the centre could not get a clock early enough.
proc is_branching {name} {
    if {[regexp {^clk_core_trunk_[0-9]+$} $name]} { return 1 }
    if {![regexp {^clk_core_tap((_[01])+)$} $name -> bits]} { return 0 }
    expr {[regexp -all {_} $bits] <= $::early_twin_levels}
}
proc hang_candidates {} {
    set candidates {}
    foreach net [designed_nets] {
        set driver [driver_of $net]
        set name [expr {$driver eq "NULL" ? "" : [$driver getName]}]
        if {[is_branching $name]} continue
        lassign [net_timing $net] at fanout places
        if {[regexp {^(.*)_early$} $name -> sibling]} {
            set at [arrival [$driver findITerm X]]
            set places [list [$driver getLocation] {*}[lindex [net_timing [output_net [$::block findInst $sibling]]] 2]]
        }
        dict set candidates [$net getName] [list $net $at $fanout $places]
    }
    return $candidates
}

# Ends of the register chains, each the root of its region's tree
proc region_ends {} {
    set ends {}
    foreach inst [$::block getInsts] {
        if {![string match clk_core_tap_*_delay_* [$inst getName]]} continue
        set net [output_net $inst]
        set last 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match clk_core_tap_*_delay_* [[$iterm getInst] getName]]} { set last 0 }
        }
        if {$last} { lappend ends $net }
    }
    return $ends
}

# Mean arrival of the ungated registers under the regions
proc ungated_arrival {ends} {
    set plain {}
    foreach end $ends {
        foreach sink [sinks_below $end 0] { lappend plain [arrival $sink] }
    }
    return [mean $plain]
}

# Even out the regions by taking stages off the end of the late ones' register chains or adding to the early ones'
# The trees under the chains differ by up to 0.15 ns, and a chain stage takes about tap_stage_delay. On a routed
# design stages are only taken off, since a new one would need a place in the filled rows.
proc even_regions {ends {add 1}} {
    set means [lmap end $ends {mean [lmap sink [sinks_below $end 0] {arrival $sink}]}]
    set target [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
    set evened {}
    set master [$::db findMaster $::chain_buffer]
    foreach end $ends region_mean $means {
        set region [$end getName]
        set stages [expr {int(round(($region_mean - $target) / $::tap_stage_delay))}]
        while {$stages > 0 && [string match *_delay_* [[driver_of $end] getName]]} {
            set driver [driver_of $end]
            set input [[$driver findITerm A] getNet]
            move_loads $end $input
            $driver setDoNotTouch 0
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $end
            set end $input
            incr stages -1
        }
        while {$add && $stages < 0} {
            set driver [driver_of $end]
            set inst [odb::dbInst_create $::block $master [$driver getName]_more]
            $inst setLocation {*}[$driver getLocation]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $::block [$driver getName]_more_net]
            $output setSigType CLOCK
            move_loads $end $output
            [$inst findITerm A] connect $end
            [$inst findITerm X] connect $output
            $inst setDoNotTouch 1
            set end $output
            incr stages
        }
        lappend evened $end
        puts [format "Region %s: registers at %.3f ns against %.3f ns, now on %s" $region $region_mean $target [$end getName]]
    }
    return $evened
}

# Arrival at a memory's clock pin that puts it macro_lead ahead of the earliest of its read registers
# The read registers are the wrapper's read data flops, found by name.
proc memory_wanted {macro} {
    set wrapper [regsub {\.u_macro$} [$macro getName] {}]
    set readers {}
    foreach inst [$::block getInsts] {
        if {[string first "$wrapper.$::read_register" [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend readers [arrival [$inst findITerm CLK]]
        }
    }
    if {[llength $readers] == 0} { error "no read register found for [$macro getName]" }
    return [expr {[tcl::mathfunc::min {*}$readers] - $::macro_lead}]
}

# Move each gate's and memory's own buffer that is still off, by part of what it missed
# The buffers that move together load their new nets, so each moves by gate_damping of its miss.
proc correct_buffers {target pass} {
    set ::candidates [hang_candidates]
    set moved 0
    foreach buffer [$::block getInsts] {
        if {![regexp {^clk_core_t(gate|mem)_} [$buffer getName] -> kind]} continue
        set load ""
        foreach iterm [[output_net $buffer] getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst]; break }
        }
        if {$load eq ""} continue
        if {$kind eq "gate"} {
            set sinks [sinks_below [output_net $load]]
            if {[llength $sinks] == 0} continue
            set late [expr {[mean [lmap sink $sinks {arrival $sink}]] - $target}]
        } else {
            set late [expr {[arrival [$load findITerm A_CLK]] - [memory_wanted $load]}]
        }
        if {abs($late) <= $::gate_tolerance} continue
        set chosen [rehang $buffer [expr {[arrival [$buffer findITerm A]] - $::gate_damping * $late}]]
        incr moved
        puts [format "Pass %d: %s for %s, %.3f ns off, onto %s" $pass [$buffer getName] [$load getName] $late $chosen]
    }
    return $moved
}

# Repeat the tree builder's wires that must go round a memory
# The memories block the vertical layers, so a net whose driver and load lie on either side of one was routed round
# the memory's end: up to 1.6 mm of wire for 0.3 mm apart, and 0.28 ns of slew at the far load (slow corner). A
# repeater halfway round halves each wire.
proc detour_edge {x1 y1 x2 y2} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    set left 1e30
    set right -1e30
    foreach box $::memory_boxes {
        lassign $box x0 y0 x1_box y1_box
        if {$low < $y1_box && $high > $y0 && (($x1 > $x0 && $x1 < $x1_box) || ($x2 > $x0 && $x2 < $x1_box))} {
            set left [expr {min($left, $x0)}]
            set right [expr {max($right, $x1_box)}]
        }
    }
    set margin [expr {int($::detour_margin * $::dbu)}]
    set west [expr {$left - $margin}]
    set east [expr {$right + $margin}]
    set west_length [expr {abs($x1 - $west) + abs($x2 - $west)}]
    set east_length [expr {abs($x1 - $east) + abs($x2 - $east)}]
    return [expr {$west_length <= $east_length ? $west : $east}]
}
proc detour_middle {x1 y1 x2 y2 edge} {
    set left [expr {(abs($x1 - $edge) + abs($y1 - $y2) + abs($edge - $x2)) / 2.0}]
    if {$left <= abs($x1 - $edge)} { return [list [expr {$x1 + ($edge > $x1 ? $left : -$left)}] $y1] }
    set left [expr {$left - abs($x1 - $edge)}]
    if {$left <= abs($y1 - $y2)} { return [list $edge [expr {$y1 + ($y2 > $y1 ? $left : -$left)}]] }
    set left [expr {$left - abs($y1 - $y2)}]
    return [list [expr {$edge + ($x2 > $edge ? $left : -$left)}] $y2]
}
# Repeaters take the prefix's name and a number counted on from its last call; the list of new repeaters is returned
proc repeat_detours {tree_nets {prefix clk_detour_}} {
    set detour_master [$::db findMaster $::detour_buffer]
    if {![info exists ::detour_counts($prefix)]} { set ::detour_counts($prefix) 0 }
    set repeaters {}
    foreach net $tree_nets {
        lassign [[driver_of $net] getLocation] x1 y1
        set groups {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x2 y2
            if {![blocked $x1 $y1 $x2 $y2]} continue
            dict lappend groups [list [detour_edge $x1 $y1 $x2 $y2] [expr {$y2 > $y1}]] $iterm
        }
        dict for {key pins} $groups {
            set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
            set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
            set x2 [mean $xs]
            set y2 [mean $ys]
            set name $prefix[incr ::detour_counts($prefix)]
            set repeater [odb::dbInst_create $::block $detour_master $name]
            lappend repeaters $repeater
            place_in_rows $repeater {*}[detour_middle $x1 $y1 $x2 $y2 [lindex $key 0]]
            foreach pin $pins { $pin disconnect }
            set output [drive $repeater $net ${name}_net]
            foreach pin $pins { $pin connect $output }
            puts [format "Detour: %s repeats %d loads of %s, %.0f um apart, at %.0f %.0f" [$repeater getName] [llength $pins] \
                [$net getName] [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / $::dbu}] {*}[lmap value [$repeater getLocation] {expr {$value / $::dbu}}]]
        }
    }
    puts "Detour: [llength $repeaters] repeaters named $prefix"
    return $repeaters
}
