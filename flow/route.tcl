source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/regions.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/cts.odb
set ::clock_tree_built 1
read_modes
source flow/rc.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

global_route -congestion_report_file $build/route.congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
puts "repair cells joined to the receiver fences: [adopt_fence_cells $block $fences]"
detailed_placement
global_route -end_incremental -congestion_report_file $build/route.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $build/global_route

detailed_route -output_drc $build/route.drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

write_db $build/route.odb
write_def $build/route.def
