proc unit_of {name} {
    if {[string first / $name] < 0} { return ports }
    set name [regsub {/[^/]+$} [string trimleft $name \\] {}]
    if {[regexp {^([^.]+)\.} $name -> unit]} { return [regsub {\\?\[\d+\\?\]$} $unit {}] }
    return "ncal (top)"
}

# Worst and total negative setup slack for each clock, and the worst endpoint of each unit.
proc report_timing_summary {prefix} {
    set out [open $prefix.timing.txt w]
    foreach clock {core_clk stg1_fclk stg2_fclk reg_clk} {
        set total 0.0
        set failing 0
        set units {}
        set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
            set unit [unit_of [get_full_name [get_property $path endpoint]]]
            if {![dict exists $units $unit]} { dict set units $unit $slack }
        }
        set worst [get_property [lindex $paths 0] slack]
        set line [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing %5d" $clock $worst $total $failing]
        puts $line
        puts $out $line
        dict for {unit slack} $units { puts $out [format "    %-24s worst %8.1f ps" $unit $slack] }
    }

    set area 0
    set cells 0
    set slvt 0
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    set line [format "cells %d without taps, SLVT %.1f%%, utilization %.1f%%" $cells [expr {100.0 * $slvt / $cells}] \
        [expr {100 * $area / ([$core dx] * double([$core dy]))}]]
    puts $line
    puts $out $line
    close $out
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $prefix.paths.txt
}
