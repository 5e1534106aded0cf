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
proc give_up {name detail} {
    result $name 0 $detail
    puts "check_clocks: $::failures failed at the $::corner corner"
    exit 1
}

# Take the clock-path slew limit from the layout constraints unless one is given
set flow_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/bbrx_flow.sdc"}]
if {[info exists ::env(CLOCK_MAX_SLEW)]} {
    set max_slew $::env(CLOCK_MAX_SLEW)
    set slew_source "CLOCK_MAX_SLEW"
} else {
    set handle [open $flow_sdc]
    set limits [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s} [read $handle]]
    close $handle
    if {[llength $limits] != 2} { give_up slew "no single set_max_transition -clock_path in $flow_sdc" }
    set max_slew [lindex $limits 1]
    set slew_source $flow_sdc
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

# Time the mode with the built tree
set ::clock_tree_built 1
if {![file exists constraints/bbrx_$mode.sdc]} { error "check_clocks: no constraints for mode $mode" }
read_sdc constraints/bbrx_$mode.sdc
source $platform/setRC.tcl
source flow/settings.tcl
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm clk_core] getNet] getWire] ne "NULL"}]

# On a routed layout, read the extracted wires that the routed timing scaled for this corner
# A missing or stale copy fails the check. In-memory extraction does not reach the timer, and the nominal wires
# would leave out the corner's capacitance factor.
if {$routed} {
    set spef [file rootname $layout]_$corner.spef
    if {![file exists $spef]} { give_up parasitics "no $spef, which the routed timing writes" }
    if {[file mtime $spef] < [file mtime $layout]} { give_up parasitics "$spef is older than $layout" }
    set scale [dict get $signoff_cap_scale $corner]
    set handle [open $spef]
    set header [read $handle 2000]
    close $handle
    if {![regexp -line "^\\*C_UNIT $scale PF\$" $header]} { give_up parasitics "$spef has no C_UNIT of $scale PF" }
    read_spef $spef
    puts "check_clocks: extracted wires from $spef, $scale times the capacitance"
} else {
    # Price the clock wires on the trunk's layer, as the tree was built, not at the kit's mean for clocks
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    puts "check_clocks: estimated parasitics on the placed layout"
}

# Walk a clock's tree from its port, through buffers and clock gates, down to its sinks
# Each entry is {pin kind tap route gate}: the deepest trunk or H-tree buffer above the pin, the chain stage or the
# gate's or memory's own buffer that it hangs below, and its clock gate.
proc clock_tree {clock} {
    set tree {}
    set port [get_ports $clock]
    lappend tree [list $port port $clock - -]
    set queue [list [list [get_nets [[[$::block findBTerm $clock] getNet] getName]] $clock - -]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net tap route gate
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set name [get_full_name $cell]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set below_tap $tap
                set below_route $route
                if {[regexp {^clk_core_(trunk_[0-9]+|tap(_[01])+)$} $name]} { set below_tap $name }
                if {[regexp {^clk_core_(tap(_[01])+_(delay|gates)_[0-9]+|t(gate|mem)_[0-9]+)} $name]} { set below_route $name }
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend tree [list $pin buffer $tap $route $gate] [list $output buffer $below_tap $below_route $gate]
                lappend queue [list [get_nets -of_objects $output] $below_tap $below_route $gate]
            } elseif {$master eq $::env(CLOCK_GATE_CELL)} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend tree [list $pin gate $tap $route $gate] [list $output gate $tap $route $name]
                lappend queue [list [get_nets -of_objects $output] $tap $route $name]
            } elseif {[string match RM_IHPSG13_* $master]} {
                lappend tree [list $pin memory $tap $route $gate]
            } elseif {[get_property $pin is_register_clock]} {
                lappend tree [list $pin register $tap $route $gate]
            } else {
                lappend tree [list $pin other $tap $route $gate]
            }
        }
    }
    return $tree
}

# Name the branch of a tree entry
proc branch {entry} {
    lassign $entry pin kind tap route gate
    set text "under $tap"
    if {$route ne "-"} { append text ", $route" }
    if {$gate ne "-"} { append text ", gate $gate" }
    if {$kind eq "port"} { return $text }
    if {[get_property $pin direction] eq "output"} { return "$text, [get_property [get_cells -of_objects $pin] ref_name]" }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 0} { return "$text, driven by the port" }
    set cell [get_cells -of_objects [lindex $driver 0]]
    return "$text, driven by [get_full_name $cell] ([get_property $cell ref_name])"
}

