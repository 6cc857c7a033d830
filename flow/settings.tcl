# constraints, one file a mode
set constraint_dir [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]

# floorplan
# Release 1.0's outline was fixed at its RTL freeze, 1.5:1 at 52% starting utilization, and no
# longer follows the netlist's area. A grade without die_width and die_height takes its outline
# from its own synthesis (outline.tcl).
set site_name asap7sc7p5t
set die_width 183.654
set die_height 123.930
set die_margin 2.16
set core_utilization 0.52
set core_utilization_band 0.01
set core_aspect 1.5
set tap_distance 25

# energy memories
set memory_master fakeregfile_64x64
set bank_count 4
set macro_halo_x 1.08
set macro_halo_y 0.54
set bank_share 0.75
# The channel between the two copies of a bank holds its read-add-write logic and the escape of
# both copies' pins. It is as wide as the east three quarters of the core allow, up to the maximum.
set bank_channel_max 16.2
set bank_channel_min 8.0

# pins
set pin_layer_side M4
set pin_layer_top M5
set bus_pin_pitch 0.864
set pin_pitch 0.96

# receiver fences
set fence_height 20.0
set fence_density 0.5

# power grid
set supply_pin_layer M9
set core_m5_pitch 5.4

# routing
set signal_layer_min M2
set signal_layer_max M7

# scan
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains {core_clk 9 stg1_fclk 1 stg2_fclk 1 reg_clk 1}
set scan_chain_first {core_clk 0 stg1_fclk 9 stg2_fclk 10 reg_clk 11}

# placement
set place_density 0.60
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# port buffers
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# half of the 80 ps budget, the rest kept for routing and the spread between corners
set clock_max_skew 40
set clock_trunk_layers M5-M7
set fences {rx1 stg1_* rx2 stg2_*}

# lane delay match, each lane within this of its clock's insertion at SS before routing
set lane_delay_cell BUFx2_ASAP7_75t_L
set lane_match_tolerance 8

# repair after the tree
set setup_margin 10
set hold_margin 5

# routing
set route_hold_margin 5
set route_setup_margin 5

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# change stage
# A hold margin just under zero mends only the ends that miss and pads no others, so a layout
# that meets timing passes through unchanged.
set eco_hold_margin -0.01

# the 1.3 GHz grade
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source flow/settings_$::env(GRADE).tcl
}
