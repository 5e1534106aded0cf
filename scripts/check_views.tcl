# Liberty views of the block against the routed timing

# The step, the corner and the files
set top $::env(TOP)
set step $::env(VIEWS_STEP)
set corner $::env(VIEWS_CORNER)
set figures_file $::env(VIEWS_FIGURES)
set upper [string toupper $corner]

# Tolerance in ns
# The view's clock-to-output tables are linear between load points, and the wrapper's buffers give edges a few ps
# from the slews that the view was made with. A view of the wrong corner, or without the derate or the clock
# insertion, is off by 0.1 ns or more.
set tolerance 0.020

# Ports compared: every data port with a setup, hold or clock-to-output figure, and the ones printed in full
# The resets are left out: rst_core_n is bounded by a maximum delay and hresetn reaches registers of both clocks.
set groups {adc adc_* dm dm_* mac mac_* ahb ahb_* bist bist_* scan scan_*}
set shown {adc_data[0] adc_valid[0] dm_valid[0] dm_i[15] mac_event_valid[0] mac_event_code[2] ahb_haddr[2] ahb_hwdata[31] ahb_hrdata[0] ahb_hreadyout}

# Clock of a port: the AHB port and scan chain 15 are on hclk, the rest on clk_core
proc port_clock {name} {
    expr {[string match ahb_* $name] || $name in {scan_in[15] scan_out[15]} ? "hclk" : "clk_core"}
}

# Arrival in ns of a rising or falling edge at a pin, the earliest or the latest, or nothing at a held pin
proc arrival {pin edge delay} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $delay]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

# Set a zero budget on every compared port and measure its figures in ns at the block's own pins
# The figures count from the clock and data edges at the block's pins, so that the drivers in front of them
# (the constraints' driving cells in the flat timing, the wrapper's buffers) drop out. Clock uncertainty is
# set to zero on both sides. Inputs: setup and hold requirement for a rising and a falling input. Outputs:
# latest and earliest output edge after the clock edge.
set pathless {}
proc measure {input_ports output_ports prefix} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    foreach port [concat $input_ports $output_ports] {
        set clock [port_clock [get_full_name $port]]
        if {$port in $input_ports} {
            set_input_delay 0 -clock [get_clocks $clock] $port
        } else {
            set_output_delay 0 -clock [get_clocks $clock] $port
        }
    }
    sta::worst_slack_cmd max
    set found {}
    foreach port [concat $input_ports $output_ports] {
        set name [get_full_name $port]
        set clock [port_clock $name]
        set period [get_property [get_clocks $clock] period]
        set clock_pin [sta::find_pin $prefix$clock]
        set clock_early [arrival $clock_pin rise min]
        set clock_late [arrival $clock_pin rise max]
        set pin [sta::find_pin $prefix$name]
        if {$clock_early eq "" || $clock_late eq ""} { error "no clock arrival at $prefix$clock" }
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            if {$late eq "INF" || $early eq "INF" || [arrival $pin $edge max] eq ""} {
                dict set ::pathless $name 1
                continue
            }
            # A port that reaches no register, or is held by case analysis, reads a slack of exactly zero
            if {$late == 0 && $early == 0} {
                set direction [expr {$port in $input_ports ? "-${edge}_from" : "-${edge}_to"}]
                if {![llength [find_timing_paths $direction $port -group_path_count 1]]} {
                    dict set ::pathless $name 1
                    continue
                }
            }
            if {$port in $input_ports} {
                dict set found $name "setup $edge" [expr {$period + $clock_early - [arrival $pin $edge max] - $late}]
                dict set found $name "hold $edge" [expr {[arrival $pin $edge min] - $clock_late - $early}]
            } else {
                dict set found $name "latest $edge" [expr {$period - $late - $clock_late}]
                dict set found $name "earliest $edge" [expr {$early - $clock_early}]
            }
        }
    }
    return $found
}

# Pick the compared ports of a design
proc compared_ports {} {
    set inputs {}
    set outputs {}
    foreach {group pattern} $::groups {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
        }
    }
    return [list $inputs $outputs]
}

if {$step eq "routed"} {
    # Time the routed layout flat at the corner with the functional constraints
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) { read_lef $lef }
    read_liberty $::env(CELL_LIB_$upper)
    foreach lib $::env(MACRO_LIBS_$upper) { read_liberty $lib }
    puts "check_views: timing $::env(VIEWS_DEF) flat at the $corner corner"
    read_def $::env(VIEWS_DEF)
    read_spef $::env(VIEWS_SPEF)

    # Read the budgets against the clock alone, since the measurement replaces them, then propagate the clocks
    # The driving cells give way to the slews that they give, which the views were made with: a driving cell
    # adds its load-dependent delay inside the block, where the chip has its own driver outside it.
    proc set_driving_cell {args} {}
    read_sdc constraints/bbrx_func.sdc
    read_sdc $::env(VIEWS_SLEWS)
    set_propagated_clock [all_clocks]

    # Keep the clocks, derates, loads and held inputs for the wrapper, whose buffers stand in for the drivers
    set environment $figures_file.sdc
    write_sdc -no_timestamp -digits 4 $environment.all
    set handle [open $environment.all]
    set kept {}
    foreach command [split [string map [list "\\\n" " "] [read $handle]] \n] {
        if {[regexp {^\s*(create_clock|set_propagated_clock|set_timing_derate|set_load|set_case_analysis)\s} $command]} {
            lappend kept $command
        }
    }
    close $handle
    file delete $environment.all
    set handle [open $environment w]
    puts $handle [join $kept \n]
    close $handle

    lassign [compared_ports] inputs outputs
    set found [measure $inputs $outputs ""]
    set handle [open $figures_file w]
    puts $handle $found
    close $handle
    puts "check_views: [dict size $found] ports measured at the $corner corner into $figures_file"
    puts "check_views: ports that reach no register: [join [dict keys $pathless]]"
    exit 0
}

