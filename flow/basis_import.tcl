source flow/settings.tcl
source flow/libraries.tcl
source flow/scenes.tcl
source flow/queries.tcl
source flow/regions.tcl
source flow/report.tcl
source flow/scan.tcl
set build $::env(BUILD_DIR)
set_thread_count $thread_count

read_db $::env(BASIS_START)
set ::clock_tree_built 1
read_modes
source flow/rc.tcl
set db [ord::get_db]
set block [ord::get_db_block]

remove_fillers
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_list [open $build/basis_start.cells w]
dict for {name entry} $start_cells {
    lassign $entry master location
    puts $start_list [list $name $master {*}$location]
}
close $start_list
set start_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# edits from the netlist difference
proc must_find {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {[is_null $found]} { error "basis import: no [string tolower $kind] $name" }
    return $found
}

set clock_classes {}
set clock_class_of {}
set near {}
set new_flops {}
set removed_flops {}
set edits [open $::env(BASIS_EDITS)]
while {[gets $edits line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        clock_class { dict set clock_classes [lindex $fields 1] [lrange $fields 2 end] }
        cell {
            odb::dbInst_create $block [$db findMaster [lindex $fields 2]] [lindex $fields 1]
        }
        flop {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $fields 2]] [lindex $fields 1]]
            lappend new_flops $inst
        }
        net { odb::dbNet_create $block [lindex $fields 1] }
        connect {
            lassign $fields - inst_name pin net_name
            set iterm [[must_find Inst $inst_name] findITerm $pin]
            if {![is_null [$iterm getNet]]} { $iterm disconnect }
            $iterm connect [must_find Net $net_name]
        }
        clock { dict set clock_class_of [lindex $fields 1] [lindex $fields 2] }
        near { dict set near [lindex $fields 1] [lindex $fields 2] }
        remove { lappend removed_flops [must_find Inst [lindex $fields 1]] }
    }
}
close $edits
puts "basis import: [llength $new_flops] new flops, [llength $removed_flops] flops removed"

# The next step of a chain from a net, through hold buffers and inverters: the SI pin or scan_out
# port that it reaches, and the first load on the net that leads there.
proc scan_step {net} {
    set front [list [list $net ""]]
    for {set level 0} {$level < 12 && [llength $front]} {incr level} {
        set next {}
        foreach entry $front {
            lassign $entry net first
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port $bterm [expr {$first eq "" ? $bterm : $first}]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set lead [expr {$first eq "" ? $iterm : $first}]
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list pin $iterm $lead] }
                if {[is_buffer $load]} {
                    set output [$load findITerm Y]
                    if {![is_null [$output getNet]]} { lappend next [list [$output getNet] $lead] }
                }
            }
        }
        set front $next
    }
    return ""
}

# the place of the driver of a flop's scan input: a cell, or a scan_in port
proc scan_source_point {inst} {
    set net [[$inst findITerm SI] getNet]
    set driver [$net getFirstOutput]
    if {![is_null $driver]} { return [[$driver getInst] getLocation] }
    set box [[lindex [$net getBTerms] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc chain_successor {inst} {
    scan_step [[$inst findITerm QN] getNet]
}

# removed flops leave their chain, whose next step takes their scan input
foreach inst $removed_flops {
    set source [[$inst findITerm SI] getNet]
    set lead [lindex [chain_successor $inst] 2]
    if {$lead ne ""} {
        $lead disconnect
        $lead connect $source
    }
    odb::dbInst_destroy $inst
}

# dead logic, swept back from every net that lost its loads
proc has_loads {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc is_dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_flop $inst]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {![is_null $net] && [has_loads $net]} { return 0 }
    }
    return [expr {$outputs > 0}]
}

set removed_cells 0
set gone {}
set queue [$block getInsts]
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        if {[dict exists $gone $inst] || ![is_dead $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[is_null $net] || [$net isSpecial]} continue
            if {[$iterm isInputSignal]} { lappend inputs $net }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![is_null $net] && ![$net isSpecial] && [$iterm isOutputSignal]} {
                $iterm disconnect
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
            }
        }
        odb::dbInst_destroy $inst
        dict set gone $inst 1
        incr removed_cells
        foreach net [lsort -unique $inputs] {
            set driver [net_driver $net]
            if {$driver ne ""} { lappend next [$driver getInst] }
        }
    }
    set queue $next
}
set empty 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        incr empty
    }
}
puts "basis import: $removed_cells dead cells and $empty empty nets removed"
global_connect

