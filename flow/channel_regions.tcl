# Channel bands as placement regions, for global placement of a block with more than one channel
#
# Synthesis keeps the names of registers and memories only, so each other cell takes the channel of the registers
# and memories that its logic reads and loads. A cell that reaches one channel alone joins that channel's region;
# one that reaches both, or none, is shared logic, which stays outside every region: in a box at the south edge's
# centre beside the AHB, BIST and reset pins.

proc channel_regions {shared_density} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Anchors: registers and memories, by name
    set ::region_anchor [dict create]
    set ::region_stop [dict create]
    set channels 1
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock] || [$master isSequential]} {
            dict set ::region_stop $name 1
        }
        if {[regexp {^g_chan\\?\[(\d+)\\?\]} $name -> channel]} {
            dict set ::region_anchor $name $channel
            dict set ::region_stop $name 1
            set channels [expr {max($channels, $channel + 1)}]
        }
    }

    # Channels that each cell's logic loads, and that it reads, through other logic
    set ::region_forward [dict create]
    set ::region_backward [dict create]
    set counts [dict create]
    set members [dict create]
    set shared_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[dict exists $::region_anchor $name]} {
            set found [list [dict get $::region_anchor $name]]
        } elseif {[dict exists $::region_stop $name] && ![$master isSequential]} {
            set found {}
        } else {
            set found [lsort -unique [concat [region_reach $inst forward] [region_reach $inst backward]]]
        }
        if {[llength $found] == 1} {
            set key [lindex $found 0]
            dict lappend members $key $inst
        } else {
            set key shared
            if {![$master isBlock]} {
                set shared_area [expr {$shared_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
        dict incr counts $key
    }
    foreach key [lsort [dict keys $counts]] {
        puts [format "Channel regions: %s %d cells" $key [dict get $counts $key]]
    }

    # Bands of the core, channel 0 to the north, and the shared box at the south edge's centre
    set core [$block getCoreArea]
    set x0 [$core xMin]; set y0 [$core yMin]; set x1 [$core xMax]; set y1 [$core yMax]
    set band [expr {($y1 - $y0) / $channels}]
    set box_area [expr {$shared_area / $shared_density * $dbu * $dbu}]
    set box_height [expr {int(sqrt($box_area / 3.0))}]
    set box_width [expr {3 * $box_height}]
    set sx0 [expr {($x0 + $x1 - $box_width) / 2}]
    set sx1 [expr {$sx0 + $box_width}]
    set sy1 [expr {$y0 + $box_height}]
    puts [format "Channel regions: shared box %.1f x %.1f um at the south edge's centre for %.0f um2 of shared cells" \
        [expr {double($box_width) / $dbu}] [expr {double($box_height) / $dbu}] $shared_area]
    for {set channel 0} {$channel < $channels} {incr channel} {
        set top [expr {$y1 - $channel * $band}]
        set bottom [expr {$channel == $channels - 1 ? $y0 : $top - $band}]
        set region [odb::dbRegion_create $block "channel$channel"]
        if {$bottom == $y0} {
            odb::dbBox_create $region $x0 $y0 $sx0 $top
            odb::dbBox_create $region $sx1 $y0 $x1 $top
            odb::dbBox_create $region $sx0 $sy1 $sx1 $top
        } else {
            odb::dbBox_create $region $x0 $bottom $x1 $top
        }
        set group [odb::dbGroup_create $region "channel$channel"]
        if {[dict exists $members $channel]} {
            foreach inst [dict get $members $channel] { $group addInst $inst }
        }
    }
}

# Channels reached from a cell in one direction, through cells that are neither registers nor memories
proc region_reach {inst direction} {
    set memo [expr {$direction eq "forward" ? "::region_forward" : "::region_backward"}]
    set name [$inst getName]
    if {[dict exists [set $memo] $name]} { return [dict get [set $memo] $name] }
    dict set $memo $name {}
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set type [$iterm getIoType]
        if {$direction eq "forward" ? $type ne "OUTPUT" : $type ne "INPUT"} continue
        foreach other [$net getITerms] {
            if {$direction eq "forward" ? [$other getIoType] ne "INPUT" : [$other getIoType] ne "OUTPUT"} continue
            set next [$other getInst]
            set next_name [$next getName]
            if {$next_name eq $name} continue
            if {[dict exists $::region_anchor $next_name]} {
                lappend found [dict get $::region_anchor $next_name]
            } elseif {![dict exists $::region_stop $next_name]} {
                lappend found {*}[region_reach $next $direction]
            }
        }
    }
    set found [lsort -unique $found]
    dict set $memo $name $found
    return $found
}

# Take the regions off once global placement has spread each channel in its band, so that repair, the clock tree
# and legalization place their cells freely
proc remove_channel_regions {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        if {[string match "channel*" [$group getName]]} {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
    }
    foreach region [$block getRegions] {
        if {[string match "channel*" [$region getName]]} { odb::dbRegion_destroy $region }
    }
}
