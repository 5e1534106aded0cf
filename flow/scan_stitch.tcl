# Scan chain stitching of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage place_global

set db [ord::get_db]
set block [ord::get_db_block]
set scan_flops [lsort -unique [dict values $scan_twins]]

# Centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    $iterm getNet
}

# Join a scan input port to its net, made if the port has none
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block "scan_port_$name"]
    }
    $bterm getNet
}

# Order the flops of one clock into chains by location
# Each chain covers a slab of the die by x, running north up its west half and back south down its east half,
# so that both of its ends lie near the south edge with its ports. A synchronizer's first stage is kept together
# with its second stage, so that it feeds nothing but that stage and no chain ends on it.
proc order_chains {flops count} {
    set units {}
    set taken [dict create]
    foreach inst $flops {
        if {[dict exists $taken [$inst getName]]} continue
        set unit [list $inst]
        if {[string match *stage1_q* [$inst getName]]} {
            foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
                set next [$iterm getInst]
                if {[string match *stage2_q* [$next getName]] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend unit $next
                    dict set taken [$next getName] 1
                }
            }
            if {[llength $unit] != 2} { error "no second stage found behind [$inst getName]" }
        } elseif {[string match *stage2_q* [$inst getName]]} {
            continue
        }
        dict set taken [$inst getName] 1
        lassign [centre $inst] x y
        lappend units [list $x $y $unit]
    }
    set units [lsort -integer -index 0 $units]
    set total [llength $units]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set slab [lrange $units [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $slab] / 2}]
        set north [lsort -integer -index 1 [lrange $slab 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $slab $half end]]
        set order {}
        foreach unit [concat $north $south] { lappend order {*}[lindex $unit 2] }
        lappend chains $order
    }
    return $chains
}

# Stitch one chain from its scan input port to its scan output port
proc stitch {index order} {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $order {
        set iterm [$inst findITerm SCD]
        $iterm disconnect
        $iterm connect $previous
        set previous [output_net $inst Q]
    }
    # Drive the output port from the last flop through the buffer that held it low
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    set driver ""
    if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
    }
    if {$driver ne "" && [[$driver getMaster] getName] in $::scan_port_buffers} {
        set input [$driver findITerm A]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
        if {[llength [$tie getITerms]] == 1} {
            set cell [[lindex [$tie getITerms] 0] getInst]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $tie
        }
    } else {
        if {[$bterm getNet] ne "NULL"} { $bterm disconnect }
        $bterm connect $previous
    }
    puts [format "Chain %d: %d flops from %s to %s" $index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
set scan_port_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

# Free the synchronizer nets, held since placement, while their scan inputs are rewired
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}

# Sort the scan flops by clock
set domains [dict create]
foreach clock {clk_core hclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] in $scan_flops} { dict lappend domains $clock $inst }
    }
}
set listed [expr {[llength [dict get $domains clk_core]] + [llength [dict get $domains hclk]]}]
set all 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops} { incr all }
}
if {$listed != $all} {
    error "$listed of $all scan flops have exactly one of the two clocks"
}

# Hand the core chains to the scan ports in their order along the south edge
set ports {}
for {set index 0} {$index < 16} {incr index} {
    if {$index == $fabric_chain} continue
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    lappend ports [list $index [$box xMin]]
}
set ports [lsort -integer -index 1 $ports]
set chains [order_chains [dict get $domains clk_core] $core_chains]
foreach port $ports order $chains {
    stitch [lindex $port 0] $order
}
stitch $fabric_chain [lindex [order_chains [dict get $domains hclk] 1] 0]

# Hold the synchronizer nets again for repair
foreach net $held_nets { $net setDoNotTouch 1 }

# Drive the scan enable pins through a tree of buffers, at most a few pins a buffer
# Loads are split in halves by location into groups of at most the fanout limit, each group gets a buffer at its
# centre, and the buffers' inputs are grouped again until the port itself drives no more than the limit.
proc split_group {group fanout} {
    set size [llength $group]
    if {$size <= $fanout} { return [list $group] }
    set parts [expr {($size + $fanout - 1) / $fanout}]
    set first [expr {$size * ($parts / 2) / $parts}]
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set group [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $group]
    concat [split_group [lrange $group 0 [expr {$first - 1}]] $fanout] [split_group [lrange $group $first end] $fanout]
}
proc scan_enable_level {net master fanout level} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre [$iterm getInst]] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $fanout} { return 0 }
    set groups [split_group $loads $fanout]
    set count 0
    foreach group $groups {
        set xs [lmap load $group {lindex $load 0}]
        set ys [lmap load $group {lindex $load 1}]
        set buffer [odb::dbInst_create $::block $master "scan_en_buf_${level}_$count"]
        set branch [odb::dbNet_create $::block "scan_en_net_${level}_$count"]
        $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $buffer setPlacementStatus PLACED
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm X] connect $branch
        [$buffer findITerm A] connect $net
        incr count
    }
    return $count
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Take out the buffers and inverter pairs that placement put on scan_en, so that the tree below is built from the pins up
set nets [list [list $scan_enable 0]]
set leaves {}
set removed {}
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $kind -> type]} {
            lappend nets [list [[$inst findITerm [expr {$type eq "buf" ? "X" : "Y"}]] getNet] [expr {$inverted ^ ($type eq "inv")}]]
            lappend removed $inst
        } elseif {$net ne $scan_enable} {
            lappend leaves [list $iterm $inverted]
        }
    }
}
foreach inst $removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
foreach leaf $leaves {
    lassign $leaf iterm inverted
    if {$inverted} { error "scan_en reaches [[$iterm getInst] getName] inverted" }
    $iterm connect $scan_enable
}
puts "Scan enable: [llength $removed] placement buffers taken out, [llength [$scan_enable getITerms]] pins"

set master [$db findMaster $scan_buffer]
set level 0
while {[set added [scan_enable_level $scan_enable $master $scan_fanout $level]] > 0} {
    puts "Scan enable tree level $level: $added buffers"
    incr level
}
global_connect

save_stage scan_stitch