# Arrivals at a tree's registers, as {entry late early}
proc register_arrivals {tree} {
    set arrivals {}
    foreach entry [lsearch -all -inline -index 1 $tree register] {
        set pin [lindex $entry 0]
        lappend arrivals [list $entry [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Walk both trees and hold them against the timer's own registers of each clock
set trees [dict create]
foreach clock {clk_core hclk} {
    set tree [clock_tree $clock]
    dict set trees $clock $tree
    set counts [dict create]
    foreach entry $tree { dict incr counts [lindex $entry 1] }
    puts "check_clocks: $clock tree of [llength $tree] pins, [join [lmap {kind count} $counts {list $count $kind}] {, }]"
    set timed 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master ne $::env(CLOCK_GATE_CELL) && ![string match RM_IHPSG13_* $master]} { incr timed }
    }
    set walked [llength [lsearch -all -index 1 $tree register]]
    result tree [expr {$walked == $timed}] "$clock: $walked register clock pins on the tree, $timed registers on the clock in the timer"
    set others [lsearch -all -inline -index 1 $tree other]
    if {[llength $others]} { result tree 0 "$clock: [llength $others] clock pins on cells of no known kind, first [get_full_name [lindex $others 0 0]]" }
}

# Every net of both trees carries extracted wires
if {$routed} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [split [sta::redirect_string_end] "\n"]
    set unannotated [lmap line [lsearch -all -inline -regexp $lines {^ \S}] {string trim $line}]
    if {![regexp {Found (\d+) unannotated drivers} [join $lines "\n"] -> count] || $count != [llength $unannotated]} {
        give_up parasitics "the list of unannotated drivers could not be read"
    }
    foreach clock {clk_core hclk} {
        set bare 0
        foreach entry [dict get $trees $clock] {
            lassign $entry pin kind
            if {$kind ne "port" && [get_property $pin direction] ne "output"} continue
            set net [expr {$kind eq "port" ? [get_nets $clock] : [get_nets -of_objects $pin]}]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $loads] && [get_full_name $pin] in $unannotated} {
                incr bare
                puts "check_clocks: no extracted wire on the net of [get_full_name $pin]"
            }
        }
        result parasitics [expr {$bare == 0}] "$clock: $bare of the tree's driven nets without extracted wires"
    }
}

