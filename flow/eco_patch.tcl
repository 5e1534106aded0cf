# Patch of the functional ECO of bbrx

source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell of the base layout and its place
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Commands of the patch that scripts/eco_cone.py writes
set new_cells {}
set cut_nets {}
set touched [dict create]

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "net $name is already in the layout" }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { error "cell $name could not be made" }
    lappend ::new_cells $inst
}

# The layout net that a reference names: a new net, an output pin of a cell that stands in the layout, or an input
# port, taken behind its port buffer
proc layout_net {reference} {
    lassign $reference kind value
    if {$kind eq "net"} {
        return [$::block findNet $value]
    }
    lassign $value inst_name pin
    if {$inst_name eq "port"} {
        set net [[$::block findBTerm $pin] getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getSigType] ne "CLOCK"} {
            set buffer [[lindex $loads 0] getInst]
            if {[[$buffer getMaster] isBlock] == 0 && [string match "input*" [$buffer getName]]} {
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
                }
            }
        }
        return $net
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "cell $inst_name of the patch is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "cell $inst_name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_open_[llength [$::block getNets]]"]
        $iterm connect $net
    }
    return $net
}

proc eco_connect {name pin reference} {
    set net [layout_net $reference]
    [[$::block findInst $name] findITerm $pin] connect $net
    dict set ::touched [$net getName] 1
}

proc eco_endpoint {endpoint reference} {
    lassign $endpoint inst_name pin
    set net [layout_net $reference]
    if {$inst_name eq "port"} {
        error "a changed output port needs its buffer reconnected, which this stage does not do"
    }
    set iterm [[$::block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::cut_nets $old
        dict set ::touched [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    dict set ::moved_pins "$inst_name/$pin" 1
}
set moved_pins [dict create]

# Apply the patch, with the global routes open for an incremental update
global_route -start_incremental
source $::env(ECO_PATCH)
puts "Patch: [llength $new_cells] cells added, [llength $cut_nets] register inputs taken off their old cones"

# Sweep the cells that drive nothing any more, back from the cut register inputs. Antenna diodes are no loads,
# and go with the net that they sit on.
proc is_diode {inst} {
    return [string match "sg13g2_antenna*" [[$inst getMaster] getName]]
}
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![is_diode [$load getInst]]} { return 0 }
        }
    }
    return 1
}
set removed {}
set queue $cut_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [dict exists $removed [$driver getName]]} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match "*gcp*" [$master getName]]} continue
    if {![drives_nothing $driver]} continue
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal] && ![$input_net isSpecial]} {
            lappend queue $input_net
            dict set touched [$input_net getName] 1
        }
    }
    foreach load [$net getITerms] {
        set diode [$load getInst]
        if {[is_diode $diode]} {
            dict set removed [$diode getName] [[$diode getMaster] getName]
            odb::dbInst_destroy $diode
        }
    }
    dict set removed [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
}
set removed_count [dict size $removed]
puts "Sweep: $removed_count cells of the old cones removed"

# Take away nets that the sweep left without pins
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "Sweep: $emptied nets left without pins removed"

