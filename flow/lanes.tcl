# Pin-to-capture delays of a lane and its forwarded clock in one scene, from the setup path. Both
# include the port's driver model, which then cancels.
proc lane_delays {port scene} {
    with_output_to_variable text [list report_checks -through [get_ports $port] -scenes $scene \
        -path_delay max -format full -digits 3]
    if {![regexp {([-\d.]+)\s+[-\d.]+\s+\S\s+input external delay} $text -> external] ||
        ![regexp {([-\d.]+)\s+data arrival time} $text -> arrival]} {
        error "$port: no timed path in $scene"
    }
    set clock ""
    foreach {line delay} [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay \(propagated\)} $text] {
        set clock $delay
    }
    if {$clock eq ""} { error "$port: no propagated clock in $scene" }
    list [expr {$arrival - $external}] $clock
}

# the register behind a port, through its port buffer
proc capture_flop {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_flop [$iterm getInst]]} { return [$iterm getInst] }
            lappend loads [$iterm getInst]
        }
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} break
        set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    error "$port drives no capture register"
}

# Delay cells go in front of the capture register, inside the fence, until the lane's delay is
# within the tolerance of its clock's insertion at the slow corner.
proc match_lane {port fence} {
    global lane_delay_cell lane_match_tolerance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flop [capture_flop $port]
    lassign [$flop getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set name [regsub -all {[\[\]]} $port _]
    for {set count 0} {$count < 12} {incr count} {
        lassign [lane_delays $port func_slow] data clock
        if {$clock - $data <= $lane_match_tolerance} break
        set cell [insert_buffer -buffer_cell $lane_delay_cell -load_pins [get_pins "[$flop getName]/D"] \
            -location $location -buffer_name ${name}delay -net_name ${name}delay]
        set inst [$block findInst [get_full_name $cell]]
        [$block findGroup $fence] addInst $inst
        set_dont_touch [get_full_name $cell]
    }
    puts [format "%-14s %2d delay cells, data %6.1f ps, clock %6.1f ps at SS" $port $count $data $clock]
}

proc report_lanes {file} {
    set out [open $file w]
    foreach stage {1 2} {
        for {set lane 0} {$lane < 16} {incr lane} {
            set port "stg${stage}_data\[$lane\]"
            set line [format %-14s $port]
            foreach scene {func_slow func_fast} {
                lassign [lane_delays $port $scene] data clock
                append line [format "  %s data %6.1f clock %6.1f difference %+6.1f" $scene $data $clock [expr {$data - $clock}]]
            }
            puts $out $line
        }
    }
    close $out
}