# Insertion and skew of each clock's registers, gated and ungated
# Skew is the spread of the late arrivals, in one delay calculation; the derate between early and late arrivals
# belongs to the timing checks and is printed apart. The memories are left out, since their clock pins lead their
# read registers by design (checked below), and so are the clock gates, whose pins lead their own registers by the
# tree behind them.
foreach clock {clk_core hclk} {
    set tree [dict get $trees $clock]
    set registers [register_arrivals $tree]
    if {[llength $registers] == 0} {
        result insertion 0 "no register clock pins found on $clock"
        result skew 0 "no register clock pins found on $clock"
        continue
    }
    set late [lsort -real -index 1 $registers]
    set early [lsort -real -index 2 $registers]
    set latest [lindex $late end]
    set earliest [lindex $early 0]
    set average [mean [lmap register $registers {lindex $register 1}]]
    result insertion [expr {[lindex $latest 1] <= $max_insertion}] [format "%s: max %.3f ns at %s, mean %.3f ns over %d registers, limit %.3f ns" \
        $clock [lindex $latest 1] [get_full_name [lindex $latest 0 0]] $average [llength $registers] $max_insertion]
    set skew [expr {[lindex $latest 1] - [lindex $late 0 1]}]
    set derated [expr {[lindex $latest 1] - [lindex $earliest 2]}]
    result skew [expr {$skew <= $max_skew}] [format "%s: %.3f ns from %s (%.3f ns) to %s (%.3f ns), limit %.3f ns" \
        $clock $skew [get_full_name [lindex $late 0 0 0]] [lindex $late 0 1] [get_full_name [lindex $latest 0 0]] [lindex $latest 1] $max_skew]
    puts [format "  with the early derate on the earliest register, %.3f ns (%s at %.3f ns)" \
        $derated [get_full_name [lindex $earliest 0 0]] [lindex $earliest 2]]
    set gate_arrivals {}
    foreach entry [lsearch -all -inline -index 1 $tree gate] {
        set pin [lindex $entry 0]
        if {[get_property $pin direction] eq "input"} { lappend gate_arrivals [get_property $pin arrival_max_rise] }
    }
    if {[llength $gate_arrivals]} {
        puts [format "  %d clock gates, left out, clock pins at %.3f to %.3f ns" [llength $gate_arrivals] \
            [tcl::mathfunc::min {*}$gate_arrivals] [tcl::mathfunc::max {*}$gate_arrivals]]
    }

    # Show the extremes with their branches
    foreach register [lreverse [lrange $late end-4 end]] {
        puts [format "  latest   %.3f ns %s (%s)" [lindex $register 1] [get_full_name [lindex $register 0 0]] [branch [lindex $register 0]]]
    }
    foreach register [lrange $early 0 4] {
        puts [format "  earliest %.3f ns %s (%s)" [lindex $register 2] [get_full_name [lindex $register 0 0]] [branch [lindex $register 0]]]
    }

    # Sum up the arrivals below each tap, ungated and gated apart
    set groups [dict create]
    foreach register $registers {
        lassign [lindex $register 0] pin kind tap route gate
        dict lappend groups [list $tap [expr {$gate eq "-" ? "ungated" : "gated"}]] [lindex $register 1]
    }
    foreach key [lsort [dict keys $groups]] {
        set values [dict get $groups $key]
        puts [format "  %-22s %-8s %5d registers, late %.3f to %.3f ns, mean %.3f ns" {*}$key [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }

    # Show the gates whose registers sit furthest from the mean
    set gates [dict create]
    foreach register $registers {
        set gate [lindex $register 0 4]
        if {$gate ne "-"} { dict lappend gates $gate [lindex $register 1] }
    }
    set offsets {}
    dict for {gate values} $gates {
        set offset [expr {[mean $values] - $average}]
        lappend offsets [list $gate $offset [expr {abs($offset)}] [llength $values]]
    }
    foreach offset [lrange [lsort -real -decreasing -index 2 $offsets] 0 4] {
        puts [format "  gate %s: %d registers, mean %+.3f ns from the clock's mean" [lindex $offset 0] [lindex $offset 3] [lindex $offset 1]]
    }
}

# Registers on port paths against the mean arrival of their clock's registers in the same channel band
# A register takes the band of the channel in its name (g_chan[N]), or else the band that it is placed in, channel
# 0's to the north. Only ports with a budget count: scan and the asynchronous core reset have none in functional mode.
set channels [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_chan\\?\[(\d+)\\?\]} [$inst getName] -> channel]} { dict set channels $channel 1 }
}
set bands [expr {max(1, [dict size $channels])}]
set core [$block getCoreArea]
proc register_band {name} {
    if {[regexp {^g_chan\\?\[(\d+)\\?\]} $name -> channel]} { return [list $channel name] }
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { return [list none position] }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set band [expr {int(([$::core yMax] - $middle) / ([$::core dy] / double($::bands)))}]
    return [list [expr {min($::bands - 1, max(0, $band))}] position]
}
if {$bands > 1} {
    puts "check_clocks: port registers judged in each of $bands channel bands, by the channel in their name or else by their place north or south of the core's middle"
}
set budgeted_inputs [get_ports {adc_* ahb_* bist_* hresetn}]
set budgeted_outputs [get_ports {dm_* mac_* ahb_* bist_*}]
if {$mode eq "shift"} {
    set budgeted_inputs [concat $budgeted_inputs [get_ports scan_in*]]
    set budgeted_outputs [concat $budgeted_outputs [get_ports scan_out*]]
}
foreach clock {clk_core hclk} {
    set pins [register_arrivals [dict get $trees $clock]]
    if {[llength $pins] == 0} {
        result ports 0 "no register clock pins found on $clock"
        continue
    }
    set arrivals [dict create]
    set band_arrivals [dict create]
    foreach pin $pins {
        set name [get_full_name [get_cells -of_objects [lindex $pin 0 0]]]
        lassign [register_band $name] band how
        dict set arrivals $name [list [lindex $pin 1] $band $how]
        dict lappend band_arrivals $band [lindex $pin 1]
    }
    set port_cells {}
    foreach path [find_timing_paths -from $budgeted_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
    foreach path [find_timing_paths -to $budgeted_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
    set groups [dict create]
    foreach name [lsort -unique $port_cells] {
        if {[dict exists $arrivals $name]} { dict lappend groups [lindex [dict get $arrivals $name] 1] $name }
    }
    if {[dict size $groups] == 0} {
        result ports 0 "no port registers found on $clock"
        continue
    }
    if {[dict exists $band_arrivals none]} {
        result ports 0 "$clock: [llength [dict get $band_arrivals none]] registers not found in the layout, so no band can be judged"
        continue
    }
    foreach band [lsort [dict keys $groups]] {
        set average [mean [dict get $band_arrivals $band]]
        set worst 0.0
        set worst_name ""
        set by_name 0
        set port_arrivals {}
        foreach name [dict get $groups $band] {
            lassign [dict get $arrivals $name] arrival - how
            if {$how eq "name"} { incr by_name }
            lappend port_arrivals $arrival
            set offset [expr {$arrival - $average}]
            if {$worst_name eq "" || abs($offset) > abs($worst)} { set worst $offset; set worst_name $name }
        }
        set count [llength [dict get $groups $band]]
        set where [expr {$bands > 1 ? [format "band %d of %d (%d by name, %d by place), " $band $bands $by_name [expr {$count - $by_name}]] : ""}]
        result ports [expr {abs($worst) <= $port_window}] [format "%s: %s%d port registers at mean %.3f ns against %.3f ns over %s %d registers, worst %+.3f ns at %s, limit %.3f ns" \
            $clock $where $count [mean $port_arrivals] $average [expr {$bands > 1 ? "the band's" : "the clock's"}] \
            [llength [dict get $band_arrivals $band]] $worst $worst_name $port_window]
    }
}

# Registers that capture a memory's read data: its wrapper's read data flops, by name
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
set memories 0
foreach entry [lsearch -all -inline -index 1 [dict get $trees clk_core] memory] {
    set pin [lindex $entry 0]
    set name [get_full_name $pin]
    if {![string match */A_CLK $name]} continue
    incr memories
    set late [get_property $pin arrival_max_rise]
    set macro [$block findInst [string map {[ \\[ ] \\]} [regsub {/A_CLK$} $name {}]]]
    if {$macro eq "NULL"} {
        result memories 0 "$name: memory not found in the layout"
        continue
    }
    set read_pins {}
    foreach reader [read_registers $macro] {
        lappend read_pins [list $reader [get_property [get_pins $reader/CLK] arrival_max_rise]]
    }
    if {[llength $read_pins] == 0} {
        result memories 0 "$name: no read registers found"
        continue
    }
    set first [lindex [lsort -real -index 1 $read_pins] 0]
    set lead [expr {[lindex $first 1] - $late}]
    result memories [expr {$lead >= $memory_lead}] [format "%s at %.3f ns, %.3f ns ahead of the first of %d read registers (%s)" \
        $name $late $lead [llength $read_pins] [lindex $first 0]]
}
if {$memories == 0} { result memories 0 "no memory clock pins found on clk_core" }

# Slew at every pin of both trees, the worse of rise and fall
puts [format "check_clocks: clock-path slew limit %.3f ns from %s" $max_slew $slew_source]
foreach clock {clk_core hclk} {
    set slews {}
    foreach entry [dict get $trees $clock] {
        set pin [lindex $entry 0]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        if {$rise eq "" || $fall eq ""} {
            result slew 0 "$clock: no slew at [get_full_name $pin]"
            continue
        }
        lappend slews [list $entry [expr {max($rise, $fall)}] [expr {$rise >= $fall ? "rise" : "fall"}]]
    }
    if {[llength $slews] < 2} {
        result slew 0 "$clock: no clock pins found below the port"
        continue
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set over {}
    foreach slew $slews {
        if {[lindex $slew 1] > $max_slew} { lappend over $slew }
    }
    lassign [lindex $slews 0] worst value edge
    result slew [expr {[llength $over] == 0}] [format "%s: %d pins, worst %.3f ns (%s) at %s (%s), %d over %.3f ns" \
        $clock [llength $slews] $value $edge [get_full_name [lindex $worst 0]] [lindex $worst 1] [llength $over] $max_slew]

    # Show the worst pins of each kind, and the first hundred over the limit, with their branches
    foreach kind {port buffer gate register memory} {
        set first [lsearch -inline -index {0 1} $slews $kind]
        if {$first eq ""} continue
        puts [format "  worst %-8s %.3f ns (%s) %s (%s)" $kind [lindex $first 1] [lindex $first 2] [get_full_name [lindex $first 0 0]] [branch [lindex $first 0]]]
    }
    foreach slew [lrange $over 0 99] {
        puts [format "  over %.3f ns (%s) %s (%s)" [lindex $slew 1] [lindex $slew 2] [get_full_name [lindex $slew 0 0]] [branch [lindex $slew 0]]]
    }
}

puts "check_clocks: $failures failed at the $corner corner"
if {$failures} { exit 1 }
