# Clock tree of bbrx

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_order.tcl]
open_stage place_detail

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $trunk_buffer]
set buffer_count 0

# Place a cell at a point, snapped into the rows
proc place_in_rows {inst x y} {
    set core [$::block getCoreArea]
    set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
    set x [expr {int(min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {int([$core yMin] + (min(max($y, [$core yMin]), [$core yMax] - $row_height) - [$core yMin]) / $row_height * $row_height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Place a trunk buffer at a point and return it
proc trunk_buffer {x y name} {
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    place_in_rows $inst $x $y
    incr ::buffer_count
    return $inst
}

# A derivative may leave the whole tree to the tree builder, or build it by regions
if {$tree_style eq "builder"} {
    source [file join [file dirname [info script]] cts_builder.tcl]
    save_stage cts
    exit
}
if {$tree_style eq "regions"} {
    source [file join [file dirname [info script]] cts_regions.tcl]
    save_stage cts
    exit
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

# Take the memories' clock pins off the port; each gets a buffer of its own once the tree is built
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
set trunk_end $inst
puts "Trunk: [llength $points] buffers from the pin to the centre"

# Split the registers' box in halves at the median register, alternately across y and x, down to the sub-taps
# Halves of equal area held from 3 to 311 registers, because the memories and the gated groups leave some of them
# nearly empty, so the trees under the sub-taps ranged from one to three levels. Halves of equal count even them out.
# Each level's buffers sit at the median of their half's registers, which keeps them off the memories. The first
# split is across y, so that the branches north and south leave the trunk's end in the channel between the memory
# columns: split across x first, the branches crossed the memory band at x = 650 um, where the memories block
# Metal4, and the router took them 500 um round the memories, which left 0.3 ns of slew at the slow corner.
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
proc median_point {box} {
    lassign $box x0 y0 x1 y1
    set xs {}
    set ys {}
    foreach point $::points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} { return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}
proc htree {box net level name} {
    if {$level == 0} { return [list [list $box $net]] }
    lassign $box x0 y0 x1 y1
    set inside {}
    foreach point $::points {
        lassign $point x y
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend inside $point }
    }
    if {($::sub_tap_levels - $level) % 2 == 1} {
        set middle [median $inside 0 $x0 $x1]
        set halves [list [list $x0 $y0 $middle $y1] [list [expr {$middle + 1}] $y0 $x1 $y1]]
    } else {
        set middle [median $inside 1 $y0 $y1]
        set halves [list [list $x0 $y0 $x1 $middle] [list $x0 [expr {$middle + 1}] $x1 $y1]]
    }
    set taps {}
    foreach half $halves side {0 1} {
        set inst [trunk_buffer {*}[median_point $half] ${name}_$side]
        set branch [drive $inst $net ${name}_${side}_net]
        lappend taps {*}[htree $half $branch [expr {$level - 1}] ${name}_$side]
    }
    return $taps
}
set sub_tap_levels [expr {int(round(log($sub_taps) / log(2)))}]
set taps [htree $box $net $sub_tap_levels clk_core_tap]
puts "H-tree: [llength $taps] sub-taps, $buffer_count trunk and tree buffers"

# Move the first H-tree buffers, then the trunk's end, to the midpoint of the two buffers that each drives
# At the median register of its half, the north buffer sat 760 um from one branch and 400 um from the other, and
# the far branch saw 0.176 ns of slew at the slow corner. A midpoint on a memory keeps the median.
proc inside_memory {x y} {
    blocked $x $y $x $y
    foreach box $::memory_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
foreach inst [list [$block findInst clk_core_tap_0] [$block findInst clk_core_tap_1] $trunk_end] {
    set xs {}
    set ys {}
    foreach iterm [[output_net $inst] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[mean $xs]}]
    set y [expr {[mean $ys]}]
    if {[llength $xs] != 2 || [inside_memory $x $y]} {
        puts "H-tree: [$inst getName] stays at its median"
        continue
    }
    place_in_rows $inst $x $y
    puts [format "H-tree: %s moved to %.0f %.0f, between its branches" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Give the trunk's and the first H-tree level's buffers an early twin each, for the gates' and memories' own buffers
set twins 0
foreach inst [$block getInsts] {
    if {![is_branching [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set twin [odb::dbInst_create $block $trunk_master [$inst getName]_early]
    place_in_rows $twin [expr {$x + [$trunk_master getWidth]}] $y
    drive $twin [[$inst findITerm A] getNet] [$inst getName]_early_net
    incr twins
}
puts "H-tree: $twins early twins for the gates and memories"

# Chain buffers from a net, beside its driver, and return the chain's nets
set chain_master [$db findMaster $chain_buffer]
proc chain {net stages name {cell ""}} {
    set master [expr {$cell eq "" ? $::chain_master : [$::db findMaster $cell]}]
    lassign [[driver_of $net] getLocation] x y
    set nets {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set inst [odb::dbInst_create $::block $master ${name}_$stage]
        $inst setLocation [expr {$x + ($stage + 1) * [$master getWidth]}] $y
        $inst setPlacementStatus PLACED
        set net [drive $inst $net ${name}_${stage}_net]
        lappend nets $net
    }
    return $nets
}

# Give each sub-tap a chain for its registers and one for its gates
# The largest gated groups need about 1.5 ns from their gate to their registers, so even with the gate near the trunk
# they arrive some 0.7 ns after registers that hang straight on a sub-tap. The register chain holds those registers
# back to meet them. The gate chain offers the region's gates a place to hang at the time that each needs, without
# loading the registers' own tree.
set regions {}
foreach tap $taps {
    lassign $tap tap_box tap_net
    set name [[driver_of $tap_net] getName]
    set register_chain [chain $tap_net $register_stages ${name}_delay]
    set gate_chain [chain $tap_net $gate_stages ${name}_gates $gate_chain_buffer]
    lappend regions [list $tap_box [lindex $register_chain end] [lindex $gate_chain end]]
}

# Move each register clock pin onto the register chain of its region, and each gate onto the gate chain
foreach iterm $registers {
    set inst [$iterm getInst]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach region $regions {
        lassign $region region_box register_end gate_end
        lassign $region_box a0 b0 a1 b1
        if {$x >= $a0 && $x <= $a1 && $y >= $b0 && $y <= $b1} {
            $iterm disconnect
            $iterm connect [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) ? $gate_end : $register_end}]
            break
        }
    }
}

# Keep the designed part of the tree as it is
foreach inst [$block getInsts] {
    if {[string match clk_core_t* [$inst getName]]} { set_dont_touch [$inst getName] }
}

# Build the tree under each register chain, each clock gate and the fabric clock
set clock_nets [lmap region $regions {[lindex $region 1] getName}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend clock_nets [[[$block findBTerm hclk] getNet] getName]
set_routing_layers -signal $signal_layers -clock $trunk_layers
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -sink_clustering_enable \
    -sink_clustering_size $leaf_cluster -sink_clustering_max_diameter $leaf_diameter -distance_between_buffers $tree_buffer_distance -max_skew $tree_max_skew -balance_levels

# Split the nets that drive more than the fanout limit, in strips across their longer side
# With leaves of sg13g2_buf_4 the tree builder hung up to 18 leaves straight on a region's register chain.
set split 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] && ![string match clk_core_tap_*_delay_* $name] && ![is_gate $inst]} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list {*}[[$iterm getInst] getLocation] $iterm] }
    }
    if {[llength $loads] <= $max_fanout} continue
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$wide ? 0 : 1}] $loads]
    set parts [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    for {set part 0} {$part < $parts} {incr part} {
        set group [lrange $loads [expr {$part * [llength $loads] / $parts}] [expr {($part + 1) * [llength $loads] / $parts - 1}]]
        set buffer [odb::dbInst_create $block $chain_master clkbuf_split_[incr split]]
        place_in_rows $buffer [expr {int([mean [lmap load $group {lindex $load 0}]])}] [expr {int([mean [lmap load $group {lindex $load 1}]])}]
        set output [drive $buffer $net clkbuf_split_${split}_net]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $output
        }
    }
}
puts "Fanout: $split buffers split nets over $max_fanout loads"

# Repeat the tree builder's wires that must go round a memory
set tree_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] || [is_gate $inst] || [string match clk_core_tap_*_delay_* $name]} {
        set net [output_net $inst]
        if {$net ne "NULL"} { lappend tree_nets $net }
    }
}
repeat_detours $tree_nets

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Size the ungated regions' tree cells down to the smallest that keeps the slew at their loads under the aim
# The tree builder drove five registers and 25 fF on average from each sg13g2_buf_8 leaf under the register chains,
# which left 44 ps of slew. Those trees are clocked every cycle, and in release 1.1 took 11.7 mW of the 26.3 mW
# clock network for 14% of the registers.
estimate_parasitics -placement
proc load_slew {inst} {
    set worst 0.0
    foreach load [get_pins -of_objects [get_nets [[output_net $inst] getName]] -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
    }
    return $worst
}
set resized 0
foreach region $regions {
    set queue [list [lindex $region 1]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} continue
            lappend queue [output_net $inst]
            set was [[$inst getMaster] getName]
            foreach size $ungated_buffers {
                if {$size eq $was} break
                replace_cell [get_cells [$inst getName]] $size
                if {[load_slew $inst] <= $ungated_slew_aim} { incr resized; break }
                replace_cell [get_cells [$inst getName]] $was
            }
        }
    }
}
puts "Ungated trees: $resized cells sized down"

