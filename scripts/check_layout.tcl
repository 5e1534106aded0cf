# Floorplan and scan checks of a placed bbrx

# The placed DEF, the DEF of the netlist as it stood before placement, and the limits
set placed $::env(CHECK_DEF)
set start $::env(CHECK_START_DEF)
set limits signoff/bbrx.limits.toml
source flow/settings.tcl

set failures 0
proc result {name ok detail} {
    puts [format "%s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Starting utilization of cells and macros over the core, from the netlist before placement
set start_db [odb::dbDatabase_create]
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] { odb::read_lef $start_db $lef }
puts "check_layout: reading $start"
set start_block [[odb::read_def [$start_db getTech] $start] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc area {box} { expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]} }
set used 0.0
foreach inst [$start_block getInsts] {
    set used [expr {$used + [area [$inst getBBox]]}]
}
set starting [expr {$used / [area [$start_block getCoreArea]]}]
result utilization [expr {abs($starting - $utilization) <= 0.01}] \
    [format "%.1f%% of the core at the start, target %.0f%%" [expr {100 * $starting}] [expr {100 * $utilization}]]

# Read the placed design
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
puts "check_layout: reading $placed"
read_def $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Outline
set ratio [expr {$die_width / $die_height}]
result outline [expr {abs($ratio / $aspect_ratio - 1.0) <= 0.01}] [format "%.2f x %.2f um, %.3f:1" $die_width $die_height $ratio]
set used 0.0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { set used [expr {$used + [area [$inst getBBox]]}] }
}
result placed [expr {$used / [area $core] < 0.80}] [format "%.1f%% of the core after placement and repair" [expr {100.0 * $used / [area $core]}]]

# Memories: each channel's four in its band, west strip back to back with pins out, second strip with pins in
set memories [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_chan\\?\[(\d+)\\?\]} $name -> channel] && [regexp {\.(u_pbuf0|u_pbuf1|u_fftbuf|u_chest)\.} $name -> role]} {
        dict set memories $channel $role $inst
    } else {
        result macros 0 "$name is no channel memory"
    }
}
set orientations {u_pbuf0 MX u_pbuf1 R0 u_chest R0 u_fftbuf MX}
set channels [dict size $memories]
result memories [expr {$channels >= 1}] "$channels channels with memories"
dict for {channel roles} $memories {
    set problems {}
    foreach {role orient} $orientations {
        if {![dict exists $roles $role]} { lappend problems "no $role"; continue }
        set inst [dict get $roles $role]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} { lappend problems "$role is [$inst getOrient], not $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$role is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            lappend problems "$role leaves the core"
        }
        set band [expr {$channels == 1 ? 0 : ($channels - 1 - $channel)}]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
        if {int($middle / ([$core dy] / double($channels))) != $band} { lappend problems "$role lies outside band $band" }
    }
    if {![llength $problems]} {
        set pbuf0 [[dict get $roles u_pbuf0] getBBox]
        set pbuf1 [[dict get $roles u_pbuf1] getBBox]
        set chest [[dict get $roles u_chest] getBBox]
        set fftbuf [[dict get $roles u_fftbuf] getBBox]
        if {[$pbuf0 yMin] < [$pbuf1 yMax] || [microns [expr {[$pbuf0 yMin] - [$pbuf1 yMax]}]] >= $narrow_channel} {
            lappend problems "preamble buffers not back to back"
        }
        if {[$chest yMin] < [$fftbuf yMax]} { lappend problems "chest not above fftbuf" }
        if {[$fftbuf xMin] <= [$pbuf0 xMax]} { lappend problems "second strip not east of the preamble strip" }
        if {[$pbuf0 xMin] - [$core xMin] < $macro_halo_x * $dbu || [$core xMax] - [$chest xMax] < $macro_halo_x * $dbu} {
            lappend problems "strip ends not clear"
        }
    }
    result macros [expr {![llength $problems]}] "channel $channel: [expr {[llength $problems] ? [join $problems {, }] : {strips as planned}}]"
}

# Keep-outs: no cell on a macro or in its halo, and a soft blockage over every narrow channel between macros
set blocked 0
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macro_boxes {
        if {[$box xMax] > [$macro xMin] - $macro_halo_x * $dbu + 1 && [$box xMin] < [$macro xMax] + $macro_halo_x * $dbu - 1 &&
            [$box yMax] > [$macro yMin] - $macro_halo_y * $dbu + 1 && [$box yMin] < [$macro yMax] + $macro_halo_y * $dbu - 1} {
            incr blocked
        }
    }
}
result halos [expr {$blocked == 0}] "$blocked cells inside a macro's halo"
set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
set narrow 0
set covered 0
foreach first $macro_boxes {
    foreach second $macro_boxes {
        set gap [expr {[$second yMin] - [$first yMax]}]
        if {$gap <= 0 || $gap >= $narrow_channel * $dbu || min([$first xMax], [$second xMax]) <= max([$first xMin], [$second xMin])} continue
        incr narrow
        foreach box $soft {
            if {[$box yMin] <= [$first yMax] && [$box yMax] >= [$second yMin]} { incr covered; break }
        }
    }
}
result channels [expr {$covered == $narrow}] "$covered of $narrow narrow channels between macros under a soft blockage"