# A new cell whose output has the values of a gate of the start begins at that gate's place. The
# others begin at the mean of the cells that they connect to, new ones included once they have one.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
set placed {}
set at_old_place 0
foreach inst $new_cells {
    if {![dict exists $near [$inst getName]]} continue
    lassign [lindex [dict get $start_cells [dict get $near [$inst getName]]] 1] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
    incr at_old_place
}
puts "basis import: $at_old_place of [llength $new_cells] new cells at the place of a gate with the same values"
set free_cells [lmap inst $new_cells { if {[dict exists $placed $inst]} continue; set inst }]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $free_cells {
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[is_null $net] || [$net isSpecial]} continue
            set terms [$net getITerms]
            if {[llength $terms] > 40} continue
            foreach other $terms {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {![dict exists $start_cells [$neighbour getName]] && ![dict exists $placed $neighbour]} continue
                lassign [$neighbour getLocation] neighbour_x neighbour_y
                set x [expr {$x + $neighbour_x}]
                set y [expr {$y + $neighbour_y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                foreach bpin [$bterm getBPins] {
                    set box [$bpin getBBox]
                    set x [expr {$x + [$box xMin]}]
                    set y [expr {$y + [$box yMin]}]
                    incr count
                }
            }
        }
        if {!$count} continue
        $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
set core [$block getCoreArea]
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
        $inst setPlacementStatus PLACED
    }
}

# Unchanged cells are held while the new ones are spread to the flow's density from those
# starting places, and legalized. Legalizing alone packed them up to 88% around their old places.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
global_placement -incremental -density $place_density
detailed_placement
dict for {inst status} $held { $inst setPlacementStatus $status }

# New flops take the clock leaf, scan enable and chain place of a nearby flop with the same clock,
# ahead of it in its chain. A leaf takes a few new loads at most unless its branch has no other,
# and a chain grows past the balanced length of its domain only where the branch leaves no choice.
set chain_of {}
set chain_length {}
dict for {clock count} $scan_chains {
    for {set chain [dict get $scan_chain_first $clock]} {$chain < [dict get $scan_chain_first $clock] + $count} {incr chain} {
        set length 0
        set step [scan_step [chain_head $block $chain]]
        while {[lindex $step 0] eq "pin"} {
            set inst [[lindex $step 1] getInst]
            dict set chain_of $inst $chain
            incr length
            set step [chain_successor $inst]
        }
        dict set chain_length $chain $length
    }
}
puts "basis import: chains before [dict values $chain_length]"

set domain_of_new {}
set domain_total {}
foreach inst $new_flops {
    set anchors [lmap name [dict get $clock_classes [dict get $clock_class_of [$inst getName]]] { $block findInst $name }]
    set domain [clock_port_of [[lindex $anchors 0] findITerm CLK]]
    dict set domain_of_new $inst [list $domain $anchors]
    dict incr domain_total $domain
}
set limits {}
dict for {domain count} $domain_total {
    set first [dict get $scan_chain_first $domain]
    for {set chain $first} {$chain < $first + [dict get $scan_chains $domain]} {incr chain} {
        incr count [dict get $chain_length $chain]
    }
    dict set limits $domain [expr {int(ceil(double($count) / [dict get $scan_chains $domain]))}]
}

