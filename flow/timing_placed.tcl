# Timing of the placed bbrx

source [file join [file dirname [info script]] common.tcl]

# Read the placed design, keeping what the constraints say about objects they do not find
read_db $results/place_detail.odb
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC); read_sdc $::env(PLACED_SDC) }
puts $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $reports/timing_placed.rpt
set handle [open $report w]

# Worst and total negative setup slack of each clock
foreach clock {clk_core hclk} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
    puts $handle [format "WNS %-8s %8.3f ns  TNS %10.3f ns  %d failing endpoints" $clock $worst $tns [llength $paths]]
}

# Capture loop: the controller's registers and what they load in the antenna paths
source [file join [file dirname [info script]] capture_loop.tcl]
lassign [capture_loop_registers] capture antenna
proc worst {paths} { worst_slack $paths }
puts $handle [format "Capture loop %8.3f ns from the %d controller registers" \
    [worst [find_timing_paths -from $capture -path_delay max -group_path_count 1]] [llength $capture]]
puts $handle [format "Capture loop %8.3f ns into the controller registers" \
    [worst [find_timing_paths -to $capture -path_delay max -group_path_count 1]]]
puts $handle [format "Capture loop %8.3f ns from the controller into the antenna paths" \
    [worst [find_timing_paths -from $capture -to $antenna -path_delay max -group_path_count 1]]]

# Flow checks: unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies
set faults {}
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} { lappend faults [string trim $unconstrained] }
foreach line [split $sdc_messages \n] {
    if {[regexp {not found|does nothing} $line]} { lappend faults "constraints: $line" }
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "macro [$inst getName] is [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "macro [$inst getName] is off the manufacturing grid" }
        foreach other $macros {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "macro [$inst getName] overlaps another"
            }
        }
        lappend macros $box
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend faults "supply $net: $message" }
}

# Negative setup slack fails unless the pending list names placed timing, of every block or of this one
set pending_rows {}
set pending [open $::env(PENDING_FILE)]
foreach line [split [read $pending] \n] {
    if {[regexp {^\s*([^#\s]\S*)} $line -> name]} { lappend pending_rows $name }
}
close $pending
foreach clock {clk_core hclk} {
    set worst [get_property [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0] slack]
    if {$worst < 0 && "timing_placed" ni $pending_rows && "timing_placed:$::env(TOP)" ni $pending_rows} {
        lappend faults [format "setup slack %.3f ns on %s, and %s does not list timing_placed:%s" $worst $clock $::env(PENDING_FILE) $::env(TOP)]
    }
}

puts $handle "Check: [expr {[llength $faults] ? "[llength $faults] faults" : "no unconstrained endpoint, unmatched constraint, illegal macro, unconnected supply or unlisted setup miss"}]"
foreach fault [lrange $faults 0 49] { puts $handle "  $fault" }
close $handle

# Worst paths, in full
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -from $capture -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -to $capture -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -from $capture -to $antenna -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $report

if {[llength $faults]} {
    error "[llength $faults] flow checks failed, first: [lindex $faults 0]"
}