# Give the patch's cells a buffer of their own on each net of the base layout that still drives base cells, so
# that the base cells keep their load, and the repair below finds no reason to buffer a base net
set patch_names [dict create]
foreach inst $new_cells { dict set patch_names [$inst getName] 1 }
proc net_loads {net} {
    set driver NULL
    set base_loads {}
    set patch_loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[$iterm isInputSignal] && ![is_diode $inst]} {
            set name [$inst getName]
            if {[dict exists $::patch_names $name] || [dict exists $::moved_pins "$name/[[$iterm getMTerm] getName]"]} {
                lappend patch_loads $iterm
            } else {
                lappend base_loads $iterm
            }
        }
    }
    return [list $driver $base_loads $patch_loads]
}
set isolation_master [$db findMaster sg13g2_buf_1]
set isolated 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lassign [net_loads $net] driver base_loads patch_loads
    if {[llength $base_loads] == 0 || [llength $patch_loads] == 0} continue
    if {$driver ne "NULL" && [dict exists $patch_names [$driver getName]]} continue

    # Where the buffer would take the net over its fanout limit, the base loads with the most setup slack go behind it
    set excess [expr {[llength $base_loads] + 1 - $max_fanout}]
    if {$excess > 0} {
        set ranked {}
        foreach iterm $base_loads {
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend ranked [list [get_property [get_pins $pin_name] slack_max] $pin_name $iterm]
        }
        foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
            lappend patch_loads [lindex $item 2]
            puts "Isolation: [lindex $item 1] goes behind the buffer on $name (slack [format %.3f [lindex $item 0]] ns)"
        }
    }
    set buffer [odb::dbInst_create $block $isolation_master "eco_isolate_$isolated"]
    set buffered [odb::dbNet_create $block "eco_isolate_net_$isolated"]
    foreach iterm $patch_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    lappend new_cells $buffer
    dict set patch_names [$buffer getName] 1
    dict set touched [$buffered getName] 1
    incr isolated
}
puts "Isolation: $isolated buffers between nets of the base layout and the patch's cells"

# Start each new cell at the mean place of the placed cells that it connects to, repeating so that cells joined only
# to new cells follow them
proc mean_place {inst placed} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
            lassign [dict get $placed [$other_inst getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}
set unplaced $new_cells
for {set round 1} {$round <= 20 && [llength $unplaced] > 0} {incr round} {
    set places [dict create]
    set waiting {}
    foreach inst $unplaced {
        set place [mean_place $inst $placed]
        if {$place eq {}} { lappend waiting $inst } else { dict set places [$inst getName] $place }
    }
    if {[dict size $places] == 0} break
    dict for {name place} $places { dict set placed $name $place }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} { error "[llength $unplaced] new cells connect to no placed cell" }
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $new_cells {
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set x_min [expr {min($x_min, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set x_max [expr {max($x_max, $x)}]
    set y_max [expr {max($y_max, $y)}]
}
puts [format "New cells start in %.1f %.1f to %.1f %.1f um" \
    [expr {$x_min / $dbu}] [expr {$y_min / $dbu}] [expr {$x_max / $dbu}] [expr {$y_max / $dbu}]]

# Take out the fill cells around the new cells, to give them room
set eco_fill_reach 30.0
set fill_reach [expr {int($eco_fill_reach * $dbu)}]
set fill_removed {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $x_min - $fill_reach || $x > $x_max + $fill_reach || $y < $y_min - $fill_reach || $y > $y_max + $fill_reach} continue
    lappend fill_removed [$inst getName]
    odb::dbInst_destroy $inst
}
puts "Fill cells taken out around the new cells: [llength $fill_removed]"

# Place the new cells with every other cell locked
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set held [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        dict set held [$inst getName] $status
        $inst setPlacementStatus LOCKED
    }
}
# Spread the new cells from their starting places among the locked ones, for short wires on the late paths, with
# every other cell held, then legalize them
# Legalized straight from their starting places, cones of a thousand cells ended up strung out over 100 um
# or more and missed setup by 3 ns once routed; placed for wire length alone, by 0.77 ns; placed by timing, by 0.50 ns.
set eco_density 0.75
set placement_held {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {![string match "eco_*" [$object getName]] && ![$object isDoNotTouch]} { lappend placement_held $object }
}
foreach object $placement_held { $object setDoNotTouch 1 }
estimate_parasitics -placement
global_placement -incremental -timing_driven -density $eco_density
foreach object $placement_held { $object setDoNotTouch 0 }
detailed_placement
dict for {name status} $held { [$block findInst $name] setPlacementStatus $status }
check_placement
global_connect

# Repair slew, load, fanout and timing that the new cells break, on placed wires, with every cell and net of the base
# layout held but the nets that the patch touched. The patch's cones come unsized from synthesis, and joining them to
# register and logic outputs of the base layout added up to a hundred loads to some of those.
set eco_setup_margin 0.3
set eco_hold_margin 0.05
set eco_area_per_period 30
estimate_parasitics -placement
set held_objects {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} { lappend held_objects $inst }
}
# Hold the nets of the base layout that still drive base cells, so that the repair changes no base cell's load
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} continue
    lassign [net_loads $net] driver base_loads patch_loads
    set base_driven [expr {$driver eq "NULL" || ![dict exists $patch_names [$driver getName]]}]
    if {![dict exists $touched [$net getName]] || ($base_driven && [llength $base_loads] > 0)} { lappend held_objects $net }
}
foreach object $held_objects { $object setDoNotTouch 1 }
set_opt_config -area_per_period $eco_area_per_period -effort high

