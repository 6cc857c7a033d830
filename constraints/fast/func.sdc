set core_period 769.231
set fclk_period 769.231
set reg_period 4000

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# as above, the test mode input is held off
set_case_analysis 0 [get_ports scan_mode]

# The modulator's 233.3 ps transition region is kept at the shorter period, so the buses are
# valid 267.9 ps either side of the forwarded edge, timed at the pins.
set bus_at_pins 1
set bus_input_min 267.9
set bus_input_max 501.331

# The chains carry no traffic in this mode, but their ends stay timed, with half a core period
# outside the block.
set scan_port_delay 384.6

source constraints/clocks_ports.sdc
