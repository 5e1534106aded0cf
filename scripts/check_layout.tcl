# Floorplan and scan checks of a placed layout

# The placed DEF, the DEF of the netlist as it stood before placement, and the limits
set placed $::env(CHECK_DEF)
set start $::env(CHECK_START_DEF)
set limits [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/bbrx.limits.toml"}]
source flow/settings.tcl

# Clear room at the core's west and east edges, where the wires of one band pass around the strips of the other
# band. 100 um holds about 250 vertical tracks on Metal2 and Metal4 after the router's adjustments.
set strip_end_clearance 100.0

# Largest distance of clk_core from the east edge, twice the floorplan's offset
set clock_pin_reach [expr {2.0 * $clock_pin_offset}]

# Face of each memory's signal pins, toward the registers that read it
set memory_faces {u_pbuf0 north u_pbuf1 south u_chest south u_fftbuf north}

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
        if {int($middle / ([$core dy] / double($channels))) != $band} { lappend problems "$role lies outside its band" }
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
    }
    result macros [expr {![llength $problems]}] "channel $channel: [expr {[llength $problems] ? [join $problems {, }] : {strips as planned}}]"
}

# Memory pins: the signal pins of each memory, as placed, on the face toward its read registers
set readers [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(.*)\\.$read_register" [$inst getName] -> wrapper]} {
        set box [$inst getBBox]
        dict lappend readers $wrapper [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
}
set problems {}
set faced 0
dict for {channel roles} $memories {
    dict for {role inst} $roles {
        set box [$inst getBBox]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            lappend pins [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        }
        if {![llength $pins]} { lappend problems "channel $channel $role has no signal pins"; continue }
        set pin_y [expr {[tcl::mathop::+ 0.0 {*}$pins] / [llength $pins]}]
        set face [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
        set planned [dict get $memory_faces $role]
        if {$face ne $planned} { lappend problems "channel $channel $role pins face $face, not $planned" }
        set wrapper [regsub {\.u_macro$} [$inst getName] {}]
        if {![dict exists $readers $wrapper]} { lappend problems "channel $channel $role has no read registers"; continue }
        set reads [dict get $readers $wrapper]
        set read_y [expr {[tcl::mathop::+ 0.0 {*}$reads] / [llength $reads]}]
        if {$planned eq "north" ? $read_y < [$box yMax] : $read_y > [$box yMin]} {
            lappend problems "channel $channel $role read registers not beyond its $planned face"
        }
        incr faced
    }
}
result macro_pins [expr {![llength $problems] && $faced > 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "$faced memories with pins and read registers on the planned face"}]

# Strip ends: no macro, macro halo or hard blockage within the clearance of the core's west and east edges
set west_room [microns [$core dx]]
set east_room [microns [$core dx]]
set closest {}
proc keep_clear {name x_min x_max} {
    set west [microns [expr {$x_min - [$::core xMin]}]]
    set east [microns [expr {[$::core xMax] - $x_max}]]
    set ::west_room [expr {min($::west_room, $west)}]
    set ::east_room [expr {min($::east_room, $east)}]
    if {min($west, $east) < $::strip_end_clearance} {
        lappend ::closest [format "%s %.1f um from the %s edge" $name [expr {min($west, $east)}] [expr {$west < $east ? "west" : "east"}]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo_x * $dbu)}]
    keep_clear "[$inst getName] with its halo" [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft]} { keep_clear "placement blockage" [$box xMin] [$box xMax] }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_clear "[[$box getTechLayer] getName] blockage" [$box xMin] [$box xMax]
}
result strip_ends [expr {![llength $closest]}] [expr {[llength $closest] ? [join [lrange $closest 0 9] {, }] : \
    [format "west %.1f um and east %.1f um clear of macros, halos and hard blockages, at least %.1f um" $west_room $east_room $strip_end_clearance]}]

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
set open {}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        set x1 [expr {max([$first xMin], [$second xMin])}]
        set x2 [expr {min([$first xMax], [$second xMax])}]
        set y1 [expr {max([$first yMin], [$second yMin])}]
        set y2 [expr {min([$first yMax], [$second yMax])}]
        if {[$second yMin] > [$first yMax] && [$second yMin] - [$first yMax] < $narrow_channel * $dbu && $x2 > $x1} {
            set gap [list $x1 [$first yMax] $x2 [$second yMin]]
        } elseif {[$second xMin] > [$first xMax] && [$second xMin] - [$first xMax] < $narrow_channel * $dbu && $y2 > $y1} {
            set gap [list [$first xMax] $y1 [$second xMin] $y2]
        } else {
            continue
        }
        incr narrow
        set found 0
        foreach box $soft {
            if {[$box xMin] <= [lindex $gap 0] && [$box yMin] <= [lindex $gap 1] && [$box xMax] >= [lindex $gap 2] && [$box yMax] >= [lindex $gap 3]} {
                set found 1
                break
            }
        }
        if {$found} {
            incr covered
        } else {
            lappend open [format "(%.1f %.1f) to (%.1f %.1f) open" {*}[lmap value $gap {microns $value}]]
        }
    }
}
result channels [expr {$covered == $narrow}] [join [concat [list "$covered of $narrow narrow channels between macros under a soft blockage"] [lrange $open 0 4]] {, }]

