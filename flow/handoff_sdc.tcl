source flow/settings.tcl
set last $::env(VIEW_LAST)
set folder $::env(VIEW_FOLDER)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set spef $::env(VIEW_SPEF)
set_thread_count $thread_count

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$memory_master.lib

# in the order of sign-off's timing sessions
read_db $last.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc
read_spef $spef

# The constraints are written back as the timer holds them. Each port budget then names the
# register that the sign-off procedures chose at this corner, and the file sources nothing.
write_sdc -no_timestamp -digits 6 $folder/ncal_${mode}_$corner.sdc