# Lock every cell of the base layout in place, since the repair's own legalization moves held cells too
set held [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set held $name PLACED
        $inst setPlacementStatus LOCKED
    }
}
proc base_changes {label} {
    set counts [dict create removed 0 resized 0 moved 0]
    dict for {name state} $::base_cells {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            if {![dict exists $::removed $name] && ![string match "FILLER*" $name]} { dict incr counts removed; if {[dict get $counts removed] < 4} { puts "  removed $name $state" } }
            continue
        }
        if {[lindex $state 0] ne [[$inst getMaster] getName]} { dict incr counts resized; if {[dict get $counts resized] < 4} { puts "  resized $name $state [[$inst getMaster] getName] [$inst isDoNotTouch]" } }
        if {[lrange $state 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} { dict incr counts moved; if {[dict get $counts moved] < 4} { puts "  moved $name $state [$inst getLocation] [$inst isDoNotTouch] [$inst getPlacementStatus]" } }
    }
    puts "Base cells after $label: $counts"
}
base_changes start
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
base_changes repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -skip_last_gasp -copy_registers off
base_changes setup
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again -copy_registers off
base_changes hold
foreach object $held_objects { $object setDoNotTouch 0 }

# Legalize the repair's buffers and resized cells with the rest locked, and note their nets as touched
detailed_placement
dict for {name status} $held { [$block findInst $name] setPlacementStatus $status }
set repaired 0
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] || [dict exists $new_names [$inst getName]]} continue
    incr repaired
    lappend new_cells $inst
    dict set new_names [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
puts "Repair: $repaired cells added"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {fanout capacitance slew} -digits 3

# Check that no cell of the base layout moved
set moved 0
dict for {name state} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[lrange $state 0 3] ne $now} {
        if {$moved < 10} { puts "Moved: $name from [lrange $state 0 3] to $now" }
        incr moved
    }
}
puts "Cells of the base layout moved: $moved"
if {$moved > 0} { error "$moved cells of the base layout moved" }

# Fill the rows again, since decap cells break the Metal1 spacing rule
filler_placement $filler_cells
check_placement
global_connect

# Take the wires off every net whose pins changed, and route them again globally
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
puts "Nets routed again: $rerouted"

save_stage eco_patch

# Record what changed, for the routing stage and the sign-off configuration
set added 0
set handle [open $results/eco_patch_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] || [string match "sg13g2_fill_*" [[$inst getMaster] getName]]} continue
    puts $handle [$inst getName]
    incr added
}
close $handle
set handle [open $reports/eco_patch.rpt w]
puts $handle "Cells added $added"
puts $handle "Repair cells added $repaired"
puts $handle "Cone cells removed $removed_count"
puts $handle "Fill cells removed [llength $fill_removed]"
puts $handle "Base cells moved $moved"
puts $handle "Nets routed again $rerouted"
close $handle

set handle [open $results/eco_patch_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $handle $name }
close $handle
set handle [open $results/eco_patch_removed.txt w]
dict for {name master} $removed { puts $handle "$name $master" }
foreach name $fill_removed { puts $handle "$name fill" }
close $handle
