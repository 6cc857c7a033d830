source scripts/load_design.tcl

set limit 30.0
set block [ord::get_db_block]

proc is_null {object} {
    return [expr {$object eq "NULL" || $object eq ""}]
}

# The capture register of a lane is the first flop behind the port, through any delay or buffer cells.
proc capture_pins {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_null [$inst findITerm CLK]]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            continue
        }
        if {$depth == 0} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && ![is_null [$output getNet]]} {
                lappend found {*}[capture_pins [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Both sides count from the same ideal edge at the port drivers, so the data ports lose their
# window offset here. The driver model's delay then stands in both the data and the clock delay.
foreach bus {stg1_data stg2_data} clock {stg1_fclk stg2_fclk} {
    set_input_delay 0 -clock $clock [get_ports "$bus\[*\]"]
}

set failed 0
set worst 0.0
foreach bus {stg1_data stg2_data} clock {stg1_fclk stg2_fclk} {
    for {set lane 0} {$lane < 16} {incr lane} {
        set port "$bus\[$lane\]"
        set bterm [$block findBTerm $port]
        if {[is_null $bterm] || [is_null [$bterm getNet]]} {
            puts "lane_skew: FAIL port $port is missing or unconnected"
            exit 1
        }
        set captures [capture_pins [$bterm getNet] 8]
        if {[llength $captures] != 1} {
            puts "lane_skew: FAIL $port reaches [llength $captures] flops ($captures), expected one"
            exit 1
        }
        set data_pin [get_pins [lindex $captures 0]]
        set clock_pin [get_pins "[file dirname [lindex $captures 0]]/CLK"]
        if {[lsearch -exact [get_full_name [get_property $clock_pin clocks]] $clock] < 0} {
            puts "lane_skew: FAIL capture flop of $port is not clocked by $clock"
            exit 1
        }

        set clock_delay [get_property $clock_pin arrival_max_rise]
        set data_rise [get_property $data_pin arrival_max_rise]
        set data_fall [get_property $data_pin arrival_max_fall]
        foreach value [list $clock_delay $data_rise $data_fall] {
            if {![string is double -strict $value]} {
                puts "lane_skew: FAIL no arrival at the capture flop of $port"
                exit 1
            }
        }
        set difference [expr {$data_rise - $clock_delay}]
        if {abs($data_fall - $clock_delay) > abs($difference)} {
            set difference [expr {$data_fall - $clock_delay}]
        }
        set verdict [expr {abs($difference) <= $limit ? "ok" : "over"}]
        if {$verdict eq "over"} { set failed 1 }
        if {abs($difference) > abs($worst)} { set worst $difference }
        puts [format "%-14s data %7.1f / %7.1f ps  clock %7.1f ps  difference %+7.1f ps  %s" \
            $port $data_rise $data_fall $clock_delay $difference $verdict]
    }
}

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "lane_skew: %s worst lane difference %+.1f ps (limit %.0f) at %s, parasitics %s" \
    $verdict $worst $limit $corner $parasitics]
exit $failed