# Read the views with the corner's cells, and find the ports from the Liberty text
set view $::env(VIEWS_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(CELL_LIB_$upper)
read_liberty $view
set handle [open $view]
set text [read $handle]
close $handle
set buses {}
set singles {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)} $text] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        lappend singles $name
        dict set directions $name $direction
    }
}
set clocks [lmap {match name} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true} $text] { set name }]
puts "check_views: $view has [dict size $buses] buses, [llength $singles] single pins, clocks [join $clocks]"

# Write a wrapper that drives every input through the kit's buffers and takes every output to a port
set wrapper [file join [file dirname $figures_file] [file rootname [file tail $view]]_wrapper.v]
set ports {}
set declarations {}
set cells {}
set connections {}
foreach name $singles {
    set direction [dict get $directions $name]
    lappend ports $name
    lappend declarations "  $direction $name;"
    if {$direction eq "input" && $name ni {VDD VSS}} {
        set buffer [expr {$name in $clocks ? "sg13g2_buf_8" : "sg13g2_buf_2"}]
        lappend declarations "  wire ${name}_pin;"
        lappend cells "  $buffer drive_$name (.A($name), .X(${name}_pin));"
        lappend connections ".$name\(${name}_pin)"
    } else {
        lappend connections ".$name\($name)"
    }
}
dict for {base bits} $buses {
    set direction [dict get $directions $base]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    lappend ports $base
    lappend declarations "  $direction $range $base;"
    if {$direction eq "input"} {
        lappend declarations "  wire $range ${base}_pin;"
        foreach bit $bits { lappend cells "  sg13g2_buf_2 drive_${base}_$bit (.A($base\[$bit\]), .X(${base}_pin\[$bit\]));" }
        lappend connections ".$base\(${base}_pin)"
    } else {
        lappend connections ".$base\($base)"
    }
}
set handle [open $wrapper w]
puts $handle "module ${top}_wrapper ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle [join $cells \n]
puts $handle "  $top u_$top ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${top}_wrapper

# Hold the abstract's pins to the view's
set abstract_pins [llength [[[ord::get_db] findMaster $top] getMTerms]]
set view_pins [expr {[llength $singles] + [llength [concat {*}[dict values $buses]]]}]
puts "check_views: $::env(VIEWS_LEF) has $abstract_pins pins, the view $view_pins"
if {$abstract_pins != $view_pins} {
    puts "FAIL pins: the abstract and the view differ"
    exit 1
}
read_sdc $figures_file.sdc
puts "check_views: wrapper $wrapper with [llength $cells] buffers"

# Read the routed figures and measure the same in the wrapper
set handle [open $figures_file]
set routed [read $handle]
close $handle
lassign [compared_ports] inputs outputs
set modelled [measure $inputs $outputs u_$top/]
puts "check_views: ports of the view with no arc: [join [dict keys $pathless]]"
puts "check_views: [llength $inputs] inputs and [llength $outputs] outputs of the view against the routed layout at the $corner corner"
puts [format "check_views: tolerance %.3f ns" $tolerance]

# Compare every figure, printing the chosen ports in full, then each group's worst difference
set failures 0
set compared 0
foreach {group pattern} $groups {
    set worst -1.0
    set worst_label ""
    set count 0
    dict for {name figures} $routed {
        if {![string match $pattern $name]} continue
        incr count
        dict for {figure value} $figures {
            if {![dict exists $modelled $name $figure]} {
                puts "FAIL $group $name $figure: routed $value ns, no figure in the view"
                incr failures
                continue
            }
            set other [dict get $modelled $name $figure]
            set difference [expr {abs($other - $value)}]
            incr compared
            if {$difference > $worst} {
                set worst $difference
                set worst_label "$name $figure"
            }
            set ok [expr {$difference <= $tolerance}]
            if {!$ok} { incr failures }
            if {!$ok || $name in $shown} {
                puts [format "%s %-4s %-20s %-13s routed %7.3f  view %7.3f  difference %6.3f ns" \
                    [expr {$ok ? "PASS" : "FAIL"}] $group $name $figure $value $other $difference]
            }
        }
    }
    dict for {name figures} $modelled {
        if {[string match $pattern $name] && ![dict exists $routed $name]} {
            puts "FAIL $group $name: figures in the view, none in the routed layout"
            incr failures
        }
    }
    if {$count == 0} {
        puts "FAIL $group: no port measured"
        incr failures
        continue
    }
    puts [format "%s %-4s %3d ports, worst difference %.3f ns (%s)" \
        [expr {$worst <= $tolerance ? "PASS" : "FAIL"}] $group $count $worst $worst_label]
}
puts "check_views: $failures of $compared figures differ by more than $tolerance ns at the $corner corner ($view)"
exit [expr {$failures > 0}]
