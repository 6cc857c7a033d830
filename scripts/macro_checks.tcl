source scripts/load_design.tcl

# worst setup and hold slack at the register files' inputs, with their checks derated as the
# constraints give and with the checks at the typical view
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_64x64"]
if {[llength $macros] != 8} {
    puts "macro_checks: FAIL [llength $macros] register files found, 8 expected"
    exit 2
}
set inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == false"]

proc worst {inputs delay} {
    set paths [find_timing_paths -to $inputs -path_delay $delay]
    if {![llength $paths]} { return untimed }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

set derated [list [worst $inputs max] [worst $inputs min]]
set_timing_derate -early -cell_check 1.0 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.0 [get_lib_cells */fakeregfile_64x64]
set typical [list [worst $inputs max] [worst $inputs min]]
puts "macro_checks: $mode $corner checks derated setup [lindex $derated 0] hold [lindex $derated 1],\
    typical setup [lindex $typical 0] hold [lindex $typical 1] ps"
if {"untimed" in [concat $derated $typical]} {
    puts "macro_checks: FAIL an input of the register files is untimed"
    exit 2
}