# Even out the regions by their register chains
estimate_parasitics -placement
set evened [even_regions [lmap region $regions {lindex $region 1}]]

# Hang each memory and each clock gate through a buffer of its own, at the time that each needs
# A memory's clock pins go macro_lead ahead of the earliest of its read registers, so the one-cycle read gains the
# lead. The lead is set above the plan's 0.35 ns because it shrinks at the fast corner and on routed wires. The tree
# behind a gate takes from 0.1 to 1.5 ns, so a gate goes where its registers arrive with the ungated ones. Each
# buffer goes on a designed net (trunk, H-tree or a gate chain) at the time that its load needs, with the buffer
# and its wire estimated. The largest gated trees go first, since they have the fewest choices.
estimate_parasitics -placement
set target [ungated_arrival $evened]
set candidates [hang_candidates]
puts [format "Pass 1: %d regions, ungated registers arrive at %.3f ns on average" [llength $evened] $target]
set buffers 0
foreach iterm $memories {
    dict lappend memory_pins [$iterm getInst] $iterm
}
dict for {macro pins} $memory_pins {
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set chosen [hang $pins $x $y [memory_wanted $macro] clk_core_tmem_[incr buffers] 0]
    puts "Pass 1: memory [$macro getName] onto $chosen"
}
set order {}
foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set sinks [sinks_below [output_net $inst]]
    if {[llength $sinks] == 0} continue
    lappend order [list $inst [expr {[mean [lmap sink $sinks {arrival $sink}]] - [arrival [$inst findITerm CLK]]}]]
}
foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry gate behind
    lassign [$gate getLocation] x y
    set chosen [hang [list [$gate findITerm CLK]] $x $y [expr {$target - $behind}] clk_core_tgate_[incr buffers] 1]
    puts [format "Pass 1: gate %s, %.3f ns behind it, onto %s" [$gate getName] $behind $chosen]
}

