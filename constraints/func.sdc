set core_period 833.333
set fclk_period 833.333
set reg_period 4000

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# as above, the test mode input is held off
set_case_analysis 0 [get_ports scan_mode]

# adc buses, valid 300 ps either side of the forwarded edge, timed at the pins
set bus_at_pins 1
set bus_input_min 300
set bus_input_max 533.333

# The chains carry no traffic in this mode, but their ends stay timed, with half a core period
# outside the block.
set scan_port_delay 416.667

source constraints/clocks_ports.sdc
