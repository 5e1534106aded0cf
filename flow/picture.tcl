# Layout picture of bbrx

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Draw inside the viewer, which only then has a layout to render
gui::show "source [file join [file dirname [info script]] picture_save.tcl]" false
exit