# Route the designed nets and the wires of the gates' and memories' own buffers at double width and spacing
# Single-width wires of 0.5 to 1.5 mm left up to 0.3 ns of slew at the slow corner.
create_ndr -name clock_double -width [list Metal2:Metal5 $clock_wire_width] -spacing [list Metal2:Metal5 $clock_wire_spacing]
set wide_nets [designed_nets]
foreach inst [$block getInsts] {
    if {[regexp {^clk_core_t(gate|mem)_} [$inst getName]]} { lappend wide_nets [output_net $inst] }
}
foreach net $wide_nets { assign_ndr -ndr clock_double -net [$net getName] }
puts "Wide clock wires: [llength $wide_nets] nets"

# Correct the buffers that are still off
for {set pass 2} {$pass <= $gate_passes} {incr pass} {
    estimate_parasitics -placement
    set target [ungated_arrival $evened]
    puts [format "Pass %d: ungated registers arrive at %.3f ns on average" $pass $target]
    correct_buffers $target $pass
}

# Drop the twins that no buffer hangs on
set dropped 0
foreach inst [$block getInsts] {
    if {![string match clk_core_*_early [$inst getName]]} continue
    set net [output_net $inst]
    if {[llength [$net getITerms]] > 1} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
}
puts "H-tree: $dropped early twins without loads dropped"

# Drop the gate chains' last stages that no buffer hangs on
set gate_chains {}
foreach inst [$block getInsts] {
    if {[regexp {^(clk_core_tap_.*_gates)_0$} [$inst getName] -> chain_name]} { lappend gate_chains $chain_name }
}
set dropped 0
foreach chain_name $gate_chains {
    for {set stage [expr {$gate_stages - 1}]} {$stage >= 0} {incr stage -1} {
        set inst [$block findInst ${chain_name}_$stage]
        set net [output_net $inst]
        if {[llength [$net getITerms]] > 1} break
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "Gate chains: $dropped stages without loads dropped"

# Stitch the core clock's chains again along the tree
estimate_parasitics -placement
order_scan_chains

# Repair hold and setup with the built tree
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $placed_setup_margin
detailed_placement
check_placement

# Report latency and skew of both clocks
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -clock clk_core > $reports/cts_latency.rpt
report_checks -path_delay min_max -group_path_count 5 -digits 3 > $reports/cts_paths.rpt

save_stage cts
