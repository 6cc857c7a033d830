source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$memory_master.lef
read_verilog $build/synth.v
link_design ncal
read_sdc $constraint_dir/func.sdc
source flow/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting utilization of the netlist with scan
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + double([$twin getWidth] - [$master getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
}
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
if {![info exists die_width]} {
    source flow/outline.tcl
    # from the areas as outline.txt records them, so that the floorplan check derives the same
    set recorded [lmap area [list $cell_area $scan_growth $macro_area] { format %.1f $area }]
    lassign [outline_from_area [expr [join $recorded +]] \
        [expr {double([$site getHeight]) / $dbu}] [expr {double([$site getWidth]) / $dbu}]] die_width die_height
}
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $build/outline.txt w]
puts $outline [format "cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]
puts $outline [format "core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    $die_width $die_height [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
close $outline

source flow/macros.tcl

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/pins.tcl
source flow/pdn.tcl
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M4-$signal_layer_max
source flow/fences.tcl
source flow/scan.tcl
swap_scan_flops

write_db $build/floorplan.odb
write_def $build/floorplan.def
