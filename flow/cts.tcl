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

# Split the registers' box in halves, alternately across x and y, down to the sub-taps
# Each level's buffers sit at the centres of their halves and drive the two halves below.
proc htree {box net level name} {
    if {$level == 0} { return [list [list $box $net]] }
    lassign $box x0 y0 x1 y1
    if {($::sub_tap_levels - $level) % 2 == 0} {
        set halves [list [list $x0 $y0 [expr {($x0 + $x1) / 2}] $y1] [list [expr {($x0 + $x1) / 2}] $y0 $x1 $y1]]
    } else {
        set halves [list [list $x0 $y0 $x1 [expr {($y0 + $y1) / 2}]] [list $x0 [expr {($y0 + $y1) / 2}] $x1 $y1]]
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

# Driver of a net, and the net that feeds that driver
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc feeding {inst} {
    foreach pin {A CLK} {
        if {[$inst findITerm $pin] ne "NULL"} { return [[$inst findITerm $pin] getNet] }
    }
    return "NULL"
}

# Buffer levels from a net down to its first register or gate
proc depth {net} {
    set levels 0
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                set next [[lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
                break
            }
        }
        if {$next eq ""} { return $levels }
        set net $next
        incr levels
    }
}

# Lift each clock gate up the tree by the depth of its own tree and one level for the gate itself
# The tree builder puts the gates at the leaves beside the plain registers, so the registers behind a gate would
# arrive that much later than their neighbours; each level up takes one buffer delay off them.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} continue
    set levels [expr {[depth [[$inst findITerm GCLK] getNet]] + 1}]
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] || [string match clk_core_trunk* [$driver getName]]} break
        set net [feeding $driver]
    }
    $clock disconnect
    $clock connect $net
    puts "Gate [$inst getName] lifted $level of $levels levels onto [$net getName]"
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

# Time with the built tree, then repair hold and setup
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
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