# Pin sides, each channel's ADC, demapper and MAC ports beside its own band, channel 0 to the north
proc side {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    set edges [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $edges] 0
}
set sides {adc_* west dm_* east mac_* east ahb_* south bist_* south scan_* south hclk south hresetn south rst_core_n south clk_core north}
set banded {adc_* dm_* mac_*}
set bands [expr {max(1, $channels)}]
set widths [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
        dict set widths $bus [expr {[dict exists $widths $bus] ? max([dict get $widths $bus], $bit + 1) : $bit + 1}]
    }
}
set misplaced {}
set layers {}
set beside_band 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} { lappend misplaced "$name has no pin"; continue }
    set planned ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} { set planned $edge; break }
    }
    if {$planned eq ""} {
        lappend misplaced "$name has no planned edge"
    } elseif {[side $bterm] ne $planned} {
        lappend misplaced "$name on the [side $bterm] edge"
    }
    foreach pattern $banded {
        if {![string match $pattern $name]} continue
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit] || [dict get $widths $bus] % $bands} {
            lappend misplaced "$name is not one of $bands equal channel slices"
            break
        }
        set channel [expr {$bit / ([dict get $widths $bus] / $bands)}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set band [expr {min($bands - 1, max(0, int(([$die yMax] - $middle) / ([$die dy] / double($bands)))))}]
        if {$band != $channel} {
            lappend misplaced "$name beside band $band, not channel $channel's"
        } else {
            incr beside_band
        }
        break
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
}
set clock [$block findBTerm clk_core]
if {$clock ne "NULL" && [llength [$clock getBPins]]} {
    set box [[lindex [$clock getBPins] 0] getBBox]
    if {[microns [expr {[$die xMax] - [$box xMax]}]] > $clock_pin_reach} {
        lappend misplaced [format "clk_core %.1f um from the east edge, more than %.1f um" [microns [expr {[$die xMax] - [$box xMax]}]] $clock_pin_reach]
    }
}
result pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : \
    "every port on its edge, $beside_band channel ports beside their band of $bands, clk_core within $clock_pin_reach um of the north-east corner"}]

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

