lassign $argv out_dir threads
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# sign-off corner, LVT first so that it sets the time unit
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SEQ_LVT_SS_nldm_220123.lib SIMPLE_LVT_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_$group
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Every inferred flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4 and the latches are barred.
# DFFASRHQNx1 is kept out of inference and stays only where reset_sync instantiates it.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICGx*DC_*}

# registers pair by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units stay apart so that every cell keeps its unit's name
set_keep_hierarchy -all -min_size 100

# the tap count is the RTL's unless NTAPS names another
set parameters {}
if {[info exists ::env(NTAPS)] && $::env(NTAPS) ne ""} { set parameters [list -parameter NTAPS=$::env(NTAPS)] }
read_rtl -top ncal {*}$parameters $rtl_files
# A grade's constraints source the shared clocks_ports.sdc, so the project's root may be read too.
read_sdc -read_dir /opt/signoff -read_dir [pwd] [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]/func.sdc

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v

report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
