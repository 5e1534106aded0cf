# Clock checks of a bbrx layout at one corner

# The layout, the corner and the limits
set layout $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 2.7}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]
set port_window [expr {[info exists ::env(CLOCK_PORT_WINDOW)] ? $::env(CLOCK_PORT_WINDOW) : 0.5}]
set memory_lead [expr {[info exists ::env(CLOCK_MEMORY_LEAD)] ? $::env(CLOCK_MEMORY_LEAD) : 0.0}]

set failures 0
proc result {name ok detail} {
    puts [format "%s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Read the kit at the corner
set platform $::env(PLATFORM_DIR)
set libraries [dict create \
    slow [list $::env(CELL_LIB_SLOW) {*}$::env(MACRO_LIBS_SLOW)] \
    fast [list $::env(CELL_LIB_FAST) {*}$::env(MACRO_LIBS_FAST)]]
if {![dict exists $libraries $corner]} { error "check_clocks: no corner $corner" }
foreach lib [dict get $libraries $corner] { read_liberty $lib }
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
puts "check_clocks: reading $layout at the $corner corner in $mode mode"
read_def $layout

# Time the mode with the built tree, on extracted wires where the layout is routed
set ::clock_tree_built 1
if {![file exists constraints/bbrx_$mode.sdc]} { error "check_clocks: no constraints for mode $mode" }
read_sdc constraints/bbrx_$mode.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"}]
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    # Price the clock wires on the trunk's layer, as the tree was built, not at the kit's mean for clocks
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
}
puts "check_clocks: [expr {$routed ? "extracted" : "estimated"}] parasitics"

# Clock pins of the registers and memories of a clock, as {pin late early memory}
proc clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} continue
        set memory [string match RM_IHPSG13_* [get_property $cell ref_name]]
        lappend pins [list $pin [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $memory]
    }
    return $pins
}

# Insertion and skew of the core clock's registers
set core [clock_pins clk_core]
set registers [lsearch -all -inline -index 3 $core 0]
if {[llength $registers] == 0} {
    result insertion 0 "no register clock pins found on clk_core"
} else {
    set latest [lindex [lsort -real -index 1 $core] end]
    set earliest [lindex [lsort -real -index 2 $registers] 0]
    result insertion [expr {[lindex $latest 1] <= $max_insertion}] \
        [format "%.3f ns at %s, limit %.3f ns" [lindex $latest 1] [get_full_name [lindex $latest 0]] $max_insertion]
    set latest [lindex [lsort -real -index 1 $registers] end]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 2]}]
    result skew [expr {$skew <= $max_skew}] [format "%.3f ns from %s (early %.3f ns) to %s (late %.3f ns), limit %.3f ns" \
        $skew [get_full_name [lindex $earliest 0]] [lindex $earliest 2] [get_full_name [lindex $latest 0]] [lindex $latest 1] $max_skew]
}

# Registers on port paths against the mean arrival of their clock
# Only ports with a budget count: scan and the asynchronous core reset have none in functional mode.
set budgeted_inputs [get_ports {adc_* ahb_* bist_* hresetn}]
set budgeted_outputs [get_ports {dm_* mac_* ahb_* bist_*}]
if {$mode eq "shift"} {
    set budgeted_inputs [concat $budgeted_inputs [get_ports scan_in*]]
    set budgeted_outputs [concat $budgeted_outputs [get_ports scan_out*]]
}
foreach clock {clk_core hclk} {
    set pins [lsearch -all -inline -index 3 [clock_pins $clock] 0]
    if {[llength $pins] == 0} {
        result ports 0 "no register clock pins found on $clock"
        continue
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
    set arrivals [dict create]
    foreach pin $pins { dict set arrivals [get_full_name [get_cells -of_objects [lindex $pin 0]]] [lindex $pin 1] }
    set port_cells {}
    foreach path [find_timing_paths -from $budgeted_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_cells [get_cells -of_objects [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to $budgeted_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_cells [get_cells -of_objects [get_property $path startpoint]]
    }
    set worst 0.0
    set count 0
    foreach cell $port_cells {
        set name [get_full_name $cell]
        if {![dict exists $arrivals $name]} continue
        incr count
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
    }
    if {$count == 0} {
        result ports 0 "no port registers found on $clock"
    } else {
        result ports [expr {abs($worst) <= $port_window}] [format "%s: %d port registers, mean %.3f ns, worst %+.3f ns at %s, limit %.3f ns" \
            $clock $count $mean $worst $worst_name $port_window]
    }
}

# Registers that capture a memory's read data: its wrapper's read data flops, by name
source flow/settings.tcl
proc read_registers {macro} {
    set wrapper [regsub {\.u_macro$} [$macro getName] {}]
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$wrapper.$::read_register" [$inst getName]] == 0 && [$inst findITerm CLK] ne "NULL"} {
            lappend found [$inst getName]
        }
    }
    return $found
}

# Each memory's clock pin no later than each of the registers that capture its read data
set memories [lsearch -all -inline -index 3 $core 1]
if {[llength $memories] == 0} { result memories 0 "no memory clock pins found on clk_core" }
foreach memory $memories {
    lassign $memory pin late
    if {![string match */A_CLK [get_full_name $pin]]} continue
    set macro [$block findInst [string map {[ \\[ ] \\]} [regsub {/A_CLK$} [get_full_name $pin] {}]]]
    if {$macro eq "NULL"} {
        result memories 0 "[get_full_name $pin]: memory not found in the layout"
        continue
    }
    set read_pins {}
    foreach reader [read_registers $macro] {
        lappend read_pins [list $reader [get_property [get_pins $reader/CLK] arrival_max_rise]]
    }
    if {[llength $read_pins] == 0} {
        result memories 0 "[get_full_name $pin]: no read registers found"
        continue
    }
    set first [lindex [lsort -real -index 1 $read_pins] 0]
    set lead [expr {[lindex $first 1] - $late}]
    result memories [expr {$lead >= $memory_lead}] [format "%s at %.3f ns, %.3f ns ahead of the first of %d read registers (%s)" \
        [get_full_name $pin] $late $lead [llength $read_pins] [lindex $first 0]]
}

puts "check_clocks: $failures failed at the $corner corner"
if {$failures} { exit 1 }
