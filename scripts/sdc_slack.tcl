foreach name {SLACK_CORNER SLACK_SDC SLACK_NETLIST SLACK_SPEF} {
    if {![info exists ::env($name)]} {
        puts "sdc_slack: FAIL $name is not set"
        exit 2
    }
}
foreach file [list $::env(SLACK_SDC) $::env(SLACK_NETLIST) $::env(SLACK_SPEF)] {
    if {![file readable $file]} {
        puts "sdc_slack: FAIL cannot read $file"
        exit 2
    }
}
set corner $::env(SLACK_CORNER)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# in the order of sign-off's timing sessions
read_verilog $::env(SLACK_NETLIST)
link_design ncal
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
read_spef $::env(SLACK_SPEF)

proc worst {name side args} {
    set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts "sdc_slack: FAIL no $side path for $name"
        exit 1
    }
    return [get_property [lindex $paths 0] slack]
}

puts "sdc_slack: $corner, constraints $::env(SLACK_SDC)"
foreach {check side} {setup max hold min} {
    puts [format "sdc_slack: %-5s all        %10.3f" $check [worst all $side]]
    puts [format "sdc_slack: %-5s from_ports %10.3f" $check [worst from_ports $side -from [all_inputs -no_clocks]]]
    puts [format "sdc_slack: %-5s to_ports   %10.3f" $check [worst to_ports $side -to [all_outputs]]]
}
