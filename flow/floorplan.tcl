# Floorplan of bbrx

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up cell and macro area, each flip-flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Cell area %.0f um2 with scan flops, macro area %.0f um2, %d macros" $cell_area $macro_area [llength $macros]]

# Size the die at the aspect ratio so that the core starts at the target utilization
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set margin [expr {($margin_x + $margin_y) / 2.0}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin * (1.0 + $aspect_ratio)}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * (4.0 * $margin * $margin - $core_target))) / (2.0 * $aspect_ratio)}]
set rows [expr {int(round(($height - 2.0 * $margin_y) / $row_height))}]
set sites [expr {int(round(($aspect_ratio * $height - 2.0 * $margin_x) / $site_width))}]
# A block whose outline was handed off keeps its rows and sites, so that a later synthesis cannot move its edges
if {[llength $core_rows_sites] == 2} { lassign $core_rows_sites rows sites }
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, %d rows of %d sites, starting utilization %.1f%%" \
    $die_width $die_height $core_width $core_height $rows $sites [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] -site $site

# Make tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set_routing_layers -signal $signal_layers -clock $clock_layers

# Snap a core coordinate to the site or row grid
proc snap {value step} {
    expr {round($value / $step) * $step}
}
proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# Place the strips of each channel band, data flowing west to east
set big_height 118.78
set small_height 64.36
set strip_width 784.48
set free_width [expr {$core_width - 2.0 * $strip_width}]
if {$free_width < 150.0} {
    error "core width $core_width um leaves $free_width um beside the two strips"
}
set preamble_x [expr {$margin_x + [snap [expr {$west_share * $free_width}] $site_width]}]
set second_x [expr {$margin_x + [snap [expr {($west_share + $middle_share) * $free_width + $strip_width}] $site_width]}]
# One band a channel, channel 0 to the north
set channels [expr {[llength $macros] / 4}]
set band_height [expr {$core_height / $channels}]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_chan\\?\[(\d+)\\?\]} $name -> channel] || ![regexp {\.(u_pbuf0|u_pbuf1|u_fftbuf|u_chest)\.} $name -> role]} {
        error "macro $name is not one of a channel's four memories"
    }
    set middle [expr {($channels - 1 - $channel) * $band_height + $band_height / 2.0}]
    set preamble_y [snap [expr {$middle - $strip_gap / 2.0 - $big_height}] $row_height]
    set second_y [snap [expr {$middle - $estimator_channel / 2.0 - $small_height}] $row_height]
    switch $role {
        u_pbuf1 { set x $preamble_x; set y $preamble_y; set orient R0 }
        u_pbuf0 { set x $preamble_x; set y [snap_up [expr {$preamble_y + $big_height + $strip_gap}] $row_height]; set orient MX }
        u_fftbuf { set x $second_x; set y $second_y; set orient MX }
        u_chest { set x $second_x; set y [snap_up [expr {$second_y + $small_height + $estimator_channel}] $row_height]; set orient R0 }
    }
    place_macro -macro_name $name -location [list $x [expr {$margin_y + $y}]] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Placed %s %s at %.2f %.2f to %.2f %.2f" $name $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Cut the rows under the macros with a halo
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep global placement out of the narrow channels between macros
foreach first $macros {
    foreach second $macros {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap [expr {double([$b yMin] - [$a yMax]) / $dbu}]
        set overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        if {$gap > 0 && $gap < $narrow_channel && $overlap > 0} {
            set x1 [expr {double(max([$a xMin], [$b xMin])) / $dbu}]
            set x2 [expr {double(min([$a xMax], [$b xMax])) / $dbu}]
            create_blockage -region [list $x1 [expr {double([$a yMax]) / $dbu}] $x2 [expr {double([$b yMin]) / $dbu}]] -soft
            puts [format "Soft blockage over the %.2f um channel between %s and %s" $gap [$first getName] [$second getName]]
        }
        set gap [expr {double([$b xMin] - [$a xMax]) / $dbu}]
        set overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        if {$gap > 0 && $gap < $narrow_channel && $overlap > 0} {
            set y1 [expr {double(max([$a yMin], [$b yMin])) / $dbu}]
            set y2 [expr {double(min([$a yMax], [$b yMax])) / $dbu}]
            create_blockage -region [list [expr {double([$a xMax]) / $dbu}] $y1 [expr {double([$b xMin]) / $dbu}] $y2] -soft
            puts [format "Soft blockage over the %.2f um channel between %s and %s" $gap [$first getName] [$second getName]]
        }
    }
}

# Bits of a packed port, by index
proc port_bits {port first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$port\[$bit\]" }
    return $names
}

# ADC samples on the west edge, channel 0 in the north band, antenna 0 in each band's upper half
set quarter [expr {$die_height / $channels / 2.0}]
for {set channel 0} {$channel < $channels} {incr channel} {
    set top [expr {$die_height - $channel * 2.0 * $quarter}]
    set_io_pin_constraint -pin_names [concat [port_bits adc_data [expr {48 * $channel}] [expr {48 * $channel + 23}]] "adc_valid\[$channel\]"] \
        -region left:[expr {$top - $quarter}]-$top
    set_io_pin_constraint -pin_names [port_bits adc_data [expr {48 * $channel + 24}] [expr {48 * $channel + 47}]] \
        -region left:[expr {$top - 2.0 * $quarter}]-[expr {$top - $quarter}]
}

# Demapper streams and MAC events on the east edge, each channel beside its band
for {set channel 0} {$channel < $channels} {incr channel} {
    set top [expr {$die_height - $channel * 2.0 * $quarter}]
    set names [list "dm_valid\[$channel\]" "dm_last\[$channel\]" "mac_event_valid\[$channel\]"]
    set names [concat $names [port_bits dm_i [expr {16 * $channel}] [expr {16 * $channel + 15}]]]
    set names [concat $names [port_bits dm_q [expr {16 * $channel}] [expr {16 * $channel + 15}]]]
    set names [concat $names [port_bits dm_weight [expr {12 * $channel}] [expr {12 * $channel + 11}]]]
    set names [concat $names [port_bits dm_carrier [expr {6 * $channel}] [expr {6 * $channel + 5}]]]
    set names [concat $names [port_bits mac_event_code [expr {3 * $channel}] [expr {3 * $channel + 2}]]]
    set names [concat $names [port_bits mac_event_metric [expr {8 * $channel}] [expr {8 * $channel + 7}]]]
    set_io_pin_constraint -pin_names $names -region right:[expr {$top - 2.0 * $quarter}]-$top
}

# AHB slave, fabric clock and resets at the middle of the south edge, BIST to both sides, scan anywhere south
set names [lmap port [get_ports {hclk hresetn rst_core_n ahb_* scan_en scan_mode}] {get_name $port}]
set_io_pin_constraint -pin_names $names -region bottom:[expr {0.38 * $die_width}]-[expr {0.62 * $die_width}]
set_io_pin_constraint -pin_names [lmap port [get_ports bist_*] {get_name $port}] -region bottom:[expr {0.12 * $die_width}]-[expr {0.88 * $die_width}]
set_io_pin_constraint -pin_names [lmap port [get_ports {scan_in* scan_out*}] {get_name $port}] -region bottom:*

# Core clock on the north edge next to the north-east corner
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list [expr {$die_width - $clock_pin_offset}] $die_height] -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

save_stage floorplan
