# Common set-up of the layout stages

source [file join [file dirname [info script]] settings.tcl]

# Read the kit at the corners that a stage asks for: the slow one by default, both for hold repair, or the one
# corner that a timing session names, since a session with both loaded misreads some fast-corner paths
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {![info exists ::corners]} {
    set ::corners [expr {[info exists ::both_corners] && $::both_corners ? {slow fast} : {slow}}]
}
define_corners {*}$::corners
foreach corner $::corners {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(CELL_LIB_$upper)
    foreach lib $::env(MACRO_LIBS_$upper) { read_liberty -corner $corner $lib }
}

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# Read the checkpoint of a stage, with the layout constraints and the kit's wire values
proc open_stage {name} {
    read_db $::results/$name.odb
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Write the checkpoint of a stage, and its DEF for the open tools and sign-off
proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Extract the routed wires with the kit's rules and load a copy of them for each corner of the session, with
# sign-off's capacitance factor. The timer only sees extracted wires read back from SPEF: extract_parasitics alone
# leaves it on pin loads.
proc load_extracted_wires {prefix} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set nominal ${prefix}_[join $::corners _].nominal.spef
    write_spef $nominal
    foreach corner $::corners {
        set scale [dict get $::signoff_cap_scale $corner]
        set scaled ${prefix}_$corner.spef
        exec sed -E "s/^\\*C_UNIT +\[0-9.eE+-\]+ +PF/*C_UNIT $scale PF/" $nominal > $scaled
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF" $scaled}]} { error "the $corner copy of the wires has no C_UNIT of $scale PF" }
        read_spef -corner $corner $scaled
    }
}
