# Synthesis of bbrx

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# Read the kit
read_liberty $::env(CELL_LIB_SLOW)
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }

# Bar cells that layout alone places, and scan flops, which the scan step swaps in
set_dont_use $::env(DONT_USE_CELLS)

# Read the RTL from the file list, whose paths count from the repository or from the list
set list $::env(SYNTH_FILE_LIST)
set sources {}
set handle [open $list]
foreach word [split [read $handle]] {
    if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} continue
    if {![file exists $word]} { set word [file join [file dirname $list] $word] }
    lappend sources $word
}
close $handle
read_rtl -top $::env(TOP) {*}$sources

# Keep every register of the RTL by name and polarity so the sign-off checks pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $::env(TOP)

# Keep the instantiated clock gates, also the ones whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/$::env(TOP).v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt

# Count cells by kind
set counts [dict create cells 0 logic 0 buffers 0 inverters 0 ties 0 flops 0 gates 0 macros 0]
set areas [dict create logic 0.0 buffers 0.0 inverters 0.0 ties 0.0 flops 0.0 gates 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        set kind macros
    } elseif {[regexp {^sg13g2_(s?df|dlh|dll)} $master]} {
        set kind flops
    } elseif {[regexp {gcp_} $master]} {
        set kind gates
    } elseif {[regexp {_tie(hi|lo)} $master]} {
        set kind ties
    } elseif {[get_property $cell is_buffer]} {
        set kind buffers
    } elseif {[get_property $cell is_inverter]} {
        set kind inverters
    } else {
        set kind logic
    }
    dict incr counts cells
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cell_area [expr {[dict get $areas logic] + [dict get $areas inverters] + [dict get $areas flops] + [dict get $areas gates]}]
set handle [open $out/counts.rpt w]
puts $handle [format "%-26s %8s %12s" kind count area_um2]
foreach kind {flops gates logic inverters buffers ties macros} {
    puts $handle [format "%-26s %8d %12.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
puts $handle [format "%-26s %8d" all_cells [dict get $counts cells]]
puts $handle [format "%-26s %8d %12.1f" cells_without_buffers_ties \
    [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties] - [dict get $counts macros]}] $cell_area]
puts $handle [format "%-26s %8s %12.1f" standard_cell_area "" [expr {$cell_area + [dict get $areas buffers] + [dict get $areas ties]}]]
close $handle
puts [read [open $out/counts.rpt]]
