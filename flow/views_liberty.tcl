# Liberty model of the routed block at one corner

set top $::env(TOP)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work

# Read the kit at this corner alone, so that no arc takes another corner's delay
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
set upper [string toupper $corner]
read_liberty $::env(CELL_LIB_$upper)
foreach lib $::env(MACRO_LIBS_$upper) { read_liberty $lib }
read_def $::env(VIEWS_DEF)
read_spef [file rootname $::env(VIEWS_DEF)]_$corner.spef

# Constrain the model from the written functional mode without drivers or port budgets, but with the drivers' slews
# A driving cell on the clock port would add its delay to every arc, and the chip drives the pins itself.
set handle [open $views/${top}_func.sdc]
set commands [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle
set kept {}
set derates {}
foreach command $commands {
    set verb [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$verb in {set_driving_cell set_input_delay set_output_delay}} continue
    if {$verb eq "set_timing_derate"} { lappend derates $command }
    lappend kept $command
}
if {![llength $derates]} { error "$views/${top}_func.sdc sets no timing derate" }
set model_sdc $work/${top}_${corner}_model.sdc
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $model_sdc
read_sdc $work/${top}_${corner}_slews.sdc

# Write the tool's model, which leaves out the derate
set raw $work/${top}_${corner}_raw.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $raw
set handle [open $raw]
set lines [split [string trimright [read $handle] \n] \n]
close $handle

# Find each setup and hold value of the raw model: port, clock, check, edge of the data and line
set arcs {}
set pin ""
set clock ""
set check ""
set edge ""
set index 0
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
        set check [expr {$type eq "setup_rising" ? "setup" : ($type eq "hold_rising" ? "hold" : "")}]
        if {$check eq "" && [regexp {^(setup|hold|recovery|removal|skew|non_seq)_} $type]} {
            error "raw model: $pin has a $type arc, which the derate is not added to"
        }
    } elseif {[regexp {^\s*(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
        if {$template ne "scalar"} { error "raw model: $pin has a $check table, where one value was expected" }
    } elseif {$check ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
        lappend arcs [list $pin $clock $check $edge $value $index]
    }
    incr index
}
puts "Raw model: [llength $arcs] setup and hold values"

# Margin of a port's worst path to the clock, from a zero input delay: the setup margin is the period less the
# slack and the hold margin the negative slack
proc port_margin {port clock check edge by_path} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$by_path} {
        set slack INF
        foreach path [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay -group_path_count 1] {
            set slack [expr {min($slack, [get_property $path slack])}]
        }
    } else {
        set slack [get_property [get_ports $port] slack_${delay}_$edge]
    }
    if {$slack eq "INF"} { return "" }
    return [expr {$check eq "setup" ? [get_property [get_clocks $clock] period] - $slack : -$slack}]
}

# Measure every value with the derate off, where it must equal the raw model, and again with the derate on
# A port's slack covers every path from it, so a port whose worst path ends elsewhere (a maximum delay to an
# unclocked pin, or another clock) is measured on its paths to the arc's clock instead.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clocks [lsort -unique [lmap arc $arcs { lindex $arc 1 }]]
set by_path {}
set derated {}
set mismatches {}
foreach state {nominal derated} {
    if {$state eq "nominal"} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
    } else {
        foreach command $derates { eval $command }
    }
    foreach clock $clocks {
        set ports {}
        foreach arc $arcs { if {[lindex $arc 1] eq $clock} { lappend ports [lindex $arc 0] } }
        set ports [lsort -unique $ports]
        set_input_delay 0 -clock [get_clocks $clock] [get_ports $ports]
        foreach arc $arcs {
            lassign $arc port arc_clock check edge value
            if {$arc_clock ne $clock} continue
            set key [lrange $arc 0 3]
            if {$state eq "nominal"} {
                set margin [port_margin $port $clock $check $edge 0]
                if {$margin eq "" || abs($margin - $value) > 0.001} {
                    dict set by_path $key 1
                    set margin [port_margin $port $clock $check $edge 1]
                    if {$margin eq "" || abs($margin - $value) > 0.001} {
                        lappend mismatches "$port $check $edge to $clock: raw $value, measured [expr {$margin eq "" ? "no path" : $margin}]"
                    }
                }
            } else {
                set margin [port_margin $port $clock $check $edge [dict exists $by_path $key]]
                if {$margin eq ""} { error "$port $check $edge to $clock: no path with the derate on" }
                dict set derated $key $margin
            }
        }
        unset_input_delay -clock [get_clocks $clock] [get_ports $ports]
    }
    puts "Measured [llength $arcs] values $state"
}
puts "Measured [dict size $by_path] values on the paths to their clock"
if {[llength $mismatches]} {
    puts [join $mismatches \n]
    error "[llength $mismatches] values of the raw model were not reproduced with the derate off"
}

# Write the model with the derated setup and hold values
set added 0.0
foreach arc $arcs {
    lassign $arc port clock check edge value index
    set margin [dict get $derated [lrange $arc 0 3]]
    set added [expr {max($added, $margin - $value)}]
    lset lines $index [regsub {values\("[^"]+"\)} [lindex $lines $index] [format {values("%.5f")} $margin]]
}
set note "Setup and hold include the block's timing derate. Delay arcs are nominal at this corner."
set header_index [lsearch -regexp $lines {^\s*comment\s*:}]
if {$header_index < 0} { error "raw model has no comment attribute" }
lset lines $header_index [regsub {:\s*".*"} [lindex $lines $header_index] ": \"$note\""]
set model $views/${top}_$corner.lib
set handle [open $model w]
puts $handle "/* Generated by make views (flow/views_liberty.tcl) at the $corner corner from the routed $top; do not edit */"
puts $handle [join $lines \n]
close $handle
puts [format "Wrote %s: %d setup and hold values, the derate adds up to %.3f ns" $model [llength $arcs] $added]