# Routed signal wires and vias no higher than the limits' top layer, read from the DEF's regular nets
set via_tops [dict create]
set net_layers [dict create]
set routed_nets 0
set high_nets {}
set handle [open $placed]
while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} break
}
while {[gets $handle line] >= 0} {
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> net]} { set counted 0 }
    if {![regexp {(?:^|\s)(?:ROUTED|NEW|FIXED|COVER)\s} $line]} continue
    if {!$counted} { incr routed_nets; set counted 1 }
    set names [lmap {match layer} [regexp -all -inline {(?:^|\s)(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {set layer}]
    foreach {match via} [regexp -all -inline {\)\s+([A-Za-z_]\S*)} $line] {
        if {$via in {RECT MASK VIRTUAL NEW}} continue
        if {![dict exists $via_tops $via]} {
            set found [$block findVia $via]
            if {$found eq "NULL"} { set found [$tech findVia $via] }
            dict set via_tops $via [expr {$found eq "NULL" ? "unknown via $via" : [[$found getTopLayer] getName]}]
        }
        lappend names [dict get $via_tops $via]
    }
    foreach layer $names {
        set level [expr {[$tech findLayer $layer] eq "NULL" ? 99 : [[$tech findLayer $layer] getRoutingLevel]}]
        dict incr net_layers $layer 0
        if {$level > $top_level || $level == 0} { lappend high_nets "$net on $layer" }
    }
}
close $handle
if {$routed_nets == 0} {
    puts "check_layout: wires not checked, no net of $placed is routed"
} else {
    set high_nets [lsort -unique $high_nets]
    result wires [expr {![llength $high_nets]}] [expr {[llength $high_nets] ? [join [lrange $high_nets 0 9] {, }] : \
        "$routed_nets routed nets on [join [lsort [dict keys $net_layers]] {, }], none above $top_layer"}]
}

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
set chain_clocks [dict create]
set silent {}
foreach direction {in out} {
    set ports [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] "^scan_$direction\\\[\\d+\\\]\$"]
    if {[llength $ports] != $core_chains + 1} { lappend problems "[llength $ports] scan_$direction ports, not [expr {$core_chains + 1}]" }
}
for {set index 0} {$index < $core_chains + 1} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend silent $index; continue }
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
    dict incr chain_clocks [join [dict keys $clocks] /]
    if {$last ne "" && [string match *stage1_q* [$last getName]]} { lappend problems "chain $index ends on [$last getName]" }
    if {!$reached} { lappend problems "chain $index does not reach scan_out\[$index\]" }
}
if {[llength $silent]} { lappend problems "scan_in [join $silent {, }] drive nothing" }

# Every flip-flop and latch on a chain: a cell with a clock or enable input and a Q output
set kinds [dict create]
set all 0
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set pins [lmap mterm [$master getMTerms] {$mterm getName}]
        dict set kinds $name [expr {![$master isBlock] && [llength [lsearch -all -regexp $pins {^(CLK|GATE|GATE_N)$}]] && [llength [lsearch -all -regexp $pins {^Q(_N)?$}]]}]
    }
    if {![dict get $kinds $name]} continue
    incr all
    if {$name ni $scan_flops} {
        lappend problems "[$inst getName] is no scan flop"
    } elseif {![dict exists $in_chain [$inst getName]]} {
        lappend outside [$inst getName]
    }
}
if {[dict size $in_chain] != $all || $all == 0} {
    lappend problems "[dict size $in_chain] of $all flip-flops in chains[expr {[llength $outside] ? ", [llength $outside] outside, first [lindex $outside 0]" : ""}]"
}
set per_clock [join [lmap {clock count} $chain_clocks {list $count on $clock}] { and }]
result chains [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 9] {, }] : "[llength $lengths] chains of [join $lengths /] flops, $per_clock, all $all flip-flops on a chain"}]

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

