# The 1.3 GHz grade is release 1.1's function from its own synthesis. Its outline was derived from
# that synthesis, 1.5:1 at 52% starting utilization (outline.tcl), and fixed at its RTL freeze.
set die_width 187.380
set die_height 126.360
