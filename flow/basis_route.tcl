source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/regions.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/basis_import.odb
set ::clock_tree_built 1
read_modes
source flow/rc.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY] }]
}

# The import changed these nets in another session, so each is reconnected here, where the
# incremental global route sees it.
global_route -start_incremental
set changed_nets {}
set names [open $build/basis_import.nets]
foreach name [split [string trim [read $names]] \n] {
    set net [$block findNet $name]
    if {[is_null $net]} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
    dict set changed_nets $name 1
}
close $names

# Only cells of the changed units and new cells may be resized or moved, in repair as in legalizing.
set changed_unit {^(u_search|u_regbank)\.|^basis_|^_\d+_$|^[^.]+\$_}
set held {}
foreach inst [$block getInsts] {
    if {[regexp $changed_unit [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# slew, setup and hold at both corners on placement estimates
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
dict for {inst status} $held { $inst setDoNotTouch 0 }

# repair cells carry the change's prefix
set renamed 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst rename basis_[$inst getName]
    incr renamed
}
puts "basis route: $renamed repair cells"
puts "repair cells joined to the receiver fences: [adopt_fence_cells $block $fences]"

detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }

# Nets changed by the import or whose pins were added, removed or moved lose their wires.
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $changed_nets $name] && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {![is_null [$net getWire]]} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name 1
}
puts "basis route: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/basis.congestion.rpt

# Repair again on the global routes, with the margins of the flow's routing stage. Hold repaired
# on placement estimates alone came out at +1 ps after routing.
estimate_parasitics -global_routing
report_timing_summary $build/basis_global_route_before
global_route -start_incremental
foreach inst [dict keys $held] {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
foreach inst [dict keys $held] { $inst setDoNotTouch 0 }
set renamed 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    $inst rename basis_[$inst getName]
    incr renamed
}
puts "basis route: $renamed repair cells on global routes"
puts "repair cells joined to the receiver fences: [adopt_fence_cells $block $fences]"
detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }
set retouched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {![is_null [$net getWire]]} { odb::dbWire_destroy [$net getWire] }
    dict set rerouted $name 1
    incr retouched
}
puts "basis route: $retouched nets changed by the repair on global routes"
global_route -end_incremental -congestion_report_file $build/basis.congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $build/basis_global_route
# BASIS_GLOBAL_ONLY stops here, to judge a change at global route before the long detailed route
if {[info exists ::env(BASIS_GLOBAL_ONLY)]} { exit }

detailed_route -output_drc $build/basis.drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1
if {[file size $build/basis.drc.rpt] > 0} { error "change stage: the router left violations, see $build/basis.drc.rpt" }

filler_placement $fill_cells
global_connect
check_placement -verbose

# against the start: cells added, removed, moved and resized, and the free area taken
set start_cells {}
set start_area 0.0
set units [$block getDbUnitsPerMicron]
set cells [open $build/basis_start.cells]
while {[gets $cells line] >= 0} {
    lassign $line name master x y
    dict set start_cells $name [list $master $x $y]
    set size [[ord::get_db] findMaster $master]
    set start_area [expr {$start_area + [$size getWidth] * double([$size getHeight]) / ($units * $units)}]
}
close $cells
set counts {added 0 removed 0 moved 0 resized 0}
set strays {}
set area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($units * $units)}]
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $start_cells $name] start_master x y
    set kinds {}
    if {[list $x $y] ne [$inst getLocation]} { lappend kinds moved }
    if {$start_master ne $master} { lappend kinds resized }
    foreach kind $kinds {
        dict incr counts $kind
        if {![regexp $changed_unit $name]} { lappend strays "$kind $name" }
    }
}
dict for {name entry} $start_cells {
    if {[is_null [$block findInst $name]]} {
        dict incr counts removed
        if {![regexp $changed_unit $name]} { lappend strays "removed $name" }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set record [open $build/basis.changes.txt w]
foreach line [list \
    "cells added [dict get $counts added], removed [dict get $counts removed], moved [dict get $counts moved], resized [dict get $counts resized]" \
    "nets routed again [dict size $rerouted]" \
    [format "cell area %.1f um2 against %.1f at the start, %.1f of the start's %.1f um2 of free area taken" $area $start_area \
        [expr {$area - $start_area}] [expr {$core_area - $start_area}]] \
    [format "utilization %.1f%% against %.1f%%, without fill" [expr {100 * $area / $core_area}] [expr {100 * $start_area / $core_area}]] \
    "cells without the changed units' names that were moved, resized or removed (listed below): [llength $strays]"] {
    puts "basis route: $line"
    puts $record $line
}
foreach stray $strays { puts $record "    $stray" }
close $record

write_db $build/basis.odb
write_def $build/basis.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/basis.v

# timing on the extracted wires, counted without fill
remove_fillers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/basis.spef
read_spef $build/basis.spef
report_timing_summary $build/basis
file delete $build/basis.scenes.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -format end -group_path_count 1 >> $build/basis.scenes.txt
}
