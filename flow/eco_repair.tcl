# Timing repair of the functional ECO of bbrx on extracted wires

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] routing_counts.tcl]

# Aim setup and hold past zero by the margins of the base layout's last repair
# On the first ECO layout, repair at normal effort took back every step at -0.77 ns; at high effort with more area
# allowed for each unit of slack, one round took -0.51 ns to -0.36 ns. With the cut at the point of difference, a
# margin of 0.1 ns at 30 left the new start-value logic at +0.003 ns; 0.2 ns at 100 sized it to +0.09 ns.
set eco_hold_margin 0.06
set eco_setup_margin 0.2
set eco_area_per_period 100
set eco_rounds 2
set eco_fill_reach 30.0

set ::clock_tree_built 1
open_stage eco_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

proc slack_line {label} {
    set line $label
    foreach corner {slow fast} {
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            append line [format "  %s %s %7.3f" $corner [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack]]
        }
    }
    puts $line
    return $line
}

proc is_fill {inst} {
    return [string match "sg13g2_fill_*" [[$inst getMaster] getName]]
}

# The patch's own cells and nets, which alone may change
set own [dict create]
foreach list {eco_patch_cells.txt eco_patch_nets.txt} {
    set handle [open $results/$list]
    foreach name [split [string trim [read $handle]] \n] { dict set own $name 1 }
    close $handle
}

set report_lines {}
set total_changed 0
set total_nets 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    load_extracted_wires $results/eco_repair_round$round
    lappend report_lines [slack_line "Round $round, before repair:"]

    # Take out the fill cells around the patch's cells
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach inst [$block getInsts] {
        if {![dict exists $own [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set x_min [expr {min($x_min, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set x_max [expr {max($x_max, $x)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set fill_reach [expr {int($eco_fill_reach * $dbu)}]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        lassign [$inst getLocation] x y
        if {$x < $x_min - $fill_reach || $x > $x_max + $fill_reach || $y < $y_min - $fill_reach || $y > $y_max + $fill_reach} continue
        odb::dbInst_destroy $inst
    }

    # Note every cell, lock all but the patch's own in place and hold them and their nets, since the repair's own
    # legalization moves held cells too
    set state [dict create]
    set held [dict create]
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        dict set state $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $own $name] && [$inst getPlacementStatus] eq "PLACED"} {
            dict set held $name 1
            $inst setPlacementStatus LOCKED
        }
    }
    set held_objects {}
    foreach object [$block getInsts] {
        if {![dict exists $own [$object getName]] && ![$object isDoNotTouch]} { lappend held_objects $object }
    }

    # Hold the patch's nets that a base cell drives and a base cell reads, so that no base cell's load changes
    foreach net [$block getNets] {
        if {[$net isDoNotTouch] || [$net isSpecial]} continue
        set base_driven 1
        set base_loads 0
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal]} {
                set base_driven [expr {![dict exists $own $inst_name]}]
            } elseif {[$iterm isInputSignal] && ![dict exists $own $inst_name] && ![string match "sg13g2_antenna*" [[[$iterm getInst] getMaster] getName]]} {
                incr base_loads
            }
        }
        if {![dict exists $own [$net getName]] || ($base_driven && $base_loads > 0)} { lappend held_objects $net }
    }

    global_route -start_incremental
    foreach object $held_objects { $object setDoNotTouch 1 }
    set_opt_config -area_per_period $eco_area_per_period -effort high
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp -copy_registers off
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -copy_registers off
    foreach object $held_objects { $object setDoNotTouch 0 }

    # Legalize new and resized cells with the rest locked, and count new cells as the patch's own
    detailed_placement
    foreach name [dict keys $held] { [$block findInst $name] setPlacementStatus PLACED }
    filler_placement $filler_cells
    check_placement
    global_connect

    # Take the wires off every net of a new, resized or moved cell, and route them again
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        if {[is_fill $inst]} continue
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $state $name] && [dict get $state $name] eq $now} continue
        incr changed
        dict set own $name 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
                dict set own [$net getName] 1
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set line "Round $round: $changed new, resized or moved cells, [dict size $touched] nets routed again"
    puts $line
    lappend report_lines $line
    incr total_changed $changed
    incr total_nets [dict size $touched]
    if {$changed == 0} break
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Close what the routing left: diodes where a rerouted net breaks the antenna rule, and the router again
for {set round 1} {$round <= 3} {incr round} {
    lassign [routing_counts eco_round$round] violations antennas unrouted
    puts "Closing round $round: $violations router violations, $antennas antenna violations"
    if {$violations == 0 && $antennas == 0} break
    if {$antennas > 0} { puts "Antenna diodes: [repair_antennas $antenna_diode -ratio_margin $antenna_margin]" }
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}
filler_placement $filler_cells
global_connect

set counts [routing_counts eco]
save_stage eco

# Record the repair, and every cell that the ECO added, for the picture
set handle [open $results/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $own [$inst getName]] && ![is_fill $inst]} { puts $handle [$inst getName] }
}
close $handle

set handle [open $reports/eco.rpt w]
foreach line $report_lines { puts $handle $line }
puts $handle "Repair: $total_changed new, resized or moved cells, $total_nets nets routed again"
write_routing_counts $handle $counts
close $handle
