# Clock tree of a derivative by regions, sourced by cts.tcl

set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
set leaf_master [$db findMaster $leaf_cell]

# Place a new tree buffer of a master and return it
proc tree_cell {master x y name} {
    set inst [odb::dbInst_create $::block $master $name]
    place_in_rows $inst $x $y
    return $inst
}

# Drive a new clock net from a cell's output
proc output_to {inst name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Middle of a pin's cell, and the median of a list of numbers
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc median_of {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# Rows of memories: a wire between points on either side of a row goes round the row's end
set zone_edges {}
set memory_rects {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend zone_edges [$box yMin] [$box yMax]
        lappend memory_rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set zone_edges [lsort -integer -unique $zone_edges]
proc zone_of {y} {
    set zone 0
    foreach edge $::zone_edges { if {$y > $edge} { incr zone } }
    return $zone
}

# Split a list of {x y item} by the rows of memories between its points, then halve each share across its longer
# side until each part holds at most limit items and, where a span is given, spans at most that many microns across
# and up, unless it holds fewer than group_split_minimum; the leaf's own loads are not split by rows, since their
# drivers share the leaf's input net
# Clusters and stages that took points on both sides of a memory row were routed round its end, up to 0.36 ns of
# slew at the slow corner on the first layout with this tree.
proc compact_parts {points limit {span 0} {zoned 1}} {
    set by_zone [dict create]
    foreach point $points { dict lappend by_zone [expr {$zoned ? [zone_of [lindex $point 1]] : 0}] $point }
    if {[dict size $by_zone] > 1} {
        set parts {}
        dict for {zone members} $by_zone { lappend parts {*}[compact_parts $members $limit $span] }
        return $parts
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [expr {$span > 0 && $width + $height > $span * $::dbu && [llength $points] >= $::group_split_minimum}]
    if {([llength $points] <= $limit && !$spread) || [llength $points] < 2} { return [list $points] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [compact_parts [lrange $sorted 0 [expr {$half - 1}]] $limit $span $zoned] \
        [compact_parts [lrange $sorted $half end] $limit $span $zoned]
}

# Split the core into regions, halving it by turns, north and south first
set core [$block getCoreArea]
set regions [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach axis $region_splits {
    set next {}
    foreach box $regions {
        lassign $box x0 y0 x1 y1
        if {$axis eq "y"} {
            set middle [expr {($y0 + $y1) / 2}]
            lappend next [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]
        } else {
            set middle [expr {($x0 + $x1) / 2}]
            lappend next [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]
        }
    }
    set regions $next
}
proc region_of {x y} {
    set index 0
    foreach box $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $index }
        incr index
    }
    return 0
}

# Take the memories' clock pins off the port, and sort the rest into registers and clock gates
set root [[$block findBTerm clk_core] getNet]
set memories {}
set registers {}
set gates {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend memories $iterm
    } elseif {[is_gate $inst]} {
        lappend gates $inst
    } else {
        lappend registers $iterm
    }
}
foreach iterm $memories { $iterm disconnect }
puts "Clock clk_core: [llength $registers] registers, [llength $gates] gates, [llength $memories] memory pins in [llength $regions] regions"

# Split each gate's registers by region and size, with a copy of the gate for each part
# A part holds at most group_limit registers within group_span, so that the gate, its buffer and two levels reach
# them. Each copy takes the gate's enable and scan enable.
set groups {}
set copies 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set by_region [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { dict lappend by_region [region_of {*}[pin_point $iterm]] [list {*}[pin_point $iterm] $iterm] }
    }
    set first 1
    dict for {region points} $by_region {
        foreach part [compact_parts $points $group_limit $group_span] {
            if {$first} {
                set inst $gate
                set first 0
            } else {
                set inst [odb::dbInst_create $block $gate_master [$gate getName]_part[incr copies]]
                foreach pin {GATE SCE} { [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet] }
                set net [odb::dbNet_create $block [$gated getName]_part$copies]
                $net setSigType CLOCK
                [$inst findITerm GCLK] connect $net
                foreach point $part {
                    [lindex $point 2] disconnect
                    [lindex $point 2] connect $net
                }
            }
            place_in_rows $inst [median_of [lmap p $part {lindex $p 0}]] [median_of [lmap p $part {lindex $p 1}]]
            lappend groups [list [$inst findITerm CLK] $region gate]
        }
    }
}
puts "Gates: [llength $gates] split into [llength $groups] parts with $copies copies"

# Give each part of each region's ungated registers a head buffer
set by_region [dict create]
foreach iterm $registers { dict lappend by_region [region_of {*}[pin_point $iterm]] [list {*}[pin_point $iterm] $iterm] }
set heads 0
dict for {region points} $by_region {
    foreach part [compact_parts $points $group_limit $group_span] {
        set head [tree_cell $trunk_master [median_of [lmap p $part {lindex $p 0}]] [median_of [lmap p $part {lindex $p 1}]] clk_core_head_$heads]
        set net [output_to $head clk_core_head_${heads}_net]
        foreach point $part {
            [lindex $point 2] disconnect
            [lindex $point 2] connect $net
        }
        lappend groups [list [$head findITerm A] $region head]
        incr heads
    }
}
puts "Ungated registers: $heads parts"

# Build a tree under each part: clusters of leaf_loads registers behind a leaf buffer at their middle, and those
# buffers grouped by eight up to the part's root
# The gate comes in one size, which drives an sg13g2_buf_8 beside it and nothing farther: with an sg13g2_buf_16 its
# output slew came within 0.02 ns of the limit at 20 um of wire (design review R5).
proc cluster_tree {net name} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend points [list {*}[pin_point $iterm] $iterm] }
    }
    set level 0
    set limit $::leaf_loads
    while {[llength $points] > 1} {
        set next {}
        set index 0
        foreach part [compact_parts $points $limit] {
            set x [expr {int([mean [lmap p $part {lindex $p 0}]])}]
            set y [expr {int([mean [lmap p $part {lindex $p 1}]])}]
            set buffer [tree_cell [expr {$level == 0 ? $::leaf_master : $::trunk_master}] $x $y ${name}_l${level}_$index]
            set out [output_to $buffer ${name}_l${level}_${index}_net]
            foreach point $part {
                [lindex $point 2] disconnect
                [lindex $point 2] connect $out
            }
            lappend next [list $x $y [$buffer findITerm A]]
            incr ::group_buffers
            incr index
        }
        set points $next
        set limit $::max_fanout
        incr level
    }
    foreach point $points { [lindex $point 2] connect $net }
}
set group_buffers 0
set index 0
foreach group $groups {
    lassign $group input region kind
    set net [output_net [$input getInst]]
    if {$kind eq "gate"} {
        lassign [[$input getInst] getLocation] x y
        set buffer [tree_cell $leaf_master [expr {$x + [$gate_master getWidth]}] $y clk_core_g${index}_root]
        set below [output_to $buffer clk_core_g${index}_root_net]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $below }
        }
        [$buffer findITerm A] connect $net
        incr group_buffers
        set net $below
    }
    cluster_tree $net clk_core_g$index
    incr index
}
puts "Part trees: $group_buffers buffers"
detailed_placement