# Pin sides
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    set edges [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $edges] 0
}
set sides {adc_* west dm_* east mac_* east ahb_* south bist_* south scan_* south hclk south hresetn south rst_core_n south clk_core north}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} { lappend misplaced "$name has no pin"; continue }
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            if {[side $bterm] ne $edge} { lappend misplaced "$name on the [side $bterm] edge" }
            break
        }
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
}
set clock [$block findBTerm clk_core]
if {$clock ne "NULL" && [llength [$clock getBPins]]} {
    set box [[lindex [$clock getBPins] 0] getBBox]
    if {[microns [expr {[$die xMax] - [$box xMax]}]] > 0.1 * $die_width} { lappend misplaced "clk_core not near the north-east corner" }
}
result pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "every port on its edge"}]

# Routing layers: signals up to the limits' top layer, supply pins on the limits' top supply layer
set handle [open $limits]
set text [read $handle]
close $handle
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> top_supply_layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
result layers [expr {$highest eq $top_layer && $lowest eq "Metal1" && [[$tech findLayer [lindex [split $clock_layers -] 1]] getRoutingLevel] <= $top_level}] \
    "signals $signal_layers, clocks $clock_layers, limit $top_layer"
set high {}
foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend high $layer }
}
result port_layers [expr {![llength $high]}] "signal pins on [join [lsort [dict keys $layers]] {, }]"
set supply {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { lappend supply "$net has no pin"; continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $top_supply_layer} { lappend supply "$net pin on [[$box getTechLayer] getName]" }
        }
    }
}
result supply_pins [expr {![llength $supply]}] [expr {[llength $supply] ? [join [lsort -unique $supply] {, }] : "VDD and VSS pins on $top_supply_layer"}]

# Clock port that reaches a register's clock pin through buffers, inverters and clock gates
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            foreach pin {A CLK} {
                if {[$driver findITerm $pin] ne "NULL"} { set next [[$driver findITerm $pin] getNet]; break }
            }
        }
        set net $next
    }
    return none
}

# Pins and ports that a net reaches through buffers and inverters, each with its polarity, and the widest fanout on the way
proc sinks {net} {
    set found {}
    set widest 0
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        set loads 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list [$bterm getName] $inverted]; incr loads }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_} [[$inst getMaster] getName] -> kind]} {
                set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]] }
            } else {
                lappend found [list $iterm $inverted]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    list $found $widest
}

# Scan chains: from each scan input through the flops' scan data pins to its scan output
set scan_flops [lsort -unique [dict values $scan_twins]]
set in_chain [dict create]
set problems {}
set lengths {}
for {set index 0} {$index < $core_chains + 1} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend problems "scan_in\[$index\] drives nothing"; continue }
    set net [$bterm getNet]
    set clocks {}
    set count 0
    set last ""
    set reached 0
    while {$net ne "NULL"} {
        set next ""
        foreach sink [lindex [sinks $net] 0] {
            lassign $sink pin inverted
            if {$inverted} continue
            if {$pin eq "scan_out\[$index\]"} { set reached 1 }
            if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCD"} { set next [$pin getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $in_chain [$next getName]]} { lappend problems "chain $index loops at [$next getName]"; break }
        dict set in_chain [$next getName] $index
        dict set clocks [clock_of $next] 1
        set last $next
        incr count
        set net [[$next findITerm Q] getNet]
    }
    lappend lengths $count
    set expected [expr {$index == $fabric_chain ? "hclk" : "clk_core"}]
    if {[dict keys $clocks] ne [list $expected]} { lappend problems "chain $index on {[join [dict keys $clocks] {, }]}, not $expected" }
    if {$last ne "" && [string match *stage1_q* [$last getName]]} { lappend problems "chain $index ends on [$last getName]" }
    if {!$reached} { lappend problems "chain $index does not reach scan_out\[$index\]" }
}
set all 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops} { incr all }
    if {[regexp {^sg13g2_(df|dlh|dll)} [[$inst getMaster] getName]]} { lappend problems "[$inst getName] is no scan flop" }
}
if {[dict size $in_chain] != $all || $all == 0} { lappend problems "[dict size $in_chain] of $all scan flops in chains" }
result chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "[llength $lengths] chains of [join $lengths /] flops, one clock each"}]

# Scan enable: a tree of buffers, none driving more than the fanout limit, to every scan enable pin
set port [$block findBTerm scan_en]
set enables 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} { incr enables }
}
set reached 0
set widest 0
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    lassign [sinks [$port getNet]] found widest
    foreach sink $found {
        lassign $sink pin inverted
        if {!$inverted && [string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCE"} { incr reached }
    }
}
result scan_enable [expr {$reached == $enables && $enables > 0 && $widest <= $scan_fanout}] \
    "$reached of $enables scan enable pins reached through buffers, at most $widest loads a net"

puts "check_layout: $failures failed"
exit [expr {$failures ? 1 : 0}]
