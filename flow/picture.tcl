set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $build/place.def

# cell outlines, macros and pins, with no wires, at 5 pixels a micron, below which cells are not drawn
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -resolution 0.2 {*}$options $build/layout.png
