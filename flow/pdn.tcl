add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; M8 and M9 carry power only, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The memories' current rises from the south edge to bumps up to 50 um north, and M7 shares
# that path with M9. Its straps therefore stand 2.7 um apart, since signals use few M7 tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 2.7 -offset 2.0
# widest M8 and M9 that the rules allow, at their 1 um wide-metal spacing
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 stand 34 nm apart where the rules want 45, hence the pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# as above, M8 to M9 arrays need a wider pitch than the default
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories
# Each draws up to 9 mA through its M4 pins, so its own grid is dense from M5 to M7 and
# replaces the core straps over it.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_master \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.4
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.192 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
