set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach name {CHECK_DESIGN CHECK_VCD} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "cell_power: FAIL $name is not set or not readable"
        exit 2
    }
}
set design $::env(CHECK_DESIGN)
set activity $::env(CHECK_VCD)

# typical corner, as the sign-off power check
foreach vt {LVT SLVT RVT} {
    foreach group [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                       OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                       SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $design

set clock_tree_built 1
set constraint_dir [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
read_sdc $constraint_dir/func.sdc

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

read_vcd -scope ncal_tb/dut $activity
report_activity_annotation

# standard cells are every group but the macros and pads
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
        puts "cell_power: FAIL report_power gave no $group line"
        exit 1
    }
}
set cells [expr {[lindex [dict get $groups Total] 3] - [lindex [dict get $groups Macro] 3] - [lindex [dict get $groups Pad] 3]}]
puts [format "cell_power: standard cells %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros %.4f mW, parasitics %s, activity %s" \
    [expr {$cells * 1e3}] [expr {[lindex [dict get $groups Sequential] 3] * 1e3}] \
    [expr {[lindex [dict get $groups Combinational] 3] * 1e3}] [expr {[lindex [dict get $groups Clock] 3] * 1e3}] \
    [expr {[lindex [dict get $groups Macro] 3] * 1e3}] $parasitics $activity]

# Each instance's power under the same activity, for the static-drop sweep (CHECK_INSTANCES names the table).
if {[info exists ::env(CHECK_INSTANCES)] && $::env(CHECK_INSTANCES) ne ""} {
    set table [open $::env(CHECK_INSTANCES) w]
    puts $table "instance\tcell\ttotal_w"
    set count 0
    foreach inst [sta::network_leaf_instances] {
        set figures [sta::instance_power $inst [sta::cmd_scene]]
        if {[llength $figures] != 4} {
            puts "cell_power: FAIL no power for [get_full_name $inst]"
            exit 1
        }
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] [lindex $figures 3]] \t]
        incr count
    }
    close $table
    puts "cell_power: instances $count written to $::env(CHECK_INSTANCES)"
}
