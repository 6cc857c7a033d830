source flow/queries.tcl

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {[is_null $net]} {
        set block [$inst getBlock]
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Every flop takes its scan twin, with SE on scan_en and SI on its own QN until the chains are stitched.
# The twin has more pins, so swapMaster refuses it, and the flop is made anew under its own name.
proc swap_scan_flops {} {
    global scan_twins
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master]} continue
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
        dict for {pin net} $nets {
            if {![is_null $net]} { [$twin findITerm $pin] connect $net }
        }
        if {![is_null $group]} { $group addInst $twin }
        [$twin findITerm SE] connect $scan_enable
        [$twin findITerm SI] connect [output_net $twin QN]
        incr count
    }
    global_connect
    puts "scan: $count flops swapped"
}

# A flop whose data comes from another clock within a few gates: a synchroniser's first stage or a
# FIFO read register. No chain may end on one.
proc crossing_flops {block domain_of} {
    set found {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst] || ![dict exists $domain_of [$inst getName]]} continue
        set own [dict get $domain_of [$inst getName]]
        set front [list [[$inst findITerm D] getNet]]
        for {set level 0} {$level < 6 && [llength $front]} {incr level} {
            set next {}
            foreach net $front {
                if {[is_null $net]} continue
                set driver [net_driver $net]
                if {$driver eq ""} continue
                set source [$driver getInst]
                if {[dict exists $domain_of [$source getName]]} {
                    if {[dict get $domain_of [$source getName]] ne $own} { dict set found [$inst getName] 1 }
                    continue
                }
                foreach input [$source getITerms] {
                    if {[$input isInputSignal] && ![is_null [$input getNet]]} { lappend next [$input getNet] }
                }
            }
            set front $next
        }
    }
    return $found
}

# Removes a net that nothing reads, with the cells that drove only it (the tied scan outputs).
proc remove_unread {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
    }
    set driver [net_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [is_null [$iterm getNet]]} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_unread $input }
}

proc connect_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {![is_null $old]} {
        $bterm disconnect
        remove_unread $old
    }
    $bterm connect $net
}

# Chains by location: each domain's flops are cut into columns by x, and each chain runs up the
# west half of its column and down the east half, so both ends lie near the south edge.
proc stitch_scan_chains {} {
    global scan_chains scan_chain_first
    set block [ord::get_db_block]
    set domains [flops_by_clock $block]
    set domain_of {}
    dict for {clock insts} $domains {
        foreach inst $insts {
            if {[string match SDF* [[$inst getMaster] getName]]} { dict set domain_of [$inst getName] $clock }
        }
    }
    set crossing [crossing_flops $block $domain_of]
    set report {}

    dict for {clock count} $scan_chains {
        set flops [lmap inst [dict get $domains $clock] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set inst
        }]
        set flops [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]]
        set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
        for {set column 0} {$column < $count} {incr column} {
            set chain [expr {[dict get $scan_chain_first $clock] + $column}]
            set members [lrange $flops [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]]
            set half [expr {[llength $members] / 2}]
            set up [lsort -integer -index 1 [lmap entry [lrange $members 0 [expr {$half - 1}]] {
                list [lindex $entry 0] [lindex [[lindex $entry 1] getLocation] 1] [lindex $entry 1]
            }]]
            set down [lsort -integer -decreasing -index 1 [lmap entry [lrange $members $half end] {
                list [lindex $entry 0] [lindex [[lindex $entry 1] getLocation] 1] [lindex $entry 1]
            }]]
            set order [lmap entry [concat $up $down] { lindex $entry 2 }]

            for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
                if {![dict exists $crossing [[lindex $order $last] getName]]} break
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
            if {[is_null $previous]} {
                set previous [odb::dbNet_create $block "scan_in_$chain"]
                [$block findBTerm "scan_in\[$chain\]"] connect $previous
            }
            foreach inst $order {
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $previous
                set previous [output_net $inst QN]
            }
            connect_port $block "scan_out\[$chain\]" $previous
            lappend report [format "chain %2d %-9s %5d flops, first %s, last %s" $chain $clock [llength $order] \
                [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }
    return $report
}

# The net that feeds a chain's first flop from scan_in, past the port buffer.
proc chain_head {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} { return [[$inst findITerm Y] getNet] }
    }
    return $net
}