# Nets that leave their channel's band, a figure for the record and no pass or fail
# A cell belongs to the channel in its name, or else to the one channel that its logic reads and loads, as the
# placement regions assign it. Clock, reset and scan enable nets reach every band by design and are left out.
if {$bands > 1} {
    source flow/channel_regions.tcl
    set ::region_anchor [dict create]
    set ::region_stop [dict create]
    set ::region_forward [dict create]
    set ::region_backward [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict get $kinds [$master getName]] || [$master findMTerm GCLK] ne "NULL"} {
            dict set ::region_stop $name 1
        }
        if {[regexp {^g_chan\\?\[(\d+)\\?\]} $name -> channel]} {
            dict set ::region_anchor $name $channel
            dict set ::region_stop $name 1
        }
    }
    set band_height [expr {double([$core dy]) / $bands}]
    proc band_of {y} {
        expr {min($::bands - 1, max(0, int(([$::core yMax] - $y) / $::band_height)))}
    }
    set cell_channel [dict create]
    set cell_band [dict create]
    set tally [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[string match sg13g2_fill* [$master getName]]} continue
        if {[dict exists $::region_anchor $name]} {
            set found [list [dict get $::region_anchor $name]]
            set how name
        } elseif {[$master isBlock]} {
            set found {}
        } else {
            set found [lsort -unique [concat [region_reach $inst forward] [region_reach $inst backward]]]
            set how logic
        }
        set box [$inst getBBox]
        set band [band_of [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        dict set cell_band $name $band
        if {[llength $found] == 1} {
            set channel [lindex $found 0]
            dict set cell_channel $name $channel
            dict incr tally "$channel $how"
            if {$band != $channel} {
                dict incr tally "$channel outside"
                set top [expr {[$core yMax] - $channel * $band_height}]
                set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set past [microns [expr {max($middle - $top, $top - $band_height - $middle)}]]
                if {![dict exists $tally "$channel farthest"] || $past > [dict get $tally "$channel farthest"]} { dict set tally "$channel farthest" $past }
            }
        } else {
            dict incr tally shared
        }
    }
    for {set channel 0} {$channel < $bands} {incr channel} {
        foreach key [list "$channel name" "$channel logic" "$channel outside"] { dict incr tally $key 0 }
        if {![dict exists $tally "$channel farthest"]} { dict set tally "$channel farthest" 0.0 }
        puts [format "check_layout: channel %d has %d cells by name and %d by logic, %d of them outside its band, the farthest %.0f um past its edge" \
            $channel [dict get $tally "$channel name"] [dict get $tally "$channel logic"] [dict get $tally "$channel outside"] [dict get $tally "$channel farthest"]]
    }
    dict incr tally shared 0
    puts "check_layout: [dict get $tally shared] cells of shared logic"

    # Sort each net that spans bands by the cells that it connects
    set distribution {CLK GATE GATE_N SCE RESET_B SET_B}
    set kinds_of_net [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net_bands [dict create]
        set data_bands [dict create]
        set net_channels [dict create]
        set shared 0
        set global 0
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {![dict exists $cell_band $name]} continue
            set pin [[$iterm getMTerm] getName]
            if {$pin in $distribution && [dict exists $::region_stop $name]} { set global 1 }
            set band [dict get $cell_band $name]
            dict set net_bands $band 1
            if {$pin ne "SCD"} { dict set data_bands $band 1 }
            if {[dict exists $cell_channel $name]} {
                dict set net_channels [dict get $cell_channel $name] 1
            } else {
                set shared 1
            }
        }
        foreach bterm [$net getBTerms] {
            if {![llength [$bterm getBPins]]} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set band [band_of [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            dict set net_bands $band 1
            dict set data_bands $band 1
            set shared 1
        }
        if {[dict size $net_bands] < 2 || [dict size $net_channels] == 0} continue
        if {$global} {
            set kind "clock, reset and scan enable"
        } elseif {[dict size $data_bands] < 2} {
            set kind "scan links"
        } elseif {[dict size $net_channels] > 1} {
            set kind "between channels"
        } elseif {$shared} {
            set kind "between channel [dict keys $net_channels] and shared logic or ports"
        } else {
            set kind "within channel [dict keys $net_channels]"
        }
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        foreach bterm [$net getBTerms] {
            if {[llength [$bterm getBPins]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
            }
        }
        dict lappend kinds_of_net $kind [list [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]] $net]
    }
    set leaving 0
    dict for {kind nets} $kinds_of_net {
        if {$kind ne "clock, reset and scan enable"} { incr leaving [llength $nets] }
    }
    puts "check_layout: $leaving nets of channel cells span both bands, with the spread of their pins from north to south:"
    foreach kind [lsort [dict keys $kinds_of_net]] {
        set nets [lsort -real -index 0 [dict get $kinds_of_net $kind]]
        lassign [lindex $nets end] widest net
        set driver "a port"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
        }
        puts [format "check_layout:   %5d %s%s, median %.0f um, widest %.0f um (%s from %s)" [llength $nets] $kind \
            [expr {$kind eq "clock, reset and scan enable" ? " (left out)" : ""}] [lindex $nets [expr {[llength $nets] / 2}] 0] $widest [$net getName] $driver]
    }
} else {
    puts "check_layout: one channel band, so no net can leave it"
}

puts "check_layout: $failures failed"
exit [expr {$failures ? 1 : 0}]
