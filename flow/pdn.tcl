# Power grid of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

# Join the supply pins of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, Metal5 horizontal and TopMetal1 vertical stripes, pins on TopMetal1
# The Metal5 stripes lie midway between two rails, so that the stacked vias from the rails to TopMetal1 never pass through them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set ground_centre [expr {2.5 * $row_height}]
set power_centre [expr {$ground_centre + $metal5_pitch / 2.0}]
set metal5_spacing [expr {$power_centre - $ground_centre - $metal5_width}]
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -spacing $metal5_spacing \
    -offset [expr {$ground_centre - $metal5_width / 2.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Memory grids: Metal5 stripes across each macro onto its supply pins on Metal4, joined to TopMetal1
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -starts_with GROUND
add_pdn_stripe -grid memories -layer Metal5 -width $macro_metal5_width -pitch $macro_metal5_pitch -offset $macro_metal5_offset
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

# Fail on a supply that does not reach every pin
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

save_stage pdn
