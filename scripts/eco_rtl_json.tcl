# Word-level netlist of the RTL

yosys -import
foreach lib $::env(MACRO_LIBS_SLOW) { read_liberty -lib $lib }
read_liberty -lib $::env(CELL_LIB_SLOW)

# Read the file list, whose paths count from the repository or from the list's folder
set sources {}
set handle [open $::env(RTL_LIST)]
foreach word [split [read $handle]] {
    if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} continue
    if {![file exists $word]} { set word [file join [file dirname $::env(RTL_LIST)] $word] }
    lappend sources $word
}
close $handle
read_slang --top $::env(TOP) {*}$sources

# Drop the assertions, whose sampling registers are no design state
yosys hierarchy -top $::env(TOP)
yosys chformal -remove
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys write_json $::env(RTL_JSON)
