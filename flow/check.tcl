source flow/settings.tcl
source flow/queries.tcl
set build $::env(BUILD_DIR)
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc judge {name ok detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc um {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# outline and utilization
set aspect [expr {double([$core dx]) / [$core dy]}]
judge aspect [expr {abs($aspect - $core_aspect) < 0.01}] [format "core %s x %s um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]
# The netlist's area with scan, from the floorplan stage, over this database's core.
set outline [read [open $build/outline.txt]]
if {![regexp {cells ([\d.]+) um2, scan growth ([\d.]+) um2, macros ([\d.]+) um2} $outline -> cells growth memory]} {
    error "no areas in $build/outline.txt"
}
# a grade without a fixed outline is held to the one derived from its synthesis
set outline_source settings
if {![info exists die_width]} {
    source flow/outline.tcl
    set site [[lindex [$block getRows] 0] getSite]
    lassign [outline_from_area [expr {$cells + $growth + $memory}] [um [$site getHeight]] [um [$site getWidth]]] \
        die_width die_height
    set outline_source synthesis
}
set fixed [expr {[um [$die dx]] == [format %.3f $die_width] && [um [$die dy]] == [format %.3f $die_height] &&
    [um [$core xMin]] == [format %.3f $die_margin] && [um [$core yMin]] == [format %.3f $die_margin]}]
judge outline $fixed [format "die %s x %s um, %s %.3f x %.3f um, margin %s um" [um [$die dx]] [um [$die dy]] \
    $outline_source $die_width $die_height $die_margin]
set starting [expr {($cells + $growth + $memory) / ([um [$core dx]] * [um [$core dy]])}]
judge utilization [expr {abs($starting - $core_utilization) <= $core_utilization_band}] \
    [format "%.1f%% of the core with scan before placement, %.0f%% to %.0f%% allowed" [expr {100 * $starting}] \
    [expr {100 * ($core_utilization - $core_utilization_band)}] [expr {100 * ($core_utilization + $core_utilization_band)}]]

set macros {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst }
}
puts [format "      placed utilization %.1f%%" [expr {100 * $area / ([$core dx] * double([$core dy]))}]]

# memories: orientation, south edge, east share, overlaps
set macro_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set want [expr {[string match *copy_a* $name] ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} { lappend macro_faults "$name [$inst getOrient], not $want" }
    if {[$box yMin] != [$core yMin]} { lappend macro_faults "$name not on the south edge" }
    if {[$box xMin] < [$core xMin] + (1 - $bank_share) * [$core dx] || [$box xMax] > [$core xMax]} {
        lappend macro_faults "$name outside the east [expr {round(100 * $bank_share)}]%"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$near xMin] && [$box xMin] < [$near xMax] && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
}
judge memories [expr {[llength $macros] == 2 * $bank_count && ![llength $macro_faults]}] \
    "[llength $macros] placed[expr {[llength $macro_faults] ? ": [lindex $macro_faults 0]" : ""}]"

# keep-outs around the memories
set intruders {}
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders [$inst getName]
        }
    }
}
judge keep-outs [expr {![llength $intruders]}] "[llength $intruders] cells inside a memory halo"

# pin sides
proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    return inside
}
proc pin_y {block name} { [[lindex [[$block findBTerm $name] getBPins] 0] getBBox] yMin }
proc pin_x {block name} { [[lindex [[$block findBTerm $name] getBPins] 0] getBBox] xMin }
set sides {stg* west core_* north rx_en north reg_* north dec_* east scan_* south}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            if {[edge_of $bterm] ne $side} { lappend misplaced "$name on [edge_of $bterm]" }
            break
        }
    }
    if {[string match scan_* $name] && [pin_x $block $name] > [$core xMin] + [$core dx] / 4} {
        lappend misplaced "$name east of the west quarter"
    }
}
foreach stage {1 2} {
    set clock [pin_y $block stg${stage}_fclk]
    if {!([pin_y $block "stg${stage}_data\[7\]"] < $clock && $clock < [pin_y $block "stg${stage}_data\[8\]"])} {
        lappend misplaced "stg${stage}_fclk not between lanes 7 and 8"
    }
}
if {[pin_y $block "stg2_data\[15\]"] > [pin_y $block "stg1_data\[0\]"]} { lappend misplaced "stage 2 above stage 1" }
if {abs([pin_x $block core_clk] - ([$core xMin] + [$core xMax]) / 2) > $dbu} { lappend misplaced "core_clk off the centre" }
judge pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 2] ", "] : "every port on its edge"}]

# routing layers and supply pins
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $signal_layer_max] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend high "[$bterm getName] on [[$box getTechLayer] getName]" }
            } elseif {$level > $top_signal} {
                lappend high "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
judge layers [expr {$signal_layer_max eq "M7" && $supply_pin_layer eq "M9" && ![llength $high]}] \
    "signals to $signal_layer_max, supply pins on $supply_pin_layer[expr {[llength $high] ? ": [lindex $high 0]" : ""}]"

# scan chains, traced from each scan_in through buffers and inverters
proc chain_step {net port} {
    set front [list $net]
    for {set level 0} {$level < 32 && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return $port }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
                if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && ![is_null [$output getNet]]} { lappend next [$output getNet] }
                }
            }
        }
        set front $next
    }
    return ""
}

set domains [flops_by_clock $block]
set domain_of {}
dict for {clock insts} $domains { foreach inst $insts { dict set domain_of [$inst getName] $clock } }
source flow/scan.tcl
set crossing [crossing_flops $block $domain_of]
set chained {}
set chain_faults {}
set expected {}
dict for {clock first} $scan_chain_first {
    for {set chain $first} {$chain < $first + [dict get $scan_chains $clock]} {incr chain} { dict set expected $chain $clock }
}
dict for {chain clock} $expected {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set next [chain_step $net $port]
    while {$next ne "" && $next ne $port} {
        if {[dict get $domain_of [$next getName]] ne $clock} { lappend chain_faults "chain $chain mixes in [$next getName]" }
        if {[dict exists $chained [$next getName]]} { lappend chain_faults "[$next getName] twice"; break }
        dict set chained [$next getName] $chain
        incr length
        set last $next
        set next [chain_step [[$next findITerm QN] getNet] $port]
    }
    if {$next ne $port} {
        lappend chain_faults "chain $chain does not reach $port"
    } elseif {$last eq "" || [dict exists $crossing [$last getName]]} {
        lappend chain_faults "chain $chain ends on a crossing flop or is empty"
    }
    puts [format "      chain %2d %-9s %5d flops" $chain $clock $length]
}
set unchained 0
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set master [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master]} continue
    if {![string match SDF* $master] || ![dict exists $chained [$inst getName]]} { incr unchained }
}
judge scan [expr {![llength $chain_faults] && !$unchained}] \
    "[dict size $chained] flops in [dict size $expected] chains, $unchained left out[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"

if {$failures} {
    error "$failures checks failed"
}
