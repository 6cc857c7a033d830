source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/route.odb
set ::clock_tree_built 1
read_modes
source flow/rc.tcl

# fill every free site of the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# The final files are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final.v

drt::check_drc -output_file $build/final.drc.rpt

# timing on the extracted wires, counted without fill
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_timing_summary $build/final
file delete $build/final.scenes.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $build/final.scenes.txt
}
