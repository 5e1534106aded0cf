# Router violations, antenna violations and unrouted signal nets of a routed stage

proc routing_counts {stage} {
    set drc $::reports/${stage}_drc.rpt
    detailed_route -check_only -output_drc $drc
    set violations 0
    if {[file exists $drc]} {
        set handle [open $drc]
        foreach line [split [read $handle] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr violations }
        }
        close $handle
    }
    set antennas [check_antennas -report_file $::reports/${stage}_antenna.rpt]

    # Signal nets with two or more pins and no wire
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    return [list $violations $antennas $unrouted]
}

proc write_routing_counts {handle counts} {
    lassign $counts violations antennas unrouted
    puts $handle "Router violations $violations"
    puts $handle "Antenna violations $antennas"
    puts $handle "Unrouted nets $unrouted"
}
