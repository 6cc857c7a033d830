source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/regions.tcl
source flow/lanes.tcl
source flow/report.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $build/place.odb
read_modes
source flow/rc.tcl
set block [ord::get_db_block]

# port buffers, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer
puts "port buffers joined to the receiver fences: [adopt_fence_cells $block $fences]"
detailed_placement

# The memory clock gates leave the clock net, so that the tree builder balances registers only.
set memory_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set memory 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set memory 1 }
    }
    if {!$memory} continue
    lappend memory_gates $inst
    [$inst findITerm CLK] disconnect
}
puts "memory clock gates taken off the tree: [llength $memory_gates]"

# register trees
# ASAP7 allows no width between one and five tracks on M5 to M7, so the trunks keep the minimum
# width at double spacing.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers
# The make include names the tool's option that bounds skew, where it has one.
set tree_options {}
if {[info exists ::env(TREE_SKEW_OPTION)]} { lappend tree_options $::env(TREE_SKEW_OPTION) $clock_max_skew }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$tree_options

# Each memory gate takes the place of a leaf buffer, so it hangs on the net that feeds the nearest
# leaf buffer of the gated branch, and its macro sees about the registers' insertion.
set leaves {}
foreach net [tree_nets [[[$block findInst u_dp_gate.u_icg] findITerm GCLK] getNet]] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} { lappend leaves [$driver getInst]; break }
    }
}
foreach gate $memory_gates {
    lassign [$gate getLocation] x y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
}
puts "memory clock gates hung on [llength $leaves] leaf buffers of the gated branch"

# An ICG is slower than a leaf buffer, so each gate then looks up its branch and keeps the net at
# which the arrival at its macro comes nearest the mean arrival at the gated registers.
estimate_parasitics -placement
set arrivals {}
foreach leaf $leaves {
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && [is_flop [$load getInst]]} {
            lappend arrivals [get_property [get_pins "[[$load getInst] getName]/CLK"] arrival_max_rise]
        }
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
foreach gate $memory_gates {
    set macro_pin ""
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} { set macro_pin "[[$load getInst] getName]/[[$load getMTerm] getName]" }
    }
    set net [[$gate findITerm CLK] getNet]
    set driver [net_driver $net]
    set wanted [expr {[get_property [get_pins [driver_pin $driver]] arrival_max_rise] - \
        ([get_property [get_pins $macro_pin] arrival_max_rise] - $register_mean)}]
    set best $net
    set gap [expr {abs([get_property [get_pins [driver_pin $driver]] arrival_max_rise] - $wanted)}]
    while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq ""} break
        set here [expr {abs([get_property [get_pins [driver_pin $driver]] arrival_max_rise] - $wanted)}]
        if {$here < $gap} {
            set best $net
            set gap $here
        }
    }
    if {$best ne [[$gate findITerm CLK] getNet]} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $best
    }
    puts [format "%-48s on %s" [$gate getName] [$best getName]]
}

# trunk rule on every clock net above the leaves
set trunks 0
foreach port {core_clk stg1_fclk stg2_fclk reg_clk} {
    foreach net [tree_nets [[$block findBTerm $port] getNet]] {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ([is_flop [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock])} { set leaf 1 }
        }
        if {$leaf} continue
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "clock trunk nets double spaced: $trunks"

# forwarded-clock trees into their fences
puts "cells joined to the receiver fences: [adopt_fence_cells $block $fences]"

# scan chains again, by clock leaf
source flow/scan.tcl
set chains [open $build/scan_chains.txt w]
foreach line [restitch_by_leaf] {
    puts $line
    puts $chains $line
}
close $chains

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# lane delay match
foreach stage {1 2} {
    for {set lane 0} {$lane < 16} {incr lane} {
        match_lane "stg${stage}_data\[$lane\]" rx$stage
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "repair cells joined to the receiver fences: [adopt_fence_cells $block $fences]"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $build/cts
report_clock_latency -scenes func_slow > $build/cts.clocks.txt
report_clock_latency -scenes func_fast >> $build/cts.clocks.txt
report_lanes $build/cts.lanes.txt

write_db $build/cts.odb
write_def $build/cts.def
