# Capture loop of bbrx: the capture controller's registers and the antenna-path registers that they load

proc capture_loop_registers {} {
    set capture {}
    set antenna {}
    foreach register [all_registers -cells] {
        set name [get_full_name $register]
        if {[string match *u_capture* $name]} { lappend capture $register }
        if {[string match *g_ant* $name]} { lappend antenna $register }
    }
    if {[llength $capture] == 0 || [llength $antenna] == 0} {
        error "capture loop: [llength $capture] controller and [llength $antenna] antenna-path registers found"
    }
    return [list $capture $antenna]
}

proc worst_slack {paths} {
    if {[llength $paths] == 0} { error "capture loop: no timed path" }
    set slack 1e30
    foreach path $paths { set slack [expr {min($slack, [get_property $path slack])}] }
    return $slack
}