# Run the trunk from a buffer at the pin, south, then west, to the core's centre, a buffer every trunk_spacing
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [$pin yMin]
set total [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
set count [expr {int(ceil(double($total) / ($trunk_spacing * $dbu)))}]
set net $root
for {set stage 0} {$stage <= $count} {incr stage} {
    set along [expr {double($total) * $stage / $count}]
    set down [expr {abs($y - $centre_y)}]
    if {$along <= $down} {
        set point [list $x [expr {int($y - $along)}]]
    } else {
        set point [list [expr {int($x - ($along - $down))}] $centre_y]
    }
    set net [drive [tree_cell $trunk_master {*}$point clk_core_trunk_$stage] $net clk_core_trunk_${stage}_net]
}

# Halve the core down to the regions, a buffer at the centre of each half
# Where a half's centre lies more than branch_split from its parent's, each half gets a driver of its own beside the
# parent, driven from the parent's input: one driver for two 787 um branches left 0.17 ns of slew at the second
# level (design review R2). A level in unbuffered_levels has no buffers: its halves take the parent's net and a
# twin's, and the next level's buffers hang straight on them, one stage fewer for two short branches.
set boxes [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] $net]]
set level 0
foreach axis $region_splits {
    incr level
    set next {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1 parent
        if {$axis eq "y"} {
            set middle [expr {($y0 + $y1) / 2}]
            set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
        } else {
            set middle [expr {($x0 + $x1) / 2}]
            set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
        }
        set side 0
        foreach half $halves {
            lassign $half a0 b0 a1 b1
            set name clk_core_h${level}_[llength $next]
            set x [expr {($a0 + $a1) / 2}]
            set y [expr {($b0 + $b1) / 2}]
            set feed $parent
            set unbuffered [expr {$level in $unbuffered_levels}]
            if {$side == 1 && ($unbuffered || abs($x - ($x0 + $x1) / 2) + abs($y - ($y0 + $y1) / 2) > $branch_split * $dbu)} {
                set driver [driver_of $parent]
                set twin [tree_cell $trunk_master {*}[$driver getLocation] [$driver getName]_twin]
                set feed [drive $twin [[$driver findITerm A] getNet] [$driver getName]_twin_net]
            }
            if {$unbuffered} {
                lappend next [list $a0 $b0 $a1 $b1 $feed]
            } else {
                set buffer [tree_cell $trunk_master $x $y $name]
                lappend next [list $a0 $b0 $a1 $b1 [drive $buffer $feed ${name}_net]]
            }
            incr side
        }
    }
    set boxes $next
}
set leaves [lmap box $boxes {lindex $box 4}]
puts "Trunk: [expr {$count + 1}] buffers, H-tree: [llength $leaves] leaves"

