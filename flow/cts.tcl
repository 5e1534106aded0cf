# Clock tree of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage place_detail

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $trunk_buffer]
set buffer_count 0

# Place a trunk buffer at a point, snapped into the rows, and return it
proc trunk_buffer {x y name} {
    set core [$::block getCoreArea]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::trunk_master getWidth])}]
    set y [expr {[$core yMin] + (min(max($y, [$core yMin]), [$core yMax] - $row_height) - [$core yMin]) / $row_height * $row_height}]
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::buffer_count
    return $inst
}

# Join a buffer's input to a net and return its output net
proc drive {inst net name} {
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $::block $name]
    [$inst findITerm X] connect $output
    $output setSigType CLOCK
    return $output
}

# Clock pins on the core clock's port: registers, clock gates and memories
set root [[$block findBTerm clk_core] getNet]
set registers {}
set memories {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend memories $iterm
    } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        error "clk_core is already buffered at [$inst getName]"
    } else {
        lappend registers $iterm
    }
}
puts "Clock clk_core: [llength $registers] register and gate pins, [llength $memories] memory pins"

# Hang the memories' clock pins off the tree for now; they join it above their read registers afterwards
foreach iterm $memories { $iterm disconnect }

# Find the centre of the registers' bounding box
set xs {}
set ys {}
foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
lassign $box x0 y0 x1 y1
set centre_x [expr {($x0 + $x1) / 2}]
set centre_y [expr {($y0 + $y1) / 2}]
puts [format "Registers span %.0f x %.0f um around %.0f %.0f" [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] \
    [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]

# Run the trunk from the pin south, then west, to the centre, with a buffer every trunk_spacing
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [$pin yMin]
set step [expr {int($trunk_spacing * $dbu)}]
set points [list [list $x $y]]
while {$y - $step > $centre_y} { set y [expr {$y - $step}]; lappend points [list $x $y] }
set points [lreplace $points end end [list $x [expr {max($centre_y, $y)}]]]
if {abs($x - $centre_x) > $step / 2} {
    while {abs($x - $centre_x) > $step} { set x [expr {$x + ($centre_x > $x ? $step : -$step)}]; lappend points [list $x $centre_y] }
}
lappend points [list $centre_x $centre_y]
set net $root
set index 0
foreach point $points {
    set inst [trunk_buffer {*}$point clk_core_trunk_$index]
    set net [drive $inst $net clk_core_trunk_net_$index]
    incr index
}
puts "Trunk: [llength $points] buffers from the pin to the centre"

# Split the registers' box in halves at the median register, alternately across x and y, down to the sub-taps
# Halves of equal area held from 3 to 311 registers, because the macros and the gated groups leave some of them
# nearly empty, so the trees under the sub-taps ranged from one to three levels. Halves of equal count even them out.
# Each level's buffers sit at the centres of their halves and drive the two halves below.
set points {}
foreach iterm $registers {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} continue
    set bbox [[$iterm getInst] getBBox]
    lappend points [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}
proc median {points axis low high} {
    set values {}
    foreach point $points {
        set value [lindex $point $axis]
        if {$value >= $low && $value <= $high} { lappend values $value }
    }
    if {[llength $values] == 0} { return [expr {($low + $high) / 2}] }
    return [lindex [lsort -integer $values] [expr {[llength $values] / 2}]]
}
proc htree {box net level name} {
    if {$level == 0} { return [list [list $box $net]] }
    lassign $box x0 y0 x1 y1
    set inside {}
    foreach point $::points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend inside $point }
    }
    if {($::sub_tap_levels - $level) % 2 == 0} {
        set middle [median $inside 0 $x0 $x1]
        set halves [list [list $x0 $y0 $middle $y1] [list [expr {$middle + 1}] $y0 $x1 $y1]]
    } else {
        set middle [median $inside 1 $y0 $y1]
        set halves [list [list $x0 $y0 $x1 $middle] [list $x0 [expr {$middle + 1}] $x1 $y1]]
    }
    set taps {}
    foreach half $halves side {0 1} {
        lassign $half a0 b0 a1 b1
        set inst [trunk_buffer [expr {($a0 + $a1) / 2}] [expr {($b0 + $b1) / 2}] ${name}_$side]
        set branch [drive $inst $net ${name}_${side}_net]
        lappend taps {*}[htree $half $branch [expr {$level - 1}] ${name}_$side]
    }
    return $taps
}
set sub_tap_levels [expr {int(round(log($sub_taps) / log(2)))}]
set taps [htree $box $net $sub_tap_levels clk_core_tap]
puts "H-tree: [llength $taps] sub-taps, $buffer_count trunk and tree buffers"

