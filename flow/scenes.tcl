# Each mode is timed at the slow and the fast corner. The slow Liberty is read by libraries.tcl,
# the fast one here. The memory has a typical view only, which serves both corners.
set fast_libraries {}
foreach vt {LVT SLVT} {
    foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz \
                      SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
        lappend fast_libraries $lib_dir/asap7sc7p5t_$name
    }
}
set slow_libraries [lmap name $fast_libraries { string map {_FF_ _SS_} $name }]
foreach library $fast_libraries { read_liberty $library }

proc read_modes {} {
    global slow_libraries fast_libraries lib_dir memory_master constraint_dir
    foreach mode {func shift} {
        read_sdc -mode $mode $constraint_dir/$mode.sdc
    }
    if {[llength [sta::scenes]] == 4} return
    foreach mode {func shift} {
        define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libraries $lib_dir/$memory_master.lib]
        define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libraries $lib_dir/$memory_master.lib]
    }
}
