# Scan chain order of bbrx along the built clock tree

# Walk the tree from a net, visiting the later branches first and the nearer of equal ones first
# A flop is followed on its chain by a flop of the same leaf, or else of the nearest branch, so that the two share
# as much of the clock path as the tree allows. Where they part high in the tree, the variation of the parted
# paths cost the shift hold check up to 0.2 ns, which hold repair had padded with delay cells.
proc tree_walk {net x y} {
    set branches {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [is_gate $inst]} {
            set below [tree_walk_summary [output_net $inst]]
            if {[llength [lindex $below 0]]} { lappend branches [list [output_net $inst] {*}$below] }
        } elseif {[$inst findITerm SCD] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $inst
        }
    }
    set order {}
    foreach inst [nearest_order $flops $x $y] {
        lappend order $inst
        lassign [$inst getLocation] x y
    }
    while {[llength $branches]} {
        set best ""
        foreach branch $branches {
            lassign $branch below sinks bx by late
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            set key [list [expr {-round($late / $::scan_order_step)}] $distance]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best $branch
                set best_key $key
            }
        }
        set branches [lsearch -all -inline -not -exact $branches $best]
        set part [tree_walk [lindex $best 0] $x $y]
        lappend order {*}$part
        if {[llength $part]} { lassign [[lindex $part end] getLocation] x y }
    }
    return $order
}

# Flops below a net, their centre and their mean clock arrival
proc tree_walk_summary {net} {
    set sinks [sinks_below $net]
    set flops {}
    set xs {}
    set ys {}
    set arrivals {}
    foreach sink $sinks {
        set inst [$sink getInst]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lappend flops $inst
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend arrivals [arrival $sink]
    }
    list $flops [expr {int([mean $xs])}] [expr {int([mean $ys])}] [mean $arrivals]
}

# Order flops by repeatedly taking the nearest to the last
proc nearest_order {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best -1
        set best_distance 0
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        lassign [$inst getLocation] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# Keep each synchronizer's second stage right behind its first, so that no chain ends on a first stage
proc keep_synchronizers {order} {
    set second [dict create]
    foreach inst $order {
        if {![string match *stage1_q* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set next [$iterm getInst]
            if {[string match *stage2_q* [$next getName]] && [[$iterm getMTerm] getName] eq "D"} {
                dict set second [$inst getName] $next
            }
        }
        if {![dict exists $second [$inst getName]]} { error "no second stage found behind [$inst getName]" }
    }
    set seconds [dict values $second]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $second [$inst getName]]} { lappend result [dict get $second [$inst getName]] }
    }
    return $result
}

# Connect a scan input to a net, and a scan output port to the last flop of its chain
proc connect_scan_in {inst net} {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] eq $net} return
    $iterm disconnect
    $iterm connect $net
}
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getId]_Q"]
        $iterm connect $net
    }
    $iterm getNet
}
proc connect_scan_out {index net} {
    set bterm [$::block findBTerm "scan_out\[$index\]"]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
            set input [[$iterm getInst] findITerm A]
            $input disconnect
            $input connect $net
            return
        }
    }
    $bterm disconnect
    $bterm connect $net
}

# Remove buffers, delay cells and inverters that drive nothing, from the loads up
proc remove_unloaded {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$::block getInsts] {
            if {![regexp {^sg13g2_(buf|dly|inv)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set net [output_net $inst]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set again 1
        }
    }
    return $removed
}

# Stitch the core clock's chains again in the order of the tree walk
# The walk is cut into chains of equal length, each chain is run from its end nearer the south edge, where the scan
# ports are, and the chains are handed to the ports in the order of their centres along that edge.
proc order_scan_chains {} {
    set root [[$::block findBTerm clk_core] getNet]
    set order [keep_synchronizers [tree_walk $root 0 0]]
    set total [llength $order]
    set fabric [llength [sinks_below [[$::block findBTerm hclk] getNet]]]
    set all 0
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} { incr all }
    }
    if {$total + $fabric != $all} { error "the tree walk found $total core and $fabric fabric flops of $all scan flops" }
    set chains {}
    set start 0
    for {set chain 0} {$chain < $::core_chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $::core_chains}]
        if {$end < $total && [string match *stage1_q* [[lindex $order [expr {$end - 1}]] getName]]} { incr end }
        set part [lrange $order $start [expr {$end - 1}]]
        set start $end
        if {[lindex [[lindex $part 0] getLocation] 1] > [lindex [[lindex $part end] getLocation] 1]} {
            set part [keep_synchronizers [lreverse $part]]
        }
        set xs [lmap inst $part {lindex [$inst getLocation] 0}]
        lappend chains [list [mean $xs] $part]
    }
    set ports {}
    for {set index 0} {$index < $::core_chains + 1} {incr index} {
        if {$index == $::fabric_chain} continue
        set box [[lindex [[$::block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
        lappend ports [list $index [$box xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    set chains [lsort -real -index 0 $chains]

    # Free the synchronizer nets, held since placement, while their scan inputs are rewired
    set held_nets {}
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
            $net setDoNotTouch 0
            lappend held_nets $net
        }
    }
    foreach port $ports chain $chains {
        set index [lindex $port 0]
        set part [lindex $chain 1]
        set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $part {
            connect_scan_in $inst $previous
            set previous [q_net $inst]
        }
        connect_scan_out $index $previous
        puts [format "Scan order: chain %d, %d flops from %s to %s" $index [llength $part] [[lindex $part 0] getName] [[lindex $part end] getName]]
    }
    foreach net $held_nets { $net setDoNotTouch 1 }
    puts "Scan order: [remove_unloaded] unloaded buffers removed"
}
