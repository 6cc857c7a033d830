# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name stg1_fclk -period $fclk_period [get_ports stg1_fclk]
create_clock -name stg2_fclk -period $fclk_period [get_ports stg2_fclk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has a typical view only, so it takes 10% either way. Its delays take 0.90
# early and 1.10 late, and its setup and hold checks 1.10 in both, because a cell-delay derate
# leaves a macro's checks at the typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# A timing view for the radio top is written without the drivers, because the
# top times its own, and a driver here would count into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# adc buses, valid for bus_input_min either side of the forwarded edge
foreach clock {stg1_fclk stg2_fclk} bus {stg1_data stg2_data} {
    set reference [expr {$bus_at_pins ? [list -clock $clock] : [at_mean_arrival $clock]}]
    set_input_delay {*}$reference -max $bus_input_max [get_ports "$bus\[*\]"]
    set_input_delay {*}$reference -min $bus_input_min [get_ports "$bus\[*\]"]
}

# receive sequencer and decimator
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 375 [get_ports rx_en]
set_input_delay {*}$core_outside -min 0 [get_ports rx_en]
set decimator [get_ports {dec_data[*] dec_valid}]
set_output_delay {*}$core_outside -max 330 $decimator
set_output_delay {*}$core_outside -min 0 $decimator

# register port
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# resets
set resets [get_ports {stg1_rst_n stg2_rst_n core_rst_n reg_rst_n}]
# Reset ports are asserted asynchronously and released through a reset_sync in each domain,
# so they take a bound of one core period and no clock relation.
set_max_delay $core_period -ignore_clock_latency -from $resets
# as above, an asynchronous reset port has no hold relation
set_false_path -hold -from $resets

# crossings
# A forwarded clock reaches core_clk only at the write-pointer synchroniser and at the FIFO
# words, which the synchronised pointer qualifies, so one core period bounds these paths.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks stg1_fclk] -to [get_clocks core_clk]
# as above, the forwarded clock has no hold relation to core_clk
set_false_path -hold -from [get_clocks stg1_fclk] -to [get_clocks core_clk]
# stage 2 crosses to core_clk exactly as stage 1 does
set_max_delay $core_period -ignore_clock_latency -from [get_clocks stg2_fclk] -to [get_clocks core_clk]
# as above, the forwarded clock has no hold relation to core_clk
set_false_path -hold -from [get_clocks stg2_fclk] -to [get_clocks core_clk]
# The register handshake crosses by toggle synchronisers, and the address and data it carries
# stay stable while they are sampled, so one core period bounds these paths.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg_clk is asynchronous to core_clk, so hold has no meaning here
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge toggle and the read data return the same way, bounded by one core period to
# keep them well inside the handshake's synchroniser delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core_clk is asynchronous to reg_clk, so hold has no meaning here
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# scan ports
# Chains 0 to 8 are in core_clk, 9 in stg1_fclk, 10 in stg2_fclk and 11 in reg_clk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk stg1_fclk stg2_fclk reg_clk}
for {set chain 0} {$chain < 12} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max $scan_port_delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $scan_port_delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
