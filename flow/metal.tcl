source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $::env(METAL_START)
set ::clock_tree_built 1
read_modes
source flow/rc.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

proc cell_list {block} {
    lsort [lmap inst [$block getInsts] {
        list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
    }]
}

proc wire_length {net} {
    set wire [$net getWire]
    expr {[is_null $wire] ? 0 : [$wire getLength]}
}

# the rewiring, found on the database's own netlist
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/metal_start.v
exec python3 flow/metal_change.py --netlist $build/metal_start.v --liberty {*}$::env(METAL_LIBERTY) \
    --macro fakeregfile_64x64 --edits $build/metal.edits >@ stdout 2>@ stderr

set cells_before [cell_list $block]
set units [$block getDbUnitsPerMicron]
global_route -start_incremental

# each pin leaves the net that the rewiring names, for the new one
set touched {}
set edits [open $build/metal.edits]
while {[gets $edits line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line inst_name pin old new
    set inst [$block findInst $inst_name]
    if {[is_null $inst]} { error "metal change: no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[is_null $net] || [$net getName] ne $old} { error "metal change: $inst_name/$pin is not on $old" }
    set target [$block findNet $new]
    if {[is_null $target]} { error "metal change: no net $new" }
    $iterm disconnect
    $iterm connect $target
    foreach name [list $old $new] {
        if {![dict exists $touched $name]} {
            dict set touched $name [wire_length [$block findNet $name]]
        }
    }
    puts "metal change: $inst_name/$pin moved from $old to $new"
}
close $edits

# Only the touched nets lose their wires. The grid and the other nets keep theirs.
dict for {name length} $touched {
    set wire [[$block findNet $name] getWire]
    if {![is_null $wire]} { odb::dbWire_destroy $wire }
}
puts "metal change: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/metal.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $build/metal_global_route

detailed_route -output_drc $build/metal.drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
if {[file size $build/metal.drc.rpt] > 0} { error "metal change: the router left violations, see $build/metal.drc.rpt" }

# every cell, fill included, keeps its master, place and orientation
set cells_after [cell_list $block]
if {$cells_after ne $cells_before} { error "metal change: the cells differ from the start" }
set record [open $build/metal.changes.txt w]
puts $record "cells added 0, removed 0, moved 0, resized 0 ([llength $cells_after] cells with fill, taps and macros)"
puts $record "nets routed again [dict size $touched]"
puts $record "net  wire length before (um)  after (um)"
dict for {name length} $touched {
    puts $record [format "%s  %.2f  %.2f" $name [expr {double($length) / $units}] \
        [expr {double([wire_length [$block findNet $name]]) / $units}]]
}
close $record
puts [exec cat $build/metal.changes.txt]

write_db $build/metal.odb
write_def $build/metal.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/metal.v

# timing on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/metal.spef
read_spef $build/metal.spef
report_timing_summary $build/metal
file delete $build/metal.scenes.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $build/metal.scenes.txt
}
