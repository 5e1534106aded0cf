# Global placement of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read registers of each memory: the wrapper's read register bit beside each output pin, by name
set readers [dict create]
foreach inst [$block getInsts] {
    if {[regexp "^(.*)\\.${read_register}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> wrapper bit]} {
        dict set readers $wrapper $bit $inst
    }
}
proc read_registers {macro} {
    set wrapper [regsub {\.u_macro$} [$macro getName] {}]
    set found {}
    foreach output [$macro getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$output getMTerm] getName] -> bit]} continue
        if {[dict exists $::readers $wrapper $bit]} { lappend found [list $output [dict get $::readers $wrapper $bit]] }
    }
    return $found
}

# Rows that lie clear of every macro's halo, as {yMin xMin xMax}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Fix each memory's read registers in rows along its pin edge, each beside its own output pin
# The read takes 5.3 ns of the 6.25 ns period at the slow corner, so the wire from pin to register is kept
# to the halo and a row or two; the placer then spreads the rest of the logic round them.
set taken [dict create]
set fixed 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach pair [read_registers $macro] {
        lassign $pair output register
        set pin [[lindex [[$output getMTerm] getMPins] 0] getBBox]
        set transform [$macro getTransform]
        set pin_box [odb::Rect]
        $pin_box init [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
        $transform apply $pin_box
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set upward [expr {[$pin_box yMax] - [$box yMax] > [$box yMin] - [$pin_box yMin]}]
        set candidates {}
        foreach row $rows {
            lassign $row y x0 x1
            if {$x < $x0 || $x > $x1} continue
            set gap [expr {$upward ? $y - [$box yMax] : [$box yMin] - ($y + $row_height)}]
            if {$gap >= 0} { lappend candidates [list $gap $y $x0 $x1] }
        }
        set width [[$register getMaster] getWidth]
        set placed 0
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate gap y x0 x1
            set left [expr {$x0 + max(0, ($x - $width / 2 - $x0) / $site_width * $site_width)}]
            foreach shift {0 1 -1 2 -2 3 -3} {
                set start [expr {$left + $shift * $width}]
                set end [expr {$start + $width}]
                if {$start < $x0 || $end > $x1} continue
                set clash 0
                foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                    if {$start < [lindex $span 1] && [lindex $span 0] < $end} { set clash 1; break }
                }
                if {$clash} continue
                dict lappend taken $y [list $start $end]
                $register setOrient [expr {(($y - [lindex [lindex $rows 0] 0]) / $row_height) % 2 ? "MX" : "R0"}]
                $register setLocation $start $y
                $register setPlacementStatus FIRM
                set placed 1
                incr fixed
                break
            }
            if {$placed || $gap > 3 * $row_height} break
        }
    }
}
puts "Read registers: $fixed fixed along the memories' pin edges"

# Keep each synchronizer's first stage wired straight to its second, which placement's buffering would break
set sync_nets [get_nets -hierarchical *stage1_q]
puts "Synchronizer nets held: [llength $sync_nets]"
set_dont_touch $sync_nets

# Each channel's logic in its own band while the placer spreads it
if {$channel_regions} {
    source [file join [file dirname [info script]] channel_regions.tcl]
    channel_regions $shared_density
}

global_placement -timing_driven -density $placement_density -random_seed $placement_seed

if {$channel_regions} {
    remove_channel_regions
}

# Free the read registers again for repair and legalization
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

save_stage place_global