# Delay each sub-tap by a short chain of buffers
# The largest gated groups need about 1.6 ns from their gate to their registers, so even with their gate on the trunk
# they arrive some 0.6 ns after the registers under the sub-taps. The chains hold the ungated registers back to meet
# them, and their nets give the smaller gates places to hang at the time that each needs.
set delay_master [$db findMaster $tap_delay_buffer]
set delayed {}
foreach tap $taps {
    lassign $tap tap_box tap_net
    set driver [[lindex [lmap iterm [$tap_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    lassign [$driver getLocation] x y
    for {set stage 0} {$stage < $tap_delay_stages} {incr stage} {
        set name [$driver getName]_delay_$stage
        set inst [odb::dbInst_create $block $delay_master $name]
        $inst setLocation [expr {$x + ($stage + 1) * [$delay_master getWidth]}] $y
        $inst setPlacementStatus PLACED
        set tap_net [drive $inst $tap_net ${name}_net]
    }
    lappend delayed [list $tap_box $tap_net]
}
set taps $delayed

# Move each register and gate clock pin onto the sub-tap of its part of the box
foreach iterm $registers {
    set inst [$iterm getInst]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach tap $taps {
        lassign [lindex $tap 0] a0 b0 a1 b1
        if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} {
            $iterm disconnect
            $iterm connect [lindex $tap 1]
            break
        }
    }
}

# Keep the designed part of the tree as it is
foreach inst [$block getInsts] {
    if {[string match clk_core_t* [$inst getName]]} { set_dont_touch [$inst getName] }
}

# Build the tree under each sub-tap, each clock gate and the fabric clock
set clock_nets [lmap tap $taps {[lindex $tap 1] getName}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend clock_nets [[[$block findBTerm hclk] getNet] getName]
set_routing_layers -signal $signal_layers -clock $trunk_layers
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster -max_skew $tree_max_skew -balance_levels

# Output net of a cell, and whether it is a buffer of the tree
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}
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

# Register clock pins below a net, through buffers and gates
proc sinks_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [is_gate $inst]} {
                lappend queue [output_net $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Nets of the ungated tree from a net down, with the gates and registers that hang on them
proc tree_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} { lappend queue [output_net [$iterm getInst]] }
        }
    }
    return $nets
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hang each clock gate where its registers arrive with the ungated ones
# The tree builder puts the gates at the leaves beside the plain registers, but the tree behind a gate takes from
# 0.1 to 1.6 ns, so its registers came up to 0.9 ns late or early. Each gate's clock pin is moved to the net of the
# ungated tree whose arrival, plus an estimate of the new wire, comes nearest to the mean arrival of the ungated
# registers less the gate's own insertion delay. The largest trees go first, since they have the fewest choices,
# and each net keeps to the fanout limit. A second pass corrects for the load that the first one moved.
set gates {}
foreach inst [$block getInsts] {
    if {[is_gate $inst]} { lappend gates $inst }
}
set max_fanout 8
set short_stub 200.0
set long_stub 1500.0
set gate_buffers 0
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}
# Registers below a net through buffers alone
proc plain_below {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [output_net $inst]
            } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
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