set new_flops [lsort -command {apply {{a b} {
    expr {[llength [lindex [dict get $::domain_of_new $a] 1]] - [llength [lindex [dict get $::domain_of_new $b] 1]]}
}}} $new_flops]
set new_loads_per_leaf 4
# A branch whose flops all lie in full chains lets one of them grow this much longer.
set chain_slack 16
set leaf_loads {}
foreach inst $new_flops {
    lassign [dict get $domain_of_new $inst] domain anchors
    set limit [dict get $limits $domain]
    lassign [$inst getLocation] x y
    set ranked [lsort -integer -index 0 [lmap anchor $anchors {
        if {![dict exists $chain_of $anchor]} continue
        lassign [$anchor getLocation] anchor_x anchor_y
        list [expr {abs($anchor_x - $x) + abs($anchor_y - $y)}] $anchor
    }]]

    # Chain places go by the scan wire that the insertion adds, from the flop's scan source to
    # the new flop and on to the flop, less the wire it replaces.
    set by_insertion [lsort -integer -index 0 [lmap entry $ranked {
        set anchor [lindex $entry 1]
        lassign [$anchor getLocation] anchor_x anchor_y
        lassign [scan_source_point $anchor] source_x source_y
        set added [expr {abs($source_x - $x) + abs($source_y - $y) + [lindex $entry 0]
                         - abs($source_x - $anchor_x) - abs($source_y - $anchor_y)}]
        list $added $anchor
    }]]
    set chosen ""
    set slack_limit [expr {$limit + $chain_slack}]
    foreach {leaf_limit chain_limit} [list $new_loads_per_leaf $limit 1000000 $limit $new_loads_per_leaf $slack_limit 1000000 $slack_limit] {
        foreach entry $by_insertion {
            set anchor [lindex $entry 1]
            set leaf [[$anchor findITerm CLK] getNet]
            if {[dict exists $leaf_loads $leaf] && [dict get $leaf_loads $leaf] >= $leaf_limit} continue
            if {[dict get $chain_length [dict get $chain_of $anchor]] >= $chain_limit} continue
            set chosen $anchor
            break
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { error "basis import: no flop near [$inst getName] can take it into its chain" }

    # The leaf comes from the nearest flop of the branch, whichever chain takes the flop. A leaf
    # taken with the chain place reached 90 um from its buffer and broke the clock slew limit.
    set leaf ""
    foreach leaf_limit [list $new_loads_per_leaf 1000000] {
        foreach entry $ranked {
            set candidate [[[lindex $entry 1] findITerm CLK] getNet]
            if {[dict exists $leaf_loads $candidate] && [dict get $leaf_loads $candidate] >= $leaf_limit} continue
            set leaf $candidate
            break
        }
        if {$leaf ne ""} break
    }
    dict incr leaf_loads $leaf
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$chosen findITerm SE] getNet]
    set scan_in [$chosen findITerm SI]
    set source [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $source
    $scan_in connect [[$inst findITerm QN] getNet]
    set chain [dict get $chain_of $chosen]
    dict set chain_of $inst $chain
    dict incr chain_length $chain
}
puts "basis import: new flops on [dict size $leaf_loads] clock leaves"

# Where a branch has no leaf near a new flop, the far flops of that leaf get a buffer of their own,
# a copy of the leaf's buffer driven from the same net and placed among them.
set leaf_reach 30000
set far_loads {}
foreach inst $new_flops {
    set leaf [[$inst findITerm CLK] getNet]
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} { dict lappend far_loads $leaf $inst }
}
set copies 0
dict for {leaf flops} $far_loads {
    set driver [[$leaf getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$driver getMaster] basis_clkbuf_[incr copies]]
    set copy_net [odb::dbNet_create $block basis_clknet_$copies]
    $copy_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr sum_x $x
        incr sum_y $y
        [$flop findITerm CLK] connect $copy_net
    }
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    $copy setLocation [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]
    $copy setPlacementStatus PLACED
    puts "basis import: [llength $flops] new flops of [$leaf getName] on basis_clkbuf_$copies"
}
if {$copies > 0} {
    set held {}
    foreach inst [$block getInsts] {
        if {[string match basis_clkbuf_* [$inst getName]]} continue
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst status} $held { $inst setPlacementStatus $status }
}

# chains as they now run, each traced from its scan_in to its scan_out
set chains [open $build/scan_chains.txt w]
dict for {clock count} $scan_chains {
    for {set chain [dict get $scan_chain_first $clock]} {$chain < [dict get $scan_chain_first $clock] + $count} {incr chain} {
        set members {}
        set step [scan_step [chain_head $block $chain]]
        while {[lindex $step 0] eq "pin"} {
            lappend members [[lindex $step 1] getInst]
            set step [chain_successor [lindex $members end]]
        }
        if {[lindex $step 0] ne "port" || [[lindex $step 1] getName] ne "scan_out\[$chain\]"} {
            error "basis import: chain $chain does not reach scan_out\[$chain\]"
        }
        set leaves [lsort -unique [lmap inst $members { [[$inst findITerm CLK] getNet] getName }]]
        set line [format "chain %2d %-9s %5d flops, %4d clock leaves, first %s, last %s" $chain $clock [llength $members] \
            [llength $leaves] [[lindex $members 0] getName] [[lindex $members end] getName]]
        puts $line
        puts $chains $line
    }
}
close $chains

# what changed against the start
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        incr moved
    }
}
set removed 0
dict for {name entry} $start_cells {
    if {[is_null [$block findInst $name]]} { incr removed }
}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {[dict exists $start_nets [$net getName]] && [dict get $start_nets [$net getName]] eq $pins} continue
    lappend touched [$net getName]
}
set out [open $build/basis_import.nets w]
puts $out [join $touched \n]
close $out
puts "basis import: $added cells added, $removed removed, $moved moved, [llength $touched] nets changed"

estimate_parasitics -placement
report_timing_summary $build/basis_import

write_db $build/basis_import.odb
write_def $build/basis_import.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/basis_import.v
