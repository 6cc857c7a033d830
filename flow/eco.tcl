source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/regions.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/final.odb
set ::clock_tree_built 1
read_modes
source flow/rc.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# Timing uses the sign-off run's parasitics where that run judged this very database, and the
# flow's own extraction otherwise.
if {[file exists $eco_parasitics/SS.spef] && [file mtime $eco_parasitics/SS.spef] > [file mtime $build/final.odb]} {
    foreach mode {func shift} {
        read_spef -corner ${mode}_slow $eco_parasitics/SS.spef
        read_spef -corner ${mode}_fast $eco_parasitics/FF.spef
    }
    puts "parasitics of the sign-off run in $eco_parasitics"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco.before.spef
    read_spef $build/eco.before.spef
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY] }]]
    }
    return $pins
}

remove_fillers
set before [net_pins $block]
global_route -start_incremental

# Slew and hold misses that sign-off reports are mended here, by the same repairs as the flow's.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
puts "repair cells joined to the receiver fences: [adopt_fence_cells $block $fences]"
detailed_placement

# Nets whose pins were added, removed or moved lose their wires and are routed again.
set touched 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {![is_null [$net getWire]]} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "nets changed by the change stage: $touched"
global_route -end_incremental
detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/final.v

remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_timing_summary $build/eco
