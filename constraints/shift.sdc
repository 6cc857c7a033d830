set core_period 5000
set fclk_period 5000
set reg_period 5000

# shift mode holds scan enable and test mode high
set_case_analysis 1 [get_ports scan_en]
# as above, the test mode input is held high
set_case_analysis 1 [get_ports scan_mode]

# the buses carry no data in shift, so their window counts from the mean clock arrival
set bus_at_pins 0
source constraints/clocks_ports.sdc

# scan ports
# The tester runs at 200 MHz (5000 ps). It places its drive edges and strobes within 500 ps, and
# the board and probe add up to 1000 ps each way, so 1500 ps of each cycle lie outside the block on
# both scan_in and scan_out. Inputs change no earlier than the tester edge, hence a minimum of 0.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk stg1_fclk stg2_fclk reg_clk}
for {set chain 0} {$chain < 12} {incr chain} {
    set outside [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay {*}$outside -max 1500 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 1500 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
