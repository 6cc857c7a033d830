source flow/settings.tcl
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $thread_count

# one corner a session, so that every view keeps its own clock-to-output
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$memory_master.lib

read_db $build/final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/func.sdc
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -library_name ncal_$corner -cell_name ncal $build/views/ncal_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $build/views/ncal.lef
}
