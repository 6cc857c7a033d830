source flow/settings.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/floorplan.odb
read_sdc $constraint_dir/func.sdc
source flow/rc.tcl

# first placement, to order the scan chains
global_placement -timing_driven -density $place_density

source flow/scan.tcl
set chains [open $build/scan_chains.txt w]
foreach line [stitch_scan_chains] {
    puts $line
    puts $chains $line
}
close $chains

global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
source flow/gates.tcl

estimate_parasitics -placement
source flow/report.tcl
report_timing_summary $build/place

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/place.v
