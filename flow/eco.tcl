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

# parasitics of the routed database, by the flow's own extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.before.spef
read_spef $build/eco.before.spef
report_timing_summary $build/eco.before

proc cell_list {block} {
    lsort [lmap inst [$block getInsts] { list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] }]
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY] }]]
    }
    return $pins
}

set cells_before [cell_list $block]
set pins_before [net_pins $block]
global_route -start_incremental

# slew, setup and hold misses, by the same repairs as the flow's
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin

# An input whose port buffer the repairs after the tree took away meets logic directly, so it
# gets a buffer again beside its pin, kept from later repairs.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[is_null $net] || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set direct 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {!$direct} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {double([$box xCenter]) / [$block getDbUnitsPerMicron]}] \
        [expr {double([$box yCenter]) / [$block getDbUnitsPerMicron]}]]
    set name [regsub -all {[\[\]]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name ${name}port -net_name ${name}port]
    set_dont_touch [get_full_name $buffer]
    puts "change stage: port [$bterm getName] buffered again by [get_full_name $buffer]"
}

# Nets that the router left with a rule violation in the routed database are routed again, with
# every net whose pins span the violation within 1 um, since the router repeats its choice when
# only the violating net is free.
set violating {}
set windows {}
set units [$block getDbUnitsPerMicron]
set report [open $build/final.drc.rpt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni $violating} { lappend violating $name }
        }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend windows [lmap value [list [expr {$x0 - 1}] [expr {$y0 - 1}] [expr {$x1 + 1}] [expr {$y1 + 1}]] \
            { expr {round($value * $units)} }]
    }
}
close $report
if {[llength $windows] > 0} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [is_null [$net getWire]] || [$net getName] in $violating} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {[lindex $xs end] >= $wx0 && [lindex $xs 0] <= $wx1 && [lindex $ys end] >= $wy0 && [lindex $ys 0] <= $wy1} {
                lappend violating [$net getName]
                break
            }
        }
    }
}

set changed [expr {[cell_list $block] ne $cells_before}]
set rerouted [expr {$changed || [llength $violating] > 0}]
if {!$rerouted} {
    puts "change stage: no cell changed, so the routed database passes through with its wires"
} else {
    if {$changed} {
        remove_fillers
        puts "repair cells joined to the receiver fences: [adopt_fence_cells $block $fences]"
        detailed_placement
    }

    # Nets whose pins were added, removed or moved lose their wires and are routed again, and so do
    # the nets of the routed database's violations.
    set touched {}
    if {$changed} {
        dict for {name pins} [net_pins $block] {
            if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
            lappend touched $name
        }
    }
    foreach name $violating {
        if {$name ni $touched} { lappend touched $name }
    }
    foreach name $touched {
        set net [$block findNet $name]
        if {![is_null [$net getWire]]} { odb::dbWire_destroy [$net getWire] }
    }
    puts "change stage: [llength [cell_list $block]] cells against [llength $cells_before],\
        [llength $touched] nets routed again, [llength $violating] of them at violations"
    global_route -end_incremental
    detailed_route -output_drc $build/eco.drc.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -verbose 1
    if {[file size $build/eco.drc.rpt] > 0} { error "change stage: the router left violations, see $build/eco.drc.rpt" }

    if {$changed} {
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
    }
}

write_db $build/eco.odb
write_def $build/eco.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] $build/eco.v

if {$rerouted} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
} else {
    file copy -force $build/eco.before.spef $build/eco.spef
}
report_timing_summary $build/eco
