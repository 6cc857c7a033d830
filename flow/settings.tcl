# floorplan
set site_name asap7sc7p5t
set core_utilization 0.52
set core_aspect 1.5
set die_margin 2.16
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
