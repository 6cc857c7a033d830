source scripts/load_design.tcl

set skew_limit 80.0
set insertion_limit 350.0
set forwarded_limit 150.0

# Clock arrivals are the late rising ones, so skew and insertion both come from one analysis.
proc clock_arrivals {clock pins} {
    set arrivals {}
    foreach pin $pins {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL no arrival of $clock at [get_full_name $pin]"
            exit 1
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    return [lsort -real -index 0 $arrivals]
}

set failed 0

# core_clk at every register and macro clock pin
set sinks [all_registers -clock core_clk -clock_pins]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} { lappend macro_pins $pin }
    }
}
set arrivals [clock_arrivals core_clk [concat $sinks $macro_pins]]
if {[llength $macro_pins] == 0 || [llength $arrivals] < [llength $sinks]} {
    puts "clock_tree: FAIL core_clk reaches [llength $arrivals] pins, [llength $macro_pins] of them on macros"
    exit 1
}
set earliest [lindex $arrivals 0]
set latest [lindex $arrivals end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set insertion [lindex $latest 0]
puts [format "core_clk %d pins (%d on macros), earliest %.1f ps at %s, latest %.1f ps at %s" \
    [llength $arrivals] [llength $macro_pins] {*}$earliest {*}$latest]
foreach {name value limit} [list skew $skew $skew_limit insertion $insertion $insertion_limit] {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "clock_tree: %s core_clk %s %.1f ps (limit %.0f) at %s" $verdict $name $value $limit $corner]
}

# forwarded clocks
foreach clock {stg1_fclk stg2_fclk} {
    set arrivals [clock_arrivals $clock [all_registers -clock $clock -clock_pins]]
    if {[llength $arrivals] == 0} {
        puts "clock_tree: FAIL $clock reaches no register"
        exit 1
    }
    set insertion [lindex $arrivals end 0]
    set verdict [expr {$insertion <= $forwarded_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "clock_tree: %s %s insertion %.1f ps (limit %.0f) over %d pins, skew %.1f ps, at %s" \
        $verdict $clock $insertion $forwarded_limit [llength $arrivals] \
        [expr {$insertion - [lindex $arrivals 0 0]}] $corner]
}

puts "clock_tree: [expr {$failed ? "FAIL" : "PASS"}] at $corner, parasitics $parasitics"
exit $failed
