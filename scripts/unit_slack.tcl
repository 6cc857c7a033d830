source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
read_db $::env(CHECK_DB)
read_sdc $constraint_dir/func.sdc
source flow/rc.tcl
estimate_parasitics -placement

# setup endpoints by path group and unit: worst slack, failing, and below the margin
set margin [expr {[info exists ::env(CHECK_MARGIN)] ? $::env(CHECK_MARGIN) : 64.0}]
set out [open $::env(CHECK_OUT) w]
puts $out [format "%-10s %-18s %9s %8s %10s" group unit worst failing "below $margin"]
foreach clock {core_clk stg1_fclk stg2_fclk reg_clk} {
    set units {}
    foreach path [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        set unit [unit_of [get_full_name [get_property $path endpoint]]]
        if {![dict exists $units $unit]} { dict set units $unit [list $slack 0 0] }
        lassign [dict get $units $unit] worst failing below
        if {$slack < 0} { incr failing }
        if {$slack < $margin} { incr below }
        dict set units $unit [list [expr {min($worst, $slack)}] $failing $below]
    }
    dict for {unit figures} $units {
        lassign $figures worst failing below
        puts $out [format "%-10s %-18s %9.1f %8d %10d" $clock $unit $worst $failing $below]
    }
}
close $out
