set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set last eco
if {[info exists ::env(PICTURE_LAST)]} { set last $::env(PICTURE_LAST) }
read_def $build/$last.def

# cells, memories and the signal layers M4 to M7, without fill or the supply grid, at 4 pixels a micron
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M8 Layers/M9 Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $build/layout_routed.png
