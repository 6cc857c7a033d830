set die [$block getDieArea]
set die_width_um [expr {double([$die xMax]) / $dbu}]
set die_height_um [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc pins_along {names edge start step} {
    global pin_layer_side pin_layer_top die_width_um die_height_um
    set at $start
    foreach name $names {
        switch $edge {
            west  { place_pin -pin_name $name -layer $pin_layer_side -location [list 0 $at] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $pin_layer_side -location [list $die_width_um $at] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $pin_layer_top -location [list $at $die_height_um] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $pin_layer_top -location [list $at 0] -force_to_die_boundary }
        }
        set at [expr {$at + $step}]
    }
}

proc bus_bits {name high low} {
    set bits {}
    for {set bit $high} {$bit >= $low} {incr bit -1} { lappend bits "$name\[$bit\]" }
    return $bits
}

# adc buses on the west edge, stage 1 in the upper half, each clock between its lanes 7 and 8
foreach {stage centre} [list 1 [expr {$core_y0 + 0.75 * ($core_y1 - $core_y0)}] 2 [expr {$core_y0 + 0.25 * ($core_y1 - $core_y0)}]] {
    set order [concat stg${stage}_rst_n [bus_bits stg${stage}_data 15 8] stg${stage}_fclk [bus_bits stg${stage}_data 7 0]]
    pins_along $order west [expr {$centre + 9 * $bus_pin_pitch}] -$bus_pin_pitch
}

# core and register port on the north edge, core_clk at the centre
set centre [expr {($core_x0 + $core_x1) / 2}]
pins_along {core_clk core_rst_n rx_en} north $centre -$pin_pitch
set register_port [concat reg_clk reg_rst_n reg_req reg_write [bus_bits reg_addr 7 0] [bus_bits reg_wdata 15 0] \
    reg_ack [bus_bits reg_rdata 15 0]]
pins_along $register_port north [expr {$centre + $pin_pitch}] $pin_pitch

# decimator on the east edge above the memories
set east_low [expr {$core_y0 + [[$db findMaster $memory_master] getHeight] / double($dbu) + 4}]
set decimator [concat dec_valid [bus_bits dec_data 0 0]]
for {set bit 1} {$bit < 60} {incr bit} { lappend decimator "dec_data\[$bit\]" }
set east_step [expr {min(1.2, ($core_y1 - 2 - $east_low) / [llength $decimator])}]
pins_along $decimator east $east_low $east_step

# scan on the west part of the south edge, each chain's ends side by side
set scan_pins {scan_en scan_mode}
for {set chain 0} {$chain < 12} {incr chain} { lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]" }
pins_along $scan_pins south [expr {$core_x0 + 2}] [expr {min(1.44, (0.25 * ($core_x1 - $core_x0) - 4) / [llength $scan_pins])}]
