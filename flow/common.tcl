# Common set-up of the layout stages

source [file join [file dirname [info script]] settings.tcl]

# Read the kit, at the slow corner, and at the fast one too where a stage asks for both corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
if {[info exists ::both_corners] && $::both_corners} {
    define_corners slow fast
    read_liberty -corner slow $::env(CELL_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -corner slow $lib }
    read_liberty -corner fast $::env(CELL_LIB_FAST)
    foreach lib $::env(MACRO_LIBS_FAST) { read_liberty -corner fast $lib }
} else {
    read_liberty $::env(CELL_LIB_SLOW)
    foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty $lib }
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
