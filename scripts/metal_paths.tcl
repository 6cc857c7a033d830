source scripts/load_design.tcl

if {![info exists ::env(CHECK_THROUGH)]} {
    puts "metal_paths: FAIL CHECK_THROUGH is not set"
    exit 2
}

# worst setup and hold slack of the paths through each pin or net
foreach name $::env(CHECK_THROUGH) {
    set point [get_pins -quiet $name]
    if {[llength $point] != 1} { set point [get_nets -quiet $name] }
    if {[llength $point] != 1} {
        puts "metal_paths: FAIL no single pin or net is named $name"
        exit 2
    }
    set slacks {}
    foreach delay {max min} {
        set paths [find_timing_paths -through $point -path_delay $delay]
        if {[llength $paths]} {
            lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
        } else {
            lappend slacks untimed
        }
    }
    puts "metal_paths: $mode $corner $name setup [lindex $slacks 0] hold [lindex $slacks 1]"
}
