source flow/settings.tcl
set last $::env(VIEW_LAST)
set folder $::env(VIEW_FOLDER)
set_thread_count $thread_count

# The abstract needs the database alone. A timing view takes a session of its own, one corner
# and one mode, because with several corners loaded the fast view takes the slow clock-to-output.
if {![info exists ::env(VIEW_CORNER)]} {
    read_db $last.odb
    write_abstract_lef $folder/ncal.lef
} else {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set spef $::env(VIEW_SPEF)
    set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/$memory_master.lib

    # The parasitics are read before the constraints, so that the port budgets count from the
    # extracted clock arrivals, and again after them, as in sign-off's timing sessions.
    read_db $last.odb
    read_spef $spef

    # The model writer counts an input driver into every arc, so the drivers stay off.
    set ::clock_tree_built 1
    set ::timing_view 1
    read_sdc $constraint_dir/$mode.sdc
    read_spef $spef

    write_timing_model -library_name ncal_${mode}_$corner -cell_name ncal $folder/ncal_${mode}_$corner.lib
}
