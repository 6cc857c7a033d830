source scripts/load_design.tcl

foreach name {CHECK_FROM CHECK_TO} {
    if {![info exists ::env($name)]} {
        puts "path_compare: FAIL $name is not set"
        exit 2
    }
}

# a pin or port, or an instance whose clock pin or data inputs the path then uses
proc path_point {name} {
    foreach query {get_pins get_ports get_cells} {
        set found [$query -quiet $name]
        if {[llength $found] == 1} { return $found }
    }
    puts "path_compare: FAIL no single pin, port or instance is named $name"
    exit 2
}
set from [path_point $::env(CHECK_FROM)]
set to [path_point $::env(CHECK_TO)]

set ends [find_timing_paths -from $from -to $to -path_delay max]
if {![llength $ends]} {
    puts "path_compare: FAIL no setup path from $::env(CHECK_FROM) to $::env(CHECK_TO)"
    exit 1
}
set end [lindex $ends 0]

report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {cap slew input_pins nets} -digits 2

# clock latencies
set launch_pins [lreverse [[$end path] pins]]
set start_index [lsearch -exact $launch_pins [$end startpoint]]
set capture_path [$end target_clk_path]
if {$start_index < 1 || $capture_path in {"" NULL}} {
    puts "path_compare: FAIL the path is not timed from one register clock pin to another"
    exit 1
}
set capture_pins [lreverse [$capture_path pins]]
set launch_clock_pin [lindex $launch_pins [expr {$start_index - 1}]]
set capture_clock_pin [lindex $capture_pins end]
set launch_latency [get_property $launch_clock_pin arrival_max_rise]
set capture_latency [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
set pessimism [expr {[$end check_crpr] * 1e12}]
puts [format "latency launch  %8.2f ps at %s (late)" $launch_latency [get_full_name $launch_clock_pin]]
puts [format "latency capture %8.2f ps at %s (early)" $capture_latency [get_full_name $capture_clock_pin]]
puts [format "latency pessimism removed %.2f ps, skew on the path %.2f ps" \
    $pessimism [expr {$launch_latency - $capture_latency - $pessimism}]]
puts [format "slack %.2f ps, arrival %.2f ps, required %.2f ps" [get_property $end slack] \
    [expr {[$end data_arrival_time] * 1e12}] [expr {[$end data_required_time] * 1e12}]]

# cells and the nets that they drive, by branch
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set branches [list \
    launch [lrange $launch_pins 0 [expr {$start_index - 2}]] \
    data [lrange $launch_pins [expr {$start_index - 1}] end] \
    capture $capture_pins]
foreach {branch pins} $branches {
    set listed {}
    foreach pin $pins {
        set port [$pin is_top_level_port]
        set driver [expr {$port ? [get_property $pin direction] eq "input" : [get_property $pin direction] eq "output"}]
        if {!$port} {
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {$name ni $listed} {
                lappend listed $name
                set inst [sta::sta_to_db_inst $cell]
                set location [$inst getLocation]
                puts [format "cell %-7s %-60s %-22s %9.3f %9.3f %-3s %s" $branch $name [get_property $cell ref_name] \
                    [expr {[lindex $location 0] / double($micron)}] [expr {[lindex $location 1] / double($micron)}] \
                    [$inst getOrient] [$inst getPlacementStatus]]
            }
        }
        if {!$driver} continue
        set net [get_nets -of_objects $pin]
        set wire [[sta::sta_to_db_net $net] getWire]
        set length [expr {$wire in {"" NULL} ? 0.0 : [$wire getLength] / double($micron)}]
        puts [format "net  %-7s %-60s loads %3d pins %7.3f fF wire %7.3f fF routed %8.3f um" $branch [get_full_name $net] \
            [llength [get_pins -of_objects $net -filter "direction == input"]] \
            [expr {[$net pin_capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}] $length]
    }
}
