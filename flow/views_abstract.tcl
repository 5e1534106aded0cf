# Abstract and netlists of the routed block

set top $::env(TOP)
set views $::env(VIEWS_DIR)
set routed $::env(VIEWS_DEF)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $routed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDefUnits]

# Write the netlist without and with supply pins
write_verilog $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_power.v
puts "Wrote $views/$top.v and $views/${top}_power.v"

# Take the pins and supply stripes from the tool's abstract
set draft $views/${top}_draft.lef
write_abstract_lef -bloat_occupied_layers $draft
set handle [open $draft]
set draft_lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $draft

# Collect the antenna areas of the kit's pins from their LEF text
# A pin may give an area once for each layer, and the largest is taken, so the same gate is not counted twice.
proc read_antenna_areas {lef} {
    set handle [open $lef]
    set macro ""
    set pin ""
    set found {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
            set key [list $macro $pin [string tolower $kind]]
            if {![dict exists $found $key] || [dict get $found $key] < $area} { dict set found $key $area }
        }
    }
    close $handle
    return $found
}
set kit_areas [read_antenna_areas $::env(CELL_LEF)]
foreach lef $::env(MACRO_LEFS) { set kit_areas [dict merge $kit_areas [read_antenna_areas $lef]] }
puts "Read antenna areas of [dict size $kit_areas] kit pins"

# Add the area of a box to its layer's total
proc add_box_area {totals_name layer x1 y1 x2 y2} {
    upvar $totals_name totals
    set name [$layer getName]
    set area [expr {double(abs($x2 - $x1)) * abs($y2 - $y1)}]
    dict set totals $name [expr {([dict exists $totals $name] ? [dict get $totals $name] : 0.0) + $area}]
}

# Add the metal and cut boxes of a via placed at a point
proc add_via_area {totals_name via x y} {
    upvar $totals_name totals
    foreach box [$via getBoxes] {
        add_box_area totals [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

# Measure the routed metal and cuts of a net by layer, in database units squared
# Each segment is taken as its wire width wide and extended by half a width at both ends, as DEF routes are.
set decoder [odb::dbWireDecoder]
set patch_count {}
set patch_text {}
proc wire_areas {net} {
    set totals {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $totals }
    set decoder $::decoder
    $decoder begin $wire
    set layer ""
    set width 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last {}
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $last] == 2 && $point ne $last} {
                    lassign $last x1 y1
                    lassign $point x2 y2
                    set half [expr {$width / 2}]
                    add_box_area totals $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                        [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]
                }
                set last $point
            } \
            $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                add_via_area totals $via $x $y
                set bottom [$via getBottomLayer]
                set layer [expr {[$bottom getName] eq [$layer getName] ? [$via getTopLayer] : $bottom}]
                set width [$layer getWidth]
            } \
            $odb::dbWireDecoder_RECT {
                dict incr ::patch_count [$net getName]
            }
    }
    return $totals
}

