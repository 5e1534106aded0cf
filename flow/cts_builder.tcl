# Clock tree of a derivative from the tree builder alone, sourced by cts.tcl
#
# The builder balances the trees behind the clock gates against the rest and copies gates where that pays. The
# memories' clock pins come off the port first: each hangs through a buffer of its own, midway to the ungated tree
# net close by whose time puts it macro_lead ahead of its earliest read register.

set root [[$block findBTerm clk_core] getNet]
set memories {}
foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend memories $iterm }
}
foreach iterm $memories { $iterm disconnect }
puts "Clock clk_core: [llength $memories] memory pins taken off the port"

# Price the builder's wires on the layers that the tree above its leaves is routed on
set_routing_layers -signal $signal_layers -clock $builder_layers
clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $leaf_cluster -sink_clustering_max_diameter $leaf_diameter \
    -max_skew $builder_max_skew -clone_clock_gates

# Route the tree's nets above the leaves at double width and spacing
# The builder's own rule only doubles the spacing, and its nets of 0.8 to 2 mm at single width left up to 0.26 ns of
# slew at the slow corner on the first routed layout.
create_ndr -name clock_double -width [list Metal2:Metal5 $clock_wire_width] -spacing [list Metal2:Metal5 $clock_wire_spacing]
set wide_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]] && ![is_gate [$iterm getInst]]} { set leaf 1; break }
    }
    if {$leaf || [driver_of $net] eq "NULL"} continue
    assign_ndr -ndr clock_double -net [$net getName]
    incr wide_nets
}
puts "Wide clock wires: $wide_nets nets above the leaves"

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# A memory may hang only on the ungated tree, reached from the port through buffers alone: one hung behind a clock
# gate in the first routed layout was clocked only while the gate's stage ran, and the equivalence check found it
set ::candidates {}
set queue [list $root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} continue
        set output [output_net [$iterm getInst]]
        if {$output eq "NULL"} continue
        dict set ::candidates [$output getName] [list $output {*}[net_timing $output]]
        lappend queue $output
    }
}
set ::gate_reach $memory_reach
set buffers 0
foreach iterm $memories { dict lappend memory_pins [$iterm getInst] $iterm }
dict for {macro pins} $memory_pins {
    set box [[$macro findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set wanted [memory_wanted $macro]
    set chosen [hang $pins $x $y $wanted clk_core_tmem_[incr buffers] middle]
    puts [format "Memory %s: wants %.3f ns, onto %s" [$macro getName] $wanted $chosen]
}

# Stitch the core clock's chains again along the tree
estimate_parasitics -placement
order_scan_chains

# Repair hold and setup with the built tree
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $placed_setup_margin
detailed_placement
check_placement

# Report latency and skew of both clocks
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -clock clk_core > $reports/cts_latency.rpt
report_checks -path_delay min_max -group_path_count 5 -digits 3 > $reports/cts_paths.rpt