# Even out the sub-taps by a stage of their delay chains, taken off or added at the end of the chain
proc even_taps {} {
    set means {}
    foreach end $::tap_ends {
        lappend means [mean [lmap sink [plain_below $end] {arrival $sink}]]
    }
    set middle [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
    set ends {}
    foreach end $::tap_ends tap_mean $means {
        set stages [expr {int(round(($tap_mean - $middle) / $::tap_stage_delay))}]
        while {$stages > 0} {
            set driver [driver_of $end]
            if {![string match *_delay_* [$driver getName]]} break
            set input [[$driver findITerm A] getNet]
            move_loads $end $input
            $driver setDoNotTouch 0
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $end
            set end $input
            incr stages -1
        }
        while {$stages < 0} {
            set driver [driver_of $end]
            set inst [odb::dbInst_create $::block $::delay_master [$driver getName]_more]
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
        lappend ends $end
        puts [format "Sub-tap %s: registers at %.3f ns, median %.3f ns" [$end getName] $tap_mean $middle]
    }
    set ::tap_ends $ends
}
set tap_ends [lmap tap $taps {lindex $tap 1}]

for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    if {$pass == 2} {
        even_taps
        estimate_parasitics -placement
    }
    set plain {}
    set candidates {}
    foreach net [tree_nets $root] {
        set loads {}
        set points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [[$inst getMaster] isBlock]} {
                lappend loads [arrival $iterm]
            } elseif {![is_gate $inst]} {
                lappend plain [arrival $iterm]
                lappend loads [arrival $iterm]
            }
            lappend points [$inst getLocation]
        }
        if {[llength $loads] == 0} continue
        dict set candidates [$net getName] [list $net [mean $loads] $points [llength $points]]
    }
    set target [mean $plain]
    puts [format "Pass %d: %d ungated registers arrive at %.3f ns on average" $pass [llength $plain] $target]

    # Time behind each gate, and how far its registers now miss the target
    set order {}
    foreach gate $gates {
        set clock [$gate findITerm CLK]
        if {[$clock getNet] eq "NULL"} continue
        set sinks [sinks_below [output_net $gate]]
        if {[llength $sinks] == 0} continue
        set arrived [mean [lmap sink $sinks {arrival $sink}]]
        lappend order [list $gate [expr {$arrived - [arrival $clock]}] [expr {$arrived - $target}]]
    }

    foreach entry [lsort -real -decreasing -index 1 $order] {
        lassign $entry gate behind late
        set clock [$gate findITerm CLK]
        set feeder [driver_of [$clock getNet]]
        set fed [string match clk_core_tgate* [$feeder getName]]
        # The first pass gives each gate a buffer of its own on the chosen net, at the net's nearest point, so that
        # the wire to the gate loads that buffer and not the tree. The second moves a buffer that is still off by
        # what it missed, to a net close by.
        if {$pass == 1} {
            set wanted [expr {$target - $behind}]
            lassign [$gate getLocation] from_x from_y
            set reach $long_stub
        } elseif {$fed && abs($late) > $gate_tolerance} {
            # Later passes move a buffer that is still off by what it missed, to a net close by
            set input [$feeder findITerm A]
            set wanted [expr {[arrival $input] - $late}]
            lassign [$feeder getLocation] from_x from_y
            set reach $short_stub
        } else {
            continue
        }
        set best ""
        set best_error 1e30
        dict for {name candidate} $candidates {
            lassign $candidate net at points fanout
            if {$fanout >= $max_fanout} continue
            set distance 1e30
            foreach point $points {
                lassign $point x y
                set here [expr {abs($x - $from_x) + abs($y - $from_y)}]
                if {$here < $distance} { set distance $here; set nearest $point }
            }
            set microns [expr {double($distance) / $dbu}]
            if {$microns > $reach} continue
            set millimetres [expr {$microns / 1000.0}]
            set wire [expr {$pass == 1 ? $gate_buffer_delay + 0.15 * $millimetres + 0.1 * $millimetres * $millimetres : 0.0}]
            set error [expr {abs($at + $wire - $wanted)}]
            if {$error < $best_error} { set best_error $error; set best $name; set best_point $nearest }
        }
        if {$best eq ""} continue
        lassign [dict get $candidates $best] net at points fanout
        dict set candidates $best [list $net $at $points [expr {$fanout + 1}]]
        if {$pass == 1} {
            set buffer [odb::dbInst_create $block [$db findMaster $gate_buffer] clk_core_tgate_[incr gate_buffers]]
            $buffer setLocation {*}$best_point
            $buffer setPlacementStatus PLACED
            $clock disconnect
            $clock connect [drive $buffer $net clk_core_tgate_${gate_buffers}_net]
        } else {
            set input [$feeder findITerm A]
            $input disconnect
            $input connect $net
        }
        puts [format "Pass %d: gate %s, %.3f ns behind it, %.3f ns late, onto %s at %.3f ns" $pass [$gate getName] $behind $late $best $at]
    }
}

# Hang each memory's clock pins one buffer level above its read registers
# A memory's read registers are its wrapper's read data flops, found by name; the net that feeds
# the leaf buffer (or clock gate) of the first of them is the level above. That clocks the memory about one buffer delay early.
foreach iterm $memories {
    set macro [$iterm getInst]
    set wrapper [regsub {\.u_macro$} [$macro getName] {}]
    set leaf ""
    foreach inst [$block getInsts] {
        if {[string first "$wrapper.$read_register" [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            set leaf [$inst findITerm CLK]
            break
        }
    }
    if {$leaf eq ""} { error "no read register found for [$macro getName]" }
    set driver ""
    foreach pin [[$leaf getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { error "the read registers of [$macro getName] have no clock driver" }
    set above [$driver findITerm A]
    if {$above eq "NULL"} { set above [$driver findITerm CLK] }
    $iterm connect [$above getNet]
    puts "Memory [$macro getName]/[[$iterm getMTerm] getName] on [[$above getNet] getName], above [$driver getName]"
}

# Repair hold and setup with the built tree
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement

# Report latency and skew of both clocks, and each memory against its read registers
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -clock clk_core > $reports/cts_latency.rpt
report_checks -path_delay min_max -group_path_count 5 -digits 3 > $reports/cts_paths.rpt

save_stage cts
