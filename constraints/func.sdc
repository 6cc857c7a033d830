set core_period 833.333
set fclk_period 833.333
set reg_period 4000

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# as above, the test mode input is held off
set_case_analysis 0 [get_ports scan_mode]

# the buses are timed against their forwarded clocks at the pins
set bus_at_pins 1
source constraints/clocks_ports.sdc

# scan ports
# Chains 0 to 8 are in core_clk, 9 in stg1_fclk, 10 in stg2_fclk and 11 in reg_clk. They carry no
# traffic here, but the chain ends stay timed, with half a core period outside the block.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk stg1_fclk stg2_fclk reg_clk}
for {set chain 0} {$chain < 12} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 416.667 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 416.667 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