# Read the router's patches on the pins' nets from the DEF text, since the decoder cannot return their size
set signal_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { dict set signal_nets [[$bterm getNet] getName] 1 }
}
set patch_areas {}
set patch_lines 0
set handle [open $routed]
while {[gets $handle line] >= 0 && ![string match "NETS *" $line]} {}
set net ""
set layer ""
while {[gets $handle line] >= 0} {
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net [string map {\\ ""} $name]
        continue
    }
    if {![dict exists $signal_nets $net]} continue
    regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer
    if {[regexp {RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
        set totals [expr {[dict exists $patch_areas $net] ? [dict get $patch_areas $net] : {}}]
        add_box_area totals [$tech findLayer $layer] $x1 $y1 $x2 $y2
        dict set patch_areas $net $totals
        dict incr patch_text $net
        incr patch_lines
    }
}
close $handle
puts "Read $patch_lines patches on the signal pins' nets"

# Sum the gate and diffusion areas on each signal pin's net and measure its wiring
set antenna_lines {}
set bare_pins {}
set unknown_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
        if {[dict exists $kit_areas [list {*}$key gate]]} { set gate [expr {$gate + [dict get $kit_areas [list {*}$key gate]]}] }
        if {[dict exists $kit_areas [list {*}$key diff]]} { set diff [expr {$diff + [dict get $kit_areas [list {*}$key diff]]}] }
        if {![dict exists $kit_areas [list {*}$key gate]] && ![dict exists $kit_areas [list {*}$key diff]]} {
            dict set unknown_pins [join $key /] 1
        }
    }
    set areas [wire_areas $net]
    set name [$net getName]
    if {[dict exists $patch_areas $name]} {
        dict for {layer area} [dict get $patch_areas $name] {
            dict set areas $layer [expr {([dict exists $areas $layer] ? [dict get $areas $layer] : 0.0) + $area}]
        }
    }
    set decoded [expr {[dict exists $::patch_count $name] ? [dict get $::patch_count $name] : 0}]
    set in_text [expr {[dict exists $patch_text $name] ? [dict get $patch_text $name] : 0}]
    if {$decoded != $in_text} { error "net $name has $decoded patches in the database but $in_text in the DEF text" }
    set lines {}
    dict for {layer area} [lsort -stride 2 -index 0 $areas] {
        set kind [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "CUT" : "METAL"}]
        lappend lines [format "    ANTENNAPARTIAL%sAREA %.4f LAYER %s ;" $kind [expr {$area / $micron / $micron}] $layer]
    }
    if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff] }
    if {$gate > 0} {
        lappend lines "    ANTENNAMODEL OXIDE1 ;"
        lappend lines [format "      ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$gate == 0 && $diff == 0} { lappend bare_pins [$bterm getName] }
    dict set antenna_lines [$bterm getName] $lines
}
if {[dict size $unknown_pins]} { error "the kit's LEF gives no antenna area for [join [dict keys $unknown_pins]]" }
puts "Antenna data on [dict size $antenna_lines] signal pins"
if {[llength $bare_pins]} {
    puts "Signal pins that reach no gate or diffusion: [join $bare_pins]"
}

# Cover a layer's whole die with rectangles that leave out the given boxes
# The die is cut into vertical slabs at every box edge, and each run of slabs with the same free spans gives
# one rectangle per span.
proc cover_around {width height holes} {
    set edges [list 0 $width]
    foreach hole $holes { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique $edges]
    set runs {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set blocked {}
        foreach hole $holes {
            lassign $hole x1 y1 x2 y2
            if {$x1 < $right && $x2 > $left} { lappend blocked [list $y1 $y2] }
        }
        set free {}
        set bottom 0
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span y1 y2
            if {$y1 > $bottom} { lappend free [list $bottom $y1] }
            set bottom [expr {max($bottom, $y2)}]
        }
        if {$bottom < $height} { lappend free [list $bottom $height] }
        if {[llength $runs] && [lindex $runs end 2] eq $free} {
            lset runs end 1 $right
        } else {
            lappend runs [list $left $right $free]
        }
    }
    set rectangles {}
    foreach run $runs {
        lassign $run left right free
        foreach span $free { lappend rectangles [list $left [lindex $span 0] $right [lindex $span 1]] }
    }
    return $rectangles
}

# Find every pin rectangle of the abstract by layer, in database units
set pin_boxes {}
set layer ""
foreach line $draft_lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
        dict lappend pin_boxes $layer [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]
    }
    if {[regexp {^\s*OBS} $line]} break
}

# Obstruct the signal layers and TopMetal1 everywhere but at the pins, which keep their layer's spacing clear
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set obstruction_lines [list "  OBS"]
set obstruction_count 0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set spacing [[$tech findLayer $name] getSpacing]
    set holes {}
    if {[dict exists $pin_boxes $name]} {
        foreach box [dict get $pin_boxes $name] {
            lassign $box x1 y1 x2 y2
            lappend holes [list [expr {max(0, $x1 - $spacing)}] [expr {max(0, $y1 - $spacing)}] \
                [expr {min($width, $x2 + $spacing)}] [expr {min($height, $y2 + $spacing)}]]
        }
    }
    lappend obstruction_lines "    LAYER $name ;"
    foreach rectangle [cover_around $width $height $holes] {
        lappend obstruction_lines [format "      RECT %s ;" [join [lmap value $rectangle { format %.3f [expr {double($value) / $micron}] }]]]
        incr obstruction_count
    }
}
lappend obstruction_lines "  END"
puts "Obstructions: $obstruction_count rectangles on Metal1 to Metal5 and TopMetal1"

# Write the abstract: the draft's header and pins with the antenna data, then the obstructions
set lines [list "# Generated by make views (flow/views_abstract.tcl) from the routed $top; do not edit"]
set pin ""
set in_obstruction 0
foreach line $draft_lines {
    if {[regexp {^\s*OBS} $line]} {
        set in_obstruction 1
        continue
    }
    if {$in_obstruction} {
        if {[regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        continue
    }
    if {[regexp {^END\s+(\S+)} $line -> cell] && $cell eq $top} { lappend lines {*}$obstruction_lines }
    lappend lines $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line] && [dict exists $antenna_lines $pin]} {
        lappend lines {*}[dict get $antenna_lines $pin]
        dict unset antenna_lines $pin
    }
}
if {[dict size $antenna_lines]} { error "no place for the antenna data of [join [dict keys $antenna_lines]]" }
set handle [open $views/$top.lef w]
puts $handle [join $lines \n]
close $handle
puts "Wrote $views/$top.lef"