# Repeat an H-tree branch whose load stands farther than trunk_spacing from its driver once both are legal, as the
# trunk is repeated, with a buffer midway along an L-shaped path that runs clear of the memories where one does
# A node whose centre falls between two memory rows is moved off them: one such branch of 923 um at two channels
# was routed 1,150 um long and left 0.180 ns of slew at the slow corner.
proc inside_memory {x y} {
    foreach box $::memory_rects {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc repeat_long_branches {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![regexp {^clk_core_h[0-9]+_[0-9]+(_twin)?$} [$inst getName]]} continue
        set net [output_net $inst]
        lassign [$inst getLocation] x1 y1
        set index 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [[$iterm getInst] getLocation] x2 y2
            set half [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / 2}]
            if {2 * $half <= $::trunk_spacing * $::dbu} continue
            set dx [expr {$x2 > $x1 ? 1 : -1}]
            set dy [expr {$y2 > $y1 ? 1 : -1}]
            set points {}
            if {$half <= abs($y2 - $y1)} {
                lappend points [list $x1 [expr {$y1 + $dy * $half}]]
            } else {
                lappend points [list [expr {$x1 + $dx * ($half - abs($y2 - $y1))}] $y2]
            }
            if {$half <= abs($x2 - $x1)} {
                lappend points [list [expr {$x1 + $dx * $half}] $y1]
            } else {
                lappend points [list $x2 [expr {$y1 + $dy * ($half - abs($x2 - $x1))}]]
            }
            set point [lindex $points 0]
            foreach candidate $points {
                if {![inside_memory {*}$candidate]} { set point $candidate; break }
            }
            set repeater [tree_cell $::trunk_master {*}$point [$inst getName]_rep[incr index]]
            $iterm disconnect
            $iterm connect [drive $repeater $net [$repeater getName]_net]
            puts [format "Long branch: %s repeats %s/%s, %.0f um apart, at %.0f %.0f" [$repeater getName] \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {2.0 * $half / $::dbu}] \
                {*}[lmap value [$repeater getLocation] {expr {$value / $::dbu}}]]
            incr count
        }
    }
    puts "Long branch: $count repeaters"
}

# Repeat the trunk's and H-tree's wires that must go round a memory row, once their buffers stand in legal places
# The band-level nodes fall on the memory rows, and a branch from one to a leaf across the row left 0.24 ns of slew
# at the slow corner on the first routed layout with this tree (design review C3).
detailed_placement
repeat_long_branches
set tree_nets {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_core_(trunk_|h[0-9])} [$inst getName]]} { lappend tree_nets [output_net $inst] }
}
repeat_detours $tree_nets

