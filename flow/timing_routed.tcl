# Timing of the routed bbrx, on extracted wires scaled as sign-off reads them at the slow and fast corners

# One corner a session, as sign-off times them
set corners $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] capture_loop.tcl]

set ::clock_tree_built 1
read_def $results/$stage.def
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted wires, scaled as sign-off reads them
load_extracted_wires $results/$stage

set report $reports/timing_${stage}_$corners.rpt
set handle [open $report w]
puts $handle "Timing of $stage at the $corners corner, extracted wires with [dict get $signoff_cap_scale $corners] times the capacitance"

# Worst and total negative slack of each check at each corner
foreach corner $corners {
    foreach {check delay} {Setup max Hold min} {
        set worst [worst_slack [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]]
        set failing [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path $failing { set tns [expr {$tns + [get_property $path slack]}] }
        puts $handle [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns  %d failing endpoints" $corner $check $worst $tns [llength $failing]]
    }
}

# Capture loop alone: setup and hold of every path from, into and within the controller, at each corner
lassign [capture_loop_registers] capture antenna
puts $handle [format "Capture loop: %d controller registers, %d antenna-path registers, clock period 6.250 ns" \
    [llength $capture] [llength $antenna]]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        puts $handle [format "Capture loop %-4s %-5s %8.3f ns from the controller, %8.3f ns into it, %8.3f ns from it into the antenna paths" \
            $corner $check \
            [worst_slack [find_timing_paths -from $capture -path_delay $delay -scenes $corner -group_path_count 1]] \
            [worst_slack [find_timing_paths -to $capture -path_delay $delay -scenes $corner -group_path_count 1]] \
            [worst_slack [find_timing_paths -from $capture -to $antenna -path_delay $delay -scenes $corner -group_path_count 1]]]
    }
}
close $handle

# Worst paths in full
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 3 -digits 3 >> $report
    report_checks -path_delay max -scenes $corner -from $capture -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay max -scenes $corner -to $capture -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
    report_checks -path_delay min -scenes $corner -from $capture -group_path_count 1 -format full_clock_expanded -digits 3 >> $report
}
