# Clock network, scan paths and drive slack of a routed bbrx

# Read the routed layout at one corner, on the extracted wires of that corner
set corner $::env(BREAKDOWN_CORNER)
set out $::env(BREAKDOWN_OUT)
file mkdir $out
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
set upper [string toupper $corner]
read_liberty $::env(CELL_LIB_$upper)
foreach lib $::env(MACRO_LIBS_$upper) { read_liberty $lib }
read_def $::env(BREAKDOWN_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(BREAKDOWN_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Read [llength [$block getInsts]] instances at the $corner corner"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_capacitance {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_caps($key)
}
proc is_tree_cell {inst} {
    regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]
}

# Walk the core clock from its port: every tree cell with its driver, fanout, load pins and wire
set handle [open $out/clock_cells.tsv w]
puts $handle "instance\tcell\tdriver\tlevel\tgate\tfanout\tflops\tpin_ff\twire_ff\tx_um\ty_um\tarrival_ns"
set flops [open $out/clock_flops.tsv w]
puts $flops "flop\tleaf\tgate\tarrival_ns"
set queue [list [list [[$block findBTerm clk_core] getNet] port 0 -]]
set walked 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver level gate
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            set below [output_net $inst]
            set name [$inst getName]
            set inner $gate
            if {[string match *slgcp* [[$inst getMaster] getName]]} { set inner $name }
            set fanout 0
            set register_pins 0
            set pin_cap 0.0
            foreach load [$below getITerms] {
                if {![$load isInputSignal]} continue
                incr fanout
                set load_inst [$load getInst]
                if {![is_tree_cell $load_inst] && ![[$load_inst getMaster] isBlock]} { incr register_pins }
                set pin_cap [expr {$pin_cap + [pin_capacitance $load]}]
            }
            set sta_net [get_nets [$below getName]]
            set wire_cap [expr {[$sta_net wire_capacitance [sta::cmd_scene] max] * 1e15}]
            lassign [$inst getLocation] x y
            set input [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set arrival [get_property [get_pins $name/$input] arrival_max_rise]
            puts $handle [join [list $name [[$inst getMaster] getName] $driver $level $inner $fanout $register_pins \
                [format %.2f [expr {$pin_cap * 1000.0}]] [format %.2f $wire_cap] \
                [format %.1f [expr {$x / double($dbu)}]] [format %.1f [expr {$y / double($dbu)}]] [format %.4f $arrival]] \t]
            lappend queue [list $below $name [expr {$level + 1}] $inner]
            incr walked
        } elseif {![[$inst getMaster] isBlock]} {
            puts $flops [join [list [$inst getName] $driver $gate [format %.4f [get_property [get_pins [pin_name $iterm]] arrival_max_rise]]] \t]
        }
    }
}
close $handle
close $flops
puts "Clock network: $walked cells"

# Trace each scan input back to the flop or port that drives it, through the cells between them
set handle [open $out/scan_hops.tsv w]
puts $handle "capture\tlaunch\tcells\tcell_names\tcapture_clock_ns\tlaunch_clock_ns\thold_slack_ns\twire_ff"
set hops 0
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    set net [$scan_in getNet]
    set between {}
    set launch ""
    set length 0.0
    while {$launch eq ""} {
        set length [expr {$length + [[get_nets [$net getName]] wire_capacitance [sta::cmd_scene] max] * 1e15}]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] == 0} { error "scan input of [$inst getName] has no driver" }
            set launch "port:[[lindex [$net getBTerms] 0] getName]"
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] ne "" && [$cell findITerm SCD] ne "NULL"} {
            set launch [$cell getName]
            break
        }
        lappend between [$cell getName]
        set input ""
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} { lappend input $iterm }
        }
        if {[llength $input] != 1} { error "scan path into [$inst getName] passes [$cell getName] with [llength $input] inputs" }
        set net [[lindex $input 0] getNet]
    }
    set capture_clock [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    set launch_clock ""
    if {![string match port:* $launch]} { set launch_clock [format %.4f [get_property [get_pins $launch/CLK] arrival_min_rise]] }
    set slack [get_property [get_pins [$inst getName]/SCD] slack_min]
    puts $handle [join [list [$inst getName] $launch [llength $between] [join $between ,] [format %.4f $capture_clock] $launch_clock \
        [format %.4f $slack] [format %.1f $length]] \t]
    incr hops
}
close $handle
puts "Scan hops: $hops"

# Slack at the output of each logic cell larger than the smallest size
set handle [open $out/logic_slack.tsv w]
puts $handle "instance\tcell\tsetup_slack_ns\thold_slack_ns"
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_.*_([0-9]+)$} $master -> size] || $size < 2} continue
    if {[$inst findITerm CLK] ne "NULL" || [regexp {^(clk|hold|sg13g2_(fill|decap|tie|antenna))} [$inst getName]]} continue
    set output [output_net $inst]
    if {$output eq "NULL"} continue
    set pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set pin [pin_name $iterm] }
    }
    puts $handle [join [list [$inst getName] $master [format %.4f [get_property [get_pins $pin] slack_max]] [format %.4f [get_property [get_pins $pin] slack_min]]] \t]
    incr cells
}
close $handle
puts "Logic cells above the smallest size: $cells"
