# The 1.3 GHz grade is release 1.1's function from its own synthesis. Its outline was derived from
# that synthesis, 1.5:1 at 52% starting utilization (outline.tcl), and fixed at its RTL freeze.
set die_width 187.380
set die_height 126.360

# Rows that end at a memory's halo lose the core's M5 strap there, and their rails reach M5 only at
# the strap before it. At a pitch of 5.4 um a clock buffer 3.6 um along such a row read 2.06% on VSS,
# so the grade's M5 straps stand 2.7 um apart.
set core_m5_pitch 2.7
