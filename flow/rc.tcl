source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which later stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# clock nets are estimated as routed on M5, not at the platform's average
set_wire_rc -clock -layer M5