# The input pin that drives scan_out, the port buffer's where there is one.
proc chain_tail {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [is_buffer [$driver getInst]]} { return [[$driver getInst] findITerm A] }
    return ""
}

# Chains by clock leaf, after the tree. A step between flops of different leaves sees their skew
# as a hold miss, so each chain takes whole leaf clusters where it can, in a snake of cluster
# centres up the west half of its column and down the east half, and runs up or down each cluster
# with the snake. Chains keep their domain and their balanced length.
proc restitch_by_leaf {} {
    global scan_chains scan_chain_first
    set block [ord::get_db_block]
    set domains [flops_by_clock $block]
    set domain_of {}
    dict for {clock insts} $domains {
        foreach inst $insts {
            if {[string match SDF* [[$inst getMaster] getName]]} { dict set domain_of [$inst getName] $clock }
        }
    }
    set crossing [crossing_flops $block $domain_of]
    set report {}
    set old_nets {}

    dict for {clock count} $scan_chains {
        set clusters {}
        foreach inst [dict get $domains $clock] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set centres {}
        dict for {leaf insts} $clusters {
            set x 0.0
            set y 0.0
            foreach inst $insts {
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
            }
            lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $leaf]
        }
        set flops [concat {*}[lmap centre [lsort -real -index 0 $centres] {
            lsort -integer -index 1 [lmap inst [dict get $clusters [lindex $centre 2]] {
                list [lindex $centre 2] [lindex [$inst getLocation] 1] $inst
            }]
        }]]
        set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]

        for {set column 0} {$column < $count} {incr column} {
            set chain [expr {[dict get $scan_chain_first $clock] + $column}]
            set members [lrange $flops [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]]
            set groups {}
            foreach entry $members { dict lappend groups [lindex $entry 0] $entry }
            set ranked [lsort -real -index 0 [lmap centre $centres {
                if {![dict exists $groups [lindex $centre 2]]} continue
                set centre
            }]]
            set half [expr {[llength $ranked] / 2}]
            set order {}
            foreach centre [lsort -real -index 1 [lrange $ranked 0 [expr {$half - 1}]]] {
                lappend order {*}[lmap entry [lsort -integer -index 1 [dict get $groups [lindex $centre 2]]] { lindex $entry 2 }]
            }
            foreach centre [lsort -real -decreasing -index 1 [lrange $ranked $half end]] {
                lappend order {*}[lmap entry [lsort -integer -decreasing -index 1 [dict get $groups [lindex $centre 2]]] { lindex $entry 2 }]
            }

            for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
                if {![dict exists $crossing [[lindex $order $last] getName]]} break
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            set previous [chain_head $block $chain]
            set steps 0
            set leaf ""
            foreach inst $order {
                set si [$inst findITerm SI]
                lappend old_nets [[$si getNet] getName]
                $si disconnect
                $si connect $previous
                set previous [output_net $inst QN]
                set here [[[$inst findITerm CLK] getNet] getName]
                if {$here ne $leaf} { incr steps }
                set leaf $here
            }
            set tail [chain_tail $block $chain]
            if {$tail ne ""} {
                lappend old_nets [[$tail getNet] getName]
                $tail disconnect
                $tail connect $previous
            } else {
                connect_port $block "scan_out\[$chain\]" $previous
            }
            lappend report [format "chain %2d %-9s %5d flops, %4d leaf clusters, first %s, last %s" $chain $clock \
                [llength $order] $steps [[lindex $order 0] getName] [[lindex $order end] getName]]
        }
    }

    # buffers that fed only the old chain steps
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {[is_null $net]} continue
        set driver [net_driver $net]
        if {$driver ne "" && [is_buffer [$driver getInst]]} { remove_unread $net }
    }
    return $report
}