# Hang each part below its region's leaf through as many ladder stages as it needs
# A stage net takes at most stage_loads loads, the stage's buffers each at the middle of their loads. The leaf's
# own loads beyond leaf_stage_loads go to twins beside the leaf, driven from the leaf's input, since the leaf's
# loads spread over the region and five of them left up to 0.18 ns of slew on the first routed layout. The leaf's input
# net holds two leaves, so each takes at most leaf_twins twins, and a crowded leaf takes up to max_fanout loads.
# The loads of the leaf, its twins and the stages that lie across a memory row from their driver are then repeated
# at the row's end, in every pass, so that the passes time the repeaters too: a region whose leaf stood south of a
# memory strip and whose stage buffers stood north of it had its leaf net routed round the strip's end, 1,201 um of
# wire at two channels, and 0.227 ns of slew at the slow corner (design review C18).
proc build_ladders {stages_of} {
    set count 0
    for {set region 0} {$region < [llength $::leaves]} {incr region} {
        set members {}
        foreach group $::groups {
            lassign $group input group_region
            if {$group_region == $region} { lappend members [list [dict get $stages_of $input] $input] }
        }
        if {[llength $members] == 0} continue
        set carried {}
        set region_nets {}
        for {set stage [tcl::mathfunc::max {*}[lmap m $members {lindex $m 0}]]} {$stage >= 0} {incr stage -1} {
            set loads $carried
            foreach member $members {
                if {[lindex $member 0] == $stage} { lappend loads [list {*}[pin_point [lindex $member 1]] [lindex $member 1]] }
            }
            set carried {}
            if {[llength $loads] == 0} continue
            set index 0
            set limit [expr {$stage == 0 ? $::leaf_stage_loads : $::stage_loads}]
            if {$stage == 0} {
                while {$limit < $::max_fanout && ([llength $loads] + $limit - 1) / $limit > $::leaf_twins + 1} { incr limit }
            }
            foreach part [compact_parts $loads $limit 0 [expr {$stage > 0}]] {
                set x [expr {int([mean [lmap p $part {lindex $p 0}]])}]
                set y [expr {int([mean [lmap p $part {lindex $p 1}]])}]
                if {$stage > 0} {
                    set buffer [tree_cell $::trunk_master $x $y clk_core_r${region}_s${stage}_$index]
                    set net [output_to $buffer clk_core_r${region}_s${stage}_${index}_net]
                    lappend carried [list $x $y [$buffer findITerm A]]
                } elseif {$index == 0} {
                    set net [lindex $::leaves $region]
                } else {
                    set twin [tree_cell $::trunk_master {*}[[driver_of [lindex $::leaves $region]] getLocation] clk_core_r${region}_t$index]
                    set net [output_to $twin clk_core_r${region}_t${index}_net]
                    [$twin findITerm A] connect [[[driver_of [lindex $::leaves $region]] findITerm A] getNet]
                }
                foreach point $part { [lindex $point 2] connect $net }
                lappend region_nets $net
                incr count
                incr index
            }
        }
        incr count [llength [repeat_detours [lsort -unique $region_nets] clk_core_r${region}_d]]
    }
    return $count
}
proc clear_ladders {} {
    foreach group $::groups { [lindex $group 0] disconnect }
    array unset ::detour_counts clk_core_r*
    foreach inst [$::block getInsts] {
        if {![regexp {^clk_core_r[0-9]+_(s[0-9]+_[0-9]+|t[0-9]+|d[0-9]+)$} [$inst getName]]} continue
        set net [output_net $inst]
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm disconnect } }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Time the tree with estimated wires priced on the trunk's layer
proc time_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_wire_rc -clock -layer [lindex [split $::trunk_layers -] 0]
    estimate_parasitics -placement
}
proc part_mean {input} {
    set sinks [sinks_below [output_net [$input getInst]] 0]
    if {[llength $sinks] == 0} { return "" }
    mean [lmap sink $sinks {arrival $sink}]
}

# Time each part one stage below its leaf, then give it the stages by which it leads the latest part
set stages_of [dict create]
foreach group $groups { dict set stages_of [lindex $group 0] 1 }
build_ladders $stages_of
time_tree
set needs {}
set latest 0.0
foreach group $groups {
    set input [lindex $group 0]
    set mean [part_mean $input]
    if {$mean eq ""} continue
    set at [expr {[arrival $input] - $stage_delay}]
    set latency [expr {$mean - [arrival $input]}]
    lappend needs [list $input $at $latency]
    set latest [expr {max($latest, $at + $latency)}]
}
foreach need $needs {
    lassign $need input at latency
    dict set stages_of $input [expr {max(0, int(round(($latest - $at - $latency) / $stage_delay)))}]
}
puts [format "Ladder pass 1: latest part %.3f ns" $latest]

