# Scan flip-flop swap of bbrx

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Swap every flip-flop for its scan twin under the same name, with the enable on scan_en
# Until the chains are stitched, each scan input takes the flop's own data, so no input floats.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain]} continue
    set twin [dict get $scan_twins $plain]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
    dict incr swapped $twin
}
dict for {twin count} $swapped {
    puts "Swapped $count flip-flops to $twin"
}

# Fail on any flip-flop left without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}

save_stage scan_swap
