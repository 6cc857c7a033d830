set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach name {CHECK_DESIGN CHECK_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 2
    }
}
set design $::env(CHECK_DESIGN)
set corner [string toupper $::env(CHECK_CORNER)]
if {$corner ni {SS FF}} {
    puts "FAIL corner $corner is neither SS nor FF"
    exit 2
}
if {![file readable $design]} {
    puts "FAIL cannot read $design"
    exit 2
}

# every threshold flavour, then the macro, whose view is typical only
foreach vt {LVT SLVT RVT} {
    foreach group [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$group
    }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

if {[string match *.def $design]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def $design
} else {
    read_verilog $design
    link_design ncal
}

set clock_tree_built 1
set constraint_dir [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
read_sdc $constraint_dir/$mode.sdc
set_propagated_clock [all_clocks]

# extracted parasitics of this corner where they exist, else the flow's placement estimate
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file readable $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} elseif {[string match *.def $design]} {
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    puts "FAIL a netlist without a SPEF has no placement to estimate wires from"
    exit 2
}
puts "corner $corner, parasitics $parasitics, design $design"