# Correct the stages: a part that misses the latest part straight on its leaf by more than ladder_tolerance of a
# stage moves by the stages that it misses, with the stage delay as measured
set best ""
for {set pass 2} {$pass <= $ladder_passes} {incr pass} {
    clear_ladders
    set buffers [build_ladders $stages_of]
    time_tree
    set means [dict create]
    set target 0.0
    set delays {}
    foreach group $groups {
        lassign $group input region
        set mean [part_mean $input]
        if {$mean eq ""} continue
        dict set means $input $mean
        set stages [dict get $stages_of $input]
        if {$stages == 0} {
            set target [expr {max($target, $mean)}]
        } else {
            set leaf_time [arrival [[driver_of [lindex $leaves $region]] findITerm X]]
            lappend delays [expr {([arrival $input] - $leaf_time) / $stages}]
        }
    }
    set delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    set values [dict values $means]
    puts [format "Ladder pass %d: %d buffers, parts from %.3f to %.3f ns, latest straight on its leaf %.3f ns, stage %.3f ns" \
        $pass $buffers [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $delay]
    set latest_part [tcl::mathfunc::max {*}$values]
    if {$best eq "" || $latest_part < [lindex $best 0]} { set best [list $latest_part $pass $stages_of] }
    if {$pass == $ladder_passes} break
    dict for {input mean} $means {
        set miss [expr {$mean - $target}]
        if {abs($miss) < $ladder_tolerance * $delay} continue
        dict set stages_of $input [expr {max(0, [dict get $stages_of $input] - int(round($miss / $delay)))}]
    }
}

# Keep the ladders of the pass whose latest part came earliest
lassign $best latest_part pass stages_of
if {$pass != $ladder_passes} {
    clear_ladders
    build_ladders $stages_of
}
puts [format "Ladders of pass %d kept, latest part %.3f ns" $pass $latest_part]

# Keep the designed cells, and route the nets above the leaf buffers at double width and spacing
create_ndr -name clock_double -width [list Metal2:Metal5 $clock_wire_width] -spacing [list Metal2:Metal5 $clock_wire_spacing]
set wide_nets 0
foreach inst [$block getInsts] {
    if {![regexp {^(clk_core_(trunk|h[0-9]|r[0-9]+_|head|g[0-9]+_)|clk_detour_)} [$inst getName]]} continue
    $inst setDoNotTouch 1
    if {[regexp {_l0_[0-9]+$} [$inst getName]]} continue
    assign_ndr -ndr clock_double -net [[output_net $inst] getName]
    incr wide_nets
}
assign_ndr -ndr clock_double -net [$root getName]
puts "Wide clock wires: [expr {$wide_nets + 1}] nets"

# The fabric clock from the tree builder
clock_tree_synthesis -clk_nets [list [[[$block findBTerm hclk] getNet] getName]] -buf_list $tree_buffers \
    -sink_clustering_size $leaf_cluster -sink_clustering_max_diameter $leaf_diameter -max_skew $builder_max_skew
detailed_placement

# Hang each memory through a buffer of its own, midway to the ungated net whose time puts it macro_lead ahead of
# its earliest read register
time_tree
set ::candidates {}
set queue [list $root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        set output [output_net [$iterm getInst]]
        if {$output eq "NULL"} continue
        dict set ::candidates [$output getName] [list $output {*}[net_timing $output]]
        lappend queue $output
    }
}
set ::gate_reach $memory_reach
set buffers 0
set memory_nets {}
foreach iterm $memories { dict lappend memory_pins [$iterm getInst] $iterm }
dict for {macro pins} $memory_pins {
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wanted [memory_wanted $macro]
    set chosen [hang $pins $x $y $wanted clk_core_tmem_[incr buffers] middle]
    lappend memory_nets [load_net $chosen]
    puts [format "Memory %s: wants %.3f ns, onto %s" [$macro getName] $wanted $chosen]
}

# Repeat a memory's buffer that lies across a memory row from its net's driver, as the ladders are: one hung on a
# leaf net north of two memory strips was routed round their west end and had 0.170 ns of slew at the slow corner
foreach repeater [repeat_detours [lsort -unique $memory_nets] clk_core_tmem_d] { $repeater setDoNotTouch 1 }
detailed_placement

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
