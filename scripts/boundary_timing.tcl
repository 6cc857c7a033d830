set view [expr {[info exists ::env(BOUNDARY_VIEW)] ? $::env(BOUNDARY_VIEW) : ""}]
foreach name [list BOUNDARY_CORNER BOUNDARY_MODE BOUNDARY_NETLIST [expr {$view ne "" ? "BOUNDARY_TOP" : "BOUNDARY_SPEF"}]] {
    if {![info exists ::env($name)]} {
        puts "boundary: FAIL $name is not set"
        exit 2
    }
}
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)
set constraint_dir [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set inputs [list $::env(BOUNDARY_NETLIST) $constraint_dir/$mode.sdc [expr {$view ne "" ? $view : $::env(BOUNDARY_SPEF)}]]
foreach file $inputs {
    if {![file readable $file]} {
        puts "boundary: FAIL cannot read $file"
        exit 2
    }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# The abstract is timed as the only cell of a top with the block's own ports.
if {$view ne ""} {
    read_liberty $view
    set netlist [open $::env(BOUNDARY_NETLIST)]
    set names {}
    set declarations {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations " $direction $range$name;"
        } elseif {[llength $names] && [string trim $line] eq ""} {
            break
        }
    }
    close $netlist
    set top $::env(BOUNDARY_TOP)
    set out [open $top w]
    puts $out "module ncal_top ([join $names {, }]);"
    puts $out [join $declarations \n]
    puts $out " ncal u_ncal ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $top
    link_design ncal_top
    set source "abstract [file tail $view]"
} else {
    read_verilog $::env(BOUNDARY_NETLIST)
    link_design ncal
    set source "netlist [file tail $::env(BOUNDARY_NETLIST)] with [file tail $::env(BOUNDARY_SPEF)]"
}

# Port delays count from the clock ports here, since the abstract has no register to refer to,
# and the drivers stay off, as when the views were written.
set ::clock_tree_built 0
set ::timing_view 1
read_sdc $constraint_dir/$mode.sdc
set_propagated_clock [all_clocks]
if {$view eq ""} {
    read_spef $::env(BOUNDARY_SPEF)
}

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

puts "boundary: $corner $mode, $source"
foreach port [all_inputs -no_clocks] {
    foreach {check side} {setup max hold min} {
        set slack [worst $side -from $port]
        if {$slack ne ""} { puts [format "boundary: %-16s from %-5s %10.2f" [get_full_name $port] $check $slack] }
    }
}
foreach port [all_outputs] {
    foreach {check side} {setup max hold min} {
        set slack [worst $side -to $port]
        if {$slack ne ""} { puts [format "boundary: %-16s to   %-5s %10.2f" [get_full_name $port] $check $slack] }
    }
}
