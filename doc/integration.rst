ncal integration notes
======================

``ncal`` is a hard block of one flat level on ASAP7. The chip places eight
copies, an I and a Q copy beside each of the four modulators. Every copy has
its own clocks, resets, register port and supply pins, and the copies share
nothing inside. The ports and registers are specified in the interface manual
(sections Ports and Register map), and function, clocking and resets in the
specification.

The landing rules, the figures of releases 1.2 to 1.4 and the grade's
figures below come from the present layouts, made in commit ``346b888`` and
signed off in its recorded run (run record *Lost write at a trial's end, and
the register files' check derate*). The sections on release 1.0 from
*Outline* on keep the figures measured on the routed layout of commit
``116ae09``, which the fourth whole sign-off run passed, and name the run or
file that each was read from. They were not measured again on the present
layout, whose figures are in the README and in each release's hand-off
folder (``measured.txt``).

Release 1.4
-----------

Release 1.4 is release 1.0 with two defects mended. A read acknowledged after
``reg_rst_n`` or ``core_rst_n`` fell returns the register's data where release
1.0 can return 0, and a ``TAP`` or ``SLIP`` write that meets a trial's end or
start abandons the trial and commits within the access where release 1.0 loses
it (interface manual, section *Release 1.4*). Its registers, reset values and
port timing are release 1.0's, so software written for release 1.0 runs
unchanged, may use the data of a read that overlaps a reset of the register
port, and may write ``TAP`` or ``SLIP`` while a trial runs. It is not release
1.1: it has no ``BASIS`` register and searches as release 1.0 does, except
that a write abandons a trial one edge after it reaches the search controller.

Its layout is release 1.0's routed database with nine pins of three gates
moved to other nets and those nets routed again (specification, section
*Release 1.4: the register reply and the trial's abandon in metal*). Every cell, tap, fill and decap
cell keeps its master, place and orientation, so the base layers are release
1.0's. ``make metal-mask-layers`` compares the two GDS files layer by layer.
The shapes of eight mask layers differ from release 1.0's, all within a 30 x
13 um area that holds the rewired gates of the register bank and the search
controller:

.. list-table::
   :header-rows: 1

   * - Masks
     - Release 1.4 against release 1.0
   * - V1, M2, V2, M3, V3, M4, V4, M5
     - changed
   * - every layer below V1, M1, and V5 to M9
     - unchanged

Release 1.4 is placed under release 1.2's landing rule (section *Landing
rule*), with the same offset for R0 and MX copies. Release 1.0's own landing
reads 2.62% on VSS on release 1.4's layout, which would leave the chip 0.38% of
its 1.0%, so release 1.4 may not be placed there. At the worst landing that the
rule allows, release 1.4 reads 1.714% on VDD and 1.499% on VSS under
sign-off's workload window, and 1.726% and 1.549% under the project's, within
the block's share of 2.0% (run record *Lost write at a trial's end, and the
register files' check derate*). The configuration ``ncal_metal`` feeds each
rail at those points, which are release 1.2's.

``make metal-handoff`` builds release 1.4's views into ``build/metal/handoff``,
with the same files, names and checks as release 1.0's. The abstract equals
release 1.0's in outline and pins (``make metal-lef-compare``), and its
obstructions differ only on the signal layers. The timing views differ along
the rewired gates and the netlist and SPEF differ in seven nets, so a chip
that integrates release 1.4 takes that folder whole and never mixes its views
with release 1.0's.

Release 1.3
-----------

Release 1.3 is a grade of the block for the 5.2 GS/s ADC, with ``core_clk``,
``stg1_fclk`` and ``stg2_fclk`` at 1.3 GHz (specification, section *The 1.3
GHz grade*). Its function, registers and software are release 1.1's, and every
output falls on the same ``core_clk`` edge as in release 1.1. The grade has
its own synthesis, layout and views, built by ``make fast-gds`` and ``make
fast-handoff`` into ``build/fast`` and ``build/fast/handoff``. Views of the
grade and of releases 1.0 to 1.2 are never mixed. The figures below come from
the grade's routed layout, ``build/fast/eco.def``, whose synthesis, layout and
checks are recorded in the run record *The 1.3 GHz grade*.

Slot and pins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's slot is 187.380 x 126.360 um (23,677.3 um2), against 183.654 x
123.930 um for releases 1.0 to 1.2. The core is 183.060 x 122.040 um, with
the same 2.16 um margin on every side. A chip that changes grade therefore
changes each copy's slot, its pin positions and its landing (below). The pins
keep release 1.0's edges, layers, order and pitches, at the grade's
coordinates (pin centres at R0, routed DEF):

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in release 1.0's order
     - R0 (um)
     - MX (um)
   * - west, M4
     - stage-1 bus, ``stg1_data[0]`` to ``stg1_rst_n``
     - y 86.796 to 101.484, ``stg1_fclk`` at 93.708
     - y 24.876 to 39.564, ``stg1_fclk`` at 32.652
   * - west, M4
     - stage-2 bus, ``stg2_data[0]`` to ``stg2_rst_n``
     - y 25.740 to 40.428, ``stg2_fclk`` at 32.652
     - y 85.932 to 100.620, ``stg2_fclk`` at 93.708
   * - north (MX: south), M5
     - ``rx_en`` to ``reg_rdata[0]``
     - x 91.788 to 136.908, ``core_clk`` at 93.708
     - same x
   * - east, M4
     - ``dec_valid``, ``dec_data[0]`` to ``dec_data[59]``
     - y 34.140 to 106.140
     - ``dec_valid`` at y 92.220, ``dec_data[59]`` at 20.220
   * - south (MX: north), M5
     - ``scan_en``, ``scan_mode``, ``scan_in[i]`` and ``scan_out[i]``
     - x 4.140 to 40.140
     - same x

The pitches are 0.864 um on the west edge, 0.96 um on the north, 1.2 um on
the east and 1.44 um on the south, as in release 1.0. In the grade the two
forwarded clocks stand symmetrically about the die's centre line, so an MX
copy's stage-1 clock lies exactly where an R0 copy's stage-2 clock lies. The
supply pins are the M9 straps, 2 um wide: VSS at x = 3.16 + 6k um (k = 0 to
30) and VDD at x = 6.16 + 6k um (k = 0 to 29), from y = 2.151 to 124.209 um.
The keep-out is the outline, as in release 1.0.

Timing and power at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The chip holds each ADC bus valid for 267.9 ps either side of its forwarded
  edge at the pins, in place of release 1.0's 300 ps.
- The block's constraints and views time every clock at 769.231 ps in
  functional mode; shift mode keeps release 1.0's 5 ns clocks.
- Each memory is counted at its Liberty power plus 2.71 mW, against release
  1.0's 2.5 mW (specification, section *The 1.3 GHz grade*). Sign-off's power
  check reads 89.28 mW for the block on its workload at TT.
- Measured on the grade's layout (``make fast-checks``): lane skew 10.7 ps at
  SS and 6.7 ps at FF (limit 30 ps); idle power 5.1% of workload power at
  1.3 GHz (2.832 against 55.481 mW; limit 15%); ``core_clk`` skew 46.3 ps
  and insertion 262.6 ps at SS; forwarded-clock insertion 63.8 and 64.5 ps at
  SS.

Landing rule of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's rule does not hold the grade: at its offset the grade reads up
to 2.86% on VDD (``make fast-grid-rule-failure``). The grade's rule comes from the same sweep on the grade's
routed layout, with the grade's power and 2.71 mW a macro, under sign-off's
workload window, and the rule is judged under that window and under the
project's own (run record *The 1.3 GHz grade*, section *Landing sweep and
rule*).

**Rule.** In the chip's coordinates, measured from the lower left corner of
the copy's outline, the chip's VDD bumps lie at

- R0 copies: (12 + 50i, 29.25 + 50j) um,
- MX copies: (12 + 50i, 47.11 + 50j) um,

for every integer i and j, within one placement step of the chip (0.054 um in
x, 0.27 um in y). The VSS bumps then lie at (37 + 50i, 4.25 + 50j) um for R0
and (37 + 50i, 22.11 + 50j) um for MX. The two offsets differ so that both
orientations see the same points in the block's own coordinates: 126.360 -
47.11 = 79.25 um, which is a VDD row of the R0 copy. Unlike release 1.2's
rule, one offset for both orientations does not serve the grade, because the
grade's height maps no good row onto another good row.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns, moved onto the rail's nearest M9 strap (um)
     - Rows, block's own coordinates (um)
     - Points
   * - VDD
     - 12, 62, 112, 162 onto 12.16, 60.16, 114.16, 162.16
     - 29.25, 79.25
     - 8
   * - VSS
     - 37, 87, 137, 187 onto 39.16, 87.16, 135.16, 183.16
     - 4.25, 54.25, 104.25
     - 12

Rows are not moved onto straps. On the grade's first layout a scan in 0.5 um
steps moved a rail by up to 1.06% between neighbouring values of y (run
record, section *Landing sweep and rule*), for a cause not traced; the M8
straps of each rail stand 6 um apart, and whether a point lies over one of
its rail's may matter. The scan was not run again on the present layout. So
the rule is computed densely: at 55
values of y across the placement step, 0.01 um apart, in each orientation
(``make fast-grid-rule`` and ``make fast-grid-rule-own``). Every x within the
step gives the same straps. The east VSS column then lies 0.33 to 0.43 um
inside the east die edge. On an earlier layout of the grade, a copy placed
0.4 um or more east of the rule lost that column, and VSS then read 2.56% to
2.58% near the rule's rows (sweep, R0 at (12.39, 30) and MX at (12.39, 45)).
That sweep was not run again on the present layout.

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop over every allowed landing, sign-off's window
     - Same, the project's window
     - Worst allowed landing (sign-off's window)
     - Worst place
     - Left for the chip at that landing
   * - VDD
     - 1.352% to 1.403%
     - 1.331% to 1.375%
     - 1.403% (9.82 mV), R0 at y = 29.08 um, MX at 47.21 um
     - memory ``u_energy.g_bank[3].u_copy_b``, (181.0, 16.1) um
     - 1.597% (11.2 mV)
   * - VSS
     - 1.172% to 1.215%
     - 1.103% to 1.149%
     - 1.215% (8.51 mV), R0 at y = 29.17 um, MX at 47.19 um
     - memory ``u_energy.g_bank[1].u_copy_b``, (115.0, 16.1) um
     - 1.785% (12.5 mV)

The worst places are those of the rule's analysis with sign-off's power and
solver (``make fast-grid-rule``). The block keeps its share of 2.0% at every
allowed landing under both windows, with 0.60% to spare on VDD and 0.79% on
VSS under sign-off's. The project's window draws 93.76 mW against sign-off's
89.28 mW, both with 2.71 mW a memory, and reads slightly less, because the
worst places are the memories, whose power is the same estimate in both. The
configuration ``signoff/ncal_fast.toml`` feeds each rail at the points of its
worst allowed landing under sign-off's window, and ``make fast-grid-sources``
checks that it does. The memories' power is an estimate (section
*Estimates*).

The grade's core M5 straps stand 2.7 um apart (specification, section
*Outline of the grade*). At release 1.0's 5.4 um a row that ends at a memory's
halo reached M5 only at the strap before the halo, and the grade's worst drop
stood at the end of such a row, at a clock buffer 3.6 um past its last VSS
via: 1.893% under sign-off's window and 2.055% under the project's.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast-handoff`` writes release 1.0's set of views from the grade's
final layout into ``build/fast/handoff``: GDS, LEF, the scan-inserted
netlist, SPEF for SS and FF, Liberty timing abstracts (func at SS, FF and
TT, shift at SS and FF) and the SDC of both modes at each corner, all at
769.231 ps, with the scan-chain table, the measured figures and a README.
Each timing view and each SDC is written in a session of its own, with one
corner loaded. The checks are release 1.0's (section *How the views were
checked*), and ``make fast-handoff-failures`` shows each failing on its bad
input. Results on the grade's layout:

- constraints: the routed netlist gives the same worst slacks under the
  handed SDC as under the project's, in all five sets;
- Liberty abstracts: every port within 2 ps of the routed netlist, worst
  difference 0.80 ps (SS), 0.44 ps (FF) and 0.56 ps (TT) in functional mode,
  at ``dec_data`` ports; the reset ports are printed and not compared;
- abstract LEF: 173 pins equal to the DEF's, no routed shape on M1 to M7
  outside an obstruction or pin;
- scan chains: 12 chains equal to the layout's chain report (nine of 1,141
  flops on ``core_clk``, two of 154 on the forwarded clocks, one of 51 on
  ``reg_clk``); chains 0 to 8 and 11 invert end to end;
- measured figures: read from the logs of ``make fast-checks`` on this
  layout.

The properties of release 1.0's views hold for the grade's too: the abstracts
carry no on-chip variation, so the top derates the ``ncal`` instances by 5%
early and late, and the resets are not timed from the views.

Release 1.2
-----------

Release 1.2 is release 1.1's layout, views and function under a landing rule
for the chip's bump grid (section *Landing rule*). It changes no metal, no
cell and no view, so a chip that integrates release 1.1's view folder has
release 1.2's. What release 1.2 adds is the rule, and the block's static drop
judged at the worst landing that the rule allows, in R0 and MX, against the
block's share of 2.0% per rail (specification, section *Power grid and drop
share*). A copy placed off the rule is not within that share.

Release 1.1
-----------

Release 1.1 changes the calibration search (searches along mismatch
directions) and the register map, and nothing at the pins or the outline. It
adds ``BASIS`` (0x18), the direction registers (0x30 to 0x3F) and
``ERRORS.BASIS_IGNORED``, and changes the reset values of ``DWELL`` (0x0040),
``STEP`` (0x0008), ``MU`` (0x0001) and ``WEIGHT2`` (0x0000), as the interface
manual lists under *Changes from release 1.0*. Software that must behave as
release 1.0 writes ``BASIS`` with ``BASIS_EN`` clear and the release 1.0
settings before it sets ``SEARCH_EN``.

Release 1.0 can return 0 in ``reg_rdata`` for a read that is acknowledged
after ``reg_rst_n`` or ``core_rst_n`` fell, because its register bank clears
the reply before the register-port half is reset. Release 1.1 returns the
data. Software for release 1.0 should not use the data of a read that
overlaps a reset of the register port. Apart from that reply, release 1.0
leaves ``ENTRY1`` to ``ENTRY3`` as release 1.1 does after ``reg_rst_n`` cuts an
``ENTRY0`` read (interface manual). The unit bench ``entry_reset`` in ``make
basis-unit`` shows this on release 1.0's register bank. Release 1.0's own
bench does not cut an ``ENTRY0`` read after the holding register is loaded.

Release 1.0 loses a ``TAP`` or ``SLIP`` write made with ``SEARCH_EN`` at 0
when its request reaches the search controller between a trial's last
state_done and the start of the trial's evaluation, or on the edge on which a
waiting trial starts. The write is acknowledged, but its tap set is not
committed within the access, the trial's chosen slip overwrites a written
``SLIP``, and no trial follows until the next start of the stream (interface
manual, *Changes from release 1.0*). Releases 1.1 to 1.4 abandon the trial and
commit the written set. ``make search-unit`` runs both cases on release 1.0's
search controller, where they fail, ``make basis-unit`` on release 1.1's and
``make metal-unit`` on release 1.4's, where they pass. Software for release 1.0
that writes ``TAP`` or ``SLIP`` while a trial may run can clear ``TRIAL_EN``
first, an order reasoned from the design and not run in a bench.

The layout of release 1.1 is made from the routed database of release 1.0 by a
change stage, so die, core, ports, pins, pin order, supply straps and every
cell outside the search controller and the register bank keep their places.
``make basis-handoff`` builds its views into ``build/basis/handoff``, with the
same files, names and checks as release 1.0's. A chip that integrates release
1.1 takes that folder whole. The abstract of release 1.1 equals that of
release 1.0 in outline and pins, but its obstructions and timing views differ,
so views of the two releases are never mixed. The figures of release 1.1 are
in the README and in the run record *Layout of release 1.1 on the routed
database of release 1.0*. The figures in the sections below are those of
release 1.0.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 183.654 x 123.930 um, 22,760.2 um2
   * - core
     - 179.334 x 119.610 um (3,321 sites of 0.054 um, 443 rows of 0.27 um)
   * - margin between core and die edge
     - 2.16 um on every side (eight rows)
   * - core aspect
     - 1.499:1
   * - starting utilization
     - 52.0%

The netlist holds 8,532.6 um2 of standard cells, 747.5 um2 more once the
scan flops are swapped in, and 1,872.6 um2 of memories (floorplan stage of the
layout of ``116ae09``). At 52% utilization and 1.5:1 this area gives the core
above, rounded to whole rows and sites, and the margin on each side gives the
die. The outline was fixed at RTL freeze and now stands in the flow's
settings, so it no longer follows the netlist. The floorplan check fails when
a netlist's starting utilization in this outline leaves 51% to 53%, and the
sign-off limits hold the die area to 22,761 um2.

Pins
----

Positions are pin centres in the block's own coordinates at R0 (routed DEF,
layout of ``116ae09``). Every signal pin is 0.024 um wide and reaches
0.084 um in from the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports in order
     - Span (um)
     - Pitch (um)
   * - west, upper half
     - M4
     - from south to north: ``stg1_data[0]`` to ``stg1_data[7]``,
       ``stg1_fclk``, ``stg1_data[8]`` to ``stg1_data[15]``, ``stg1_rst_n``
     - y 84.972 to 99.660, ``stg1_fclk`` at 91.884
     - 0.864
   * - west, lower half
     - M4
     - the same for stage 2
     - y 25.164 to 39.852, ``stg2_fclk`` at 32.076
     - 0.864
   * - north
     - M5
     - from west to east: ``rx_en``, ``core_rst_n``, ``core_clk``,
       ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[15:0]``, ``reg_ack``,
       ``reg_rdata[15:0]``, each bus from its top bit
     - x 89.916 to 135.036, ``core_clk`` at 91.836
     - 0.96
   * - east
     - M4
     - from south to north: ``dec_valid``, ``dec_data[0]`` to
       ``dec_data[59]``
     - y 34.140 to 106.140
     - 1.2
   * - south
     - M5
     - from west to east: ``scan_en``, ``scan_mode``, then ``scan_in[i]``
       and ``scan_out[i]`` for each chain ``i`` from 0 to 11
     - x 4.140 to 40.140
     - 1.44

Each forwarded clock stands between lanes 7 and 8 of its bus, at the height
of the centre of the core's upper or lower half. ``core_clk`` stands at the
centre of the north edge. ``scan_mode`` is read by no cell and has no wire
inside the block.

The supply pins are the M9 straps of the block's grid, 2 um wide and 6 um
apart within a rail, with VSS and VDD alternating. VSS straps are centred at
x = 3.16 + 6k um and VDD straps at x = 6.16 + 6k um (k = 0 to 29), and all of
them run from y = 2.151 to 121.779 um.

Orientation and placement of the copies
---------------------------------------

The block allows R0 and MX. MX mirrors it about the x axis, so the north and
south edges swap while the west edge stays west, facing the modulator.

.. list-table::
   :header-rows: 1

   * - Orientation
     - ADC-bus edge
     - Allowed
   * - R0
     - west
     - yes
   * - MX
     - west
     - yes
   * - MY, R180
     - east, away from the modulator
     - no
   * - R90, R270 and their mirrors
     - north or south
     - no, because the M4 and M5 pins and the M8 and M9 straps would lie
       across their layers' preferred direction

The abstract has no SYMMETRY statement, so the chip's floorplan must set each
copy's orientation explicitly. Mirroring changes where the pins lie, but no
timing figure of the block.

.. list-table::
   :header-rows: 1

   * - Pins
     - R0 (um)
     - MX (um)
   * - stage-1 bus
     - west, y 84.972 to 99.660, ``stg1_fclk`` at 91.884
     - west, y 24.270 to 38.958, ``stg1_fclk`` at 32.046
   * - stage-2 bus
     - west, y 25.164 to 39.852, ``stg2_fclk`` at 32.076
     - west, y 84.078 to 98.766, ``stg2_fclk`` at 91.854
   * - order along each bus, south to north
     - ``data[0]`` to ``data[7]``, clock, ``data[8]`` to ``data[15]``,
       reset
     - reset, ``data[15]`` to ``data[8]``, clock, ``data[7]`` to ``data[0]``
   * - ``core_clk``, ``rx_en``, resets and register port
     - north, x 89.916 to 135.036
     - south, same x
   * - ``dec_valid``, ``dec_data``
     - east, ``dec_valid`` at y 34.140, ``dec_data[59]`` at 106.140
     - east, ``dec_valid`` at y 89.790, ``dec_data[59]`` at 17.790
   * - scan
     - south, x 4.140 to 40.140
     - north, same x
   * - M9 supply straps
     - x as above
     - same x

In an MX copy the forwarded clock keeps its place between lanes 7 and 8, but
the two stages swap halves. The stage-1 clock of an MX copy lies 30 nm below
the place of an R0 copy's stage-2 clock, so the chip must route each
modulator's stage-1 bus to the lower half of an MX copy.

The two copies of a modulator stand in one column, with their west edges on
one line beside the modulator, one copy at R0 and the other at MX. With the MX
copy above, the two north edges face each other and the two ``core_clk`` pins
stand opposite one another at x = 91.836 um. With the MX copy below, the two
scan edges face each other instead. The four pairs are independent. Copies
cannot abut, because every edge carries pins that the chip reaches from
outside.

Keep-out
--------

The keep-out is the outline itself. The block needs no halo outside it,
because no cell of the block lies within its 2.16 um margin. The table gives
what the margin holds, from the abstract LEF and the routed DEF of
``116ae09``.

.. list-table::
   :header-rows: 1

   * - Layers
     - In the block's margin
     - For the chip
   * - M1
     - only the edges of the outermost cell rails, 9 nm past the core
     - no wires inside the outline
   * - M2 to M7
     - the pins at the outline (M4 west and east, M5 north and south), and
       the wires of every routed port net from its pin to the core, mostly
       on M2 to M5. Along the south edge, 111 internal nets also run in the
       margin on M2 to M7
     - no wires inside the outline, and the layer's spacing from it
   * - M8, M9
     - the supply grid covers the core (x 2.16 to 181.16 um, y 2.15 to
       121.78 um) and the abstract blocks both layers there
     - no wires over the core. The supply connects to the M9 straps from
       above. The ring of 2.15 to 2.49 um between the grid and the outline
       is free on these layers in the abstract

Clocks
------

The four clocks are asynchronous to one another, and the chip needs no phase
relation between them. ``stg1_fclk`` and ``stg2_fclk`` arrive with their buses
from the modulator, ``core_clk`` is the ADC sampling clock divided by 4 and
``reg_clk`` comes from the radio controller. The block has no divider, so the
chip delivers the divided ``core_clk`` itself at the pin.

Forwarded clocks
~~~~~~~~~~~~~~~~

Each bus is captured on the rising edge of its forwarded clock. At the pins,
data must be valid from 300 ps before to 300 ps after the forwarded edge. The
constraints time the buses against the clock at the pins, so the whole window
belongs to the chip. The modulator's output and the chip's wires to the block
must keep every lane within it. Inside the block, each lane has two delay
cells in front of its capture register to match its clock's insertion, and
the receivers are held to the budget below.

.. list-table::
   :header-rows: 1

   * - Figure inside the block
     - Limit
     - SS
     - FF
     - Run
   * - pin-to-capture skew of a lane against its clock
     - 30 ps
     - 14.4 ps
     - 10.3 ps
     - project checks, ``check-lane-skew``
   * - ``stg1_fclk`` insertion
     - 150 ps
     - 68.5 ps
     - 40.5 ps
     - project checks, ``check-clock-tree``
   * - ``stg2_fclk`` insertion
     - 150 ps
     - 67.5 ps
     - 40.8 ps
     - project checks, ``check-clock-tree``

Core clock
~~~~~~~~~~

The ``core_clk`` tree spans every register and memory clock pin of the block.
The chip delivers ``core_clk`` at the pin with a period of 833.333 ps, and
the block's own tree then gives the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - SS
     - TT
     - FF
     - Run
   * - insertion, pin to the latest clock pin
     - 350 ps
     - 271.0 ps
     - 
     - 158.7 ps
     - project checks, ``check-clock-tree``
   * - skew over all clock pins
     - 80 ps
     - 41.2 ps
     - 
     - 26.8 ps
     - project checks, ``check-clock-tree``
   * - mean arrival at the port registers
     - 
     - 221 ps
     - 162 ps
     - 129 ps
     - fourth sign-off run, ``clocks``
   * - port registers' spread about that mean
     - 41.7 ps (5% of the period)
     - 18.2 ps
     - 15.0 ps
     - 14.1 ps
     - fourth sign-off run, ``clocks``
   * - ``reg_clk`` mean arrival at the port registers
     - 
     - 67.2 ps
     - 48.8 ps
     - 38.5 ps
     - fourth sign-off run, ``clocks``

The port budgets (``rx_en`` 375 ps input delay, ``dec_data`` and ``dec_valid``
330 ps output delay, the register port 2.0 ns each way on ``reg_clk``) count
from the mean clock arrival at the block's port registers, not from the pin.
The chip meets them when its own registers at the far end of these ports see
their clock edge at that mean arrival. Its clock tree can do this by taking
the block's clock pin as a sink whose latency is that mean arrival. The timing
views also carry the block's clock latency at each corner, as minimum and
maximum clock-tree path arcs.

Resets
------

Every reset is active low, asserted asynchronously and released through the
block's synchronisers, so it needs no timing relation to any clock. A length
counts cycles of running clocks while the pin is low, so the clocks named must
run for the whole reset. The lengths are those of the specification's reset
table, and the time column gives them at the functional clock rates.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Time
     - Effect of this reset alone
   * - ``stg1_rst_n``
     - 4 ``stg1_fclk`` and 6 ``core_clk`` cycles
     - 5.0 ns
     - clears the stage-1 capture and FIFO write side. Both read sides
       restart, the round in progress is abandoned, ``ERRORS.STG1_RESET`` is
       set, and an alignment trial follows the restart. ``dec_valid`` is low
       at the latest from the 16th ``core_clk`` edge after assertion until
       the stream restarts. A start that the reset meets before it reaches
       ``core_clk`` may still run for a few words before the restart
   * - ``stg2_rst_n``
     - 4 ``stg2_fclk`` and 6 ``core_clk`` cycles
     - 5.0 ns
     - as ``stg1_rst_n``, for stage 2, with ``ERRORS.STG2_RESET``
   * - ``core_rst_n``
     - 6 ``core_clk`` and 6 ``reg_clk`` cycles
     - 24.0 ns
     - clears every ``core_clk`` register, configuration and taps included.
       The FIFO write sides keep running. A register access in flight is
       dropped without ``reg_ack``
   * - ``reg_rst_n``
     - 6 ``reg_clk`` and 6 ``core_clk`` cycles
     - 24.0 ns
     - clears the register-port half of the handshake. Configuration and
       stream are unaffected. A register access in flight is dropped without
       ``reg_ack``

A stage reset that outlasts ``core_rst_n`` sets its ``ERRORS`` bit, so after
power-up the register can read 0x0030. Once both stage resets are released and
``rx_en`` is high, the first valid word leaves within 20 ``core_clk`` cycles
(interface manual, section Sample stream).

Power and IR drop
-----------------

The fourth sign-off run computed the static drop at TT on the functional
workload, at 81.1 mW for the whole block. The supply was fed at ideal points
on the M9 straps, which stand for the chip's bumps. Each rail has a 50 um grid
of points, the two grids are offset by 25 um in x and in y, and each point is
moved in x onto the nearest strap of its rail. The sign-off configuration
lists the points that were used, which the table gives. VSS has no point in
the east column, whose grid position (x = 200 um) lies off the die.

.. list-table::
   :header-rows: 1

   * - Rail
     - Point x (um)
     - Point y (um)
   * - VDD
     - 24.16, 72.16, 126.16, 174.16
     - 25.0, 75.0
   * - VSS
     - 3.16, 51.16, 99.16, 147.16
     - 50.0, 100.0

The figure is the block's own drop from these points to its cells. The chip's
grid and bumps drop further before the points, and the two drops add, so the
chip's share is what the block leaves of the 3% on each rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left for the chip
     - Worst place
   * - VDD
     - 1.57% (11.0 mV)
     - 1.43% (about 10 mV)
     - clock buffer at (38.4, 102.9) um
   * - VSS
     - 2.62% (18.3 mV)
     - 0.38% (about 2.7 mV)
     - memory of bank 3, copy B, at the east edge, (177.3, 16.1) um

The VSS share left for the chip is small at this landing, and the figure
holds for these points at R0 only. Release 1.2 replaces that landing with the
landing rule below, which every copy must meet.


Each of the eight memories is counted at its typical-view Liberty power under
the workload activity plus 2.5 mW, which the sign-off configuration adds to
every instance. By their Liberty, copy B of each bank drew 3.70 mW and copy A
0.77 mW, so the memories came to 37.9 mW of the 81.1 mW, of which 20 mW is the
added 2.5 mW per macro (fourth sign-off run, ``power``). At 0.70 V the block
draws about 116 mA per rail, about 14.5 mA per point on average, and the eight
copies draw about 650 mW together. These power and drop figures are estimates
(section Estimates).

Landing rule
~~~~~~~~~~~~

The chip's bump grid lands where the chip's floorplan puts each copy, and a
copy may be R0 or MX. The run record *Static drop over the landings of the
chip's bump grid* gives the block's drop at every landing over one 50 um cell
in 5 um steps, in both orientations, with the landings at which a row or
column crosses a strap end or a die edge. Off a good landing the block alone
reads up to 3.52% (R0) and 3.33% (MX), above the whole 3% limit, and 170 of
the 240 R0 landings and 165 of the 240 MX landings are above the block's 2.0%
share. The figures come from sign-off's inputs and solver (that record,
section *Method*).

**Rule.** Place each copy so that, in the chip's coordinates, the chip's VDD
bumps lie at (6.5 + 50i, 36.965 + 50j) um from the lower left corner of the
copy's outline, for every integer i and j, within one placement step of the
chip (0.054 um in x, 0.27 um in y). The VSS bumps then lie at
(31.5 + 50i, 11.965 + 50j) um. The same offset holds for R0 and MX copies:
in an MX copy the VDD rows fall at 123.93 - 36.965 - 50j um of the block's
own coordinates, which are again 36.965 and 86.965 um. So both orientations
see the same points.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns, moved onto the rail's nearest M9 strap (um)
     - Rows (um)
     - Points
   * - VDD
     - 6.5, 56.5, 106.5, 156.5 onto 6.16, 54.16, 108.16, 156.16
     - 36.965, 86.965
     - 8
   * - VSS
     - 31.5, 81.5, 131.5, 181.5 onto 33.16, 81.16, 129.16, 177.16
     - 11.965, 61.965, 111.965
     - 12

Both rails keep four columns on the die. The east VSS column is 2.15 um inside
the east die edge, and the west VDD column 6.5 um inside the west one. Every
x within the placement step gives the same straps. Rows are not moved, so the
drop was computed at eleven values of y across the placement step in each
orientation (``make grid-rule``).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop over every allowed landing, R0 and MX
     - Worst allowed landing
     - Worst place
     - Left for the chip at that landing
   * - VDD
     - 1.633% to 1.717%
     - 1.717% (12.02 mV), R0 at y = 36.749 um, MX at 37.181 um
     - bank 3's copy B memory, (177.3, 16.1) um
     - 1.283% (9.0 mV)
   * - VSS
     - 1.296% to 1.507%
     - 1.507% (10.55 mV), R0 at y = 36.803 um, MX at 37.127 um
     - clock buffer ``clkbuf_5_5__f__0059_``, (93.2, 18.4) um
     - 1.493% (10.5 mV)

These are release 1.1's present layout (``make grid-rule``). The block's
share is 2.0%, so the chip keeps at least its 1.0% at every allowed landing,
with 0.28% to spare on VDD. The configuration
``signoff/ncal_grid.toml`` feeds each rail at the points of its worst
allowed landing, and ``make grid-sources`` checks that it does. Within one
placement step the drop changes in steps of up to 0.17% (run record, section
*Landing rule*). So a landing between the computed values of y may read
slightly above the worst figure above. The drop rests on the workload
window's activity, which moved the figures by about 10% either way between
two windows (run record, section *How far the figures move with the workload
window*). The memories' power is an estimate (section *Estimates*).

Estimates
---------

The memories have a typical-only Liberty view, so every figure that depends on
them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - What it rests on
     - Value
     - Run
   * - setup and hold of paths to and from the memories, in both modes at
       every corner
     - the typical view, its delays derated by 10% both ways (0.90 early, 1.10
       late) and its setup and hold checks by 1.10
     - included in the block's worst slack, +23.3 ps setup and +3.6 ps hold
     - fourth sign-off run, ``slack``
   * - memory power
     - the typical view's power under the workload, plus 2.5 mW each
     - 37.9 mW of 81.1 mW
     - fourth sign-off run, ``power``
   * - static IR drop
     - the power above
     - 1.57% VDD, 2.62% VSS
     - fourth sign-off run, ``ir``
   * - arcs of the timing views through the memories
     - the typical view, derated as above
     - 
     - hand-off views

Scan
----

Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``. Each chain stays in
one clock domain and inverts, because the scan flops have only an inverted
output.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 7
     - ``core_clk``
     - 1,100
   * - 8
     - ``core_clk``
     - 1,095
   * - 9
     - ``stg1_fclk``
     - 154
   * - 10
     - ``stg2_fclk``
     - 154
   * - 11
     - ``reg_clk``
     - 51

The tester shifts at 200 MHz with all four clocks at 5.0 ns and ``scan_en`` and
``scan_mode`` high, and 1.5 ns of each cycle lie outside the block at
``scan_in`` and ``scan_out``. In functional mode both are held low, and the
chain ends are timed with half a core period outside the block. The project
scan check shifted all twelve chains of the routed netlist (4,098 bits
compared), and no capture was simulated.

DRC coverage
------------

ASAP7 has no sign-off DRC deck. The fourth sign-off run ran the flow's KLayout
deck (258 rules) on the GDS and judged it as follows:

- The deck ran on 50 of the die's 247 windows of 10 um, about a fifth of the
  area. The windows are drawn by the run's seed, and the report does not name
  them. The other 197 windows were not checked.
- In those windows no marker fell outside the rules that stock ASAP7 blocks
  also break. 126,061 markers lie in 15 such rules and are counted but not
  judged, 100,108 of them in V7.M8.AUX.2, one for each cut of the M7 to M8
  via arrays.
- The memories have no layout and were taken as their LEF pins, so nothing
  inside them was checked.
- Over the whole die, the GDS matched the database (no wire, via, pin or cell
  missing or different), and the router's checker found no violation, short
  or open.

LVS traced the GDS's metal and vias to the cells' pins without extracting
devices, because the kit has no LVS deck, and also took the memories as black
boxes.

Hand-off views
--------------

``make handoff`` builds every view from the final database into one folder,
``build/ncal/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Modes and corners
   * - layout
     - GDS of the block
     - 
   * - abstract
     - LEF with the pins, the M9 supply straps and the obstructions on M1 to
       M9
     - 
   * - netlist
     - Verilog netlist with the scan chains stitched
     - 
   * - parasitics
     - SPEF of the routed block
     - SS, FF
   * - timing views
     - Liberty
     - func at SS, TT and FF, shift at SS and FF
   * - constraints
     - SDC written standalone from the final database, with each port
       budget's reference register named
     - func and shift at SS and FF, func at TT
   * - scan chains
     - each chain's clock, length, and first and last flop
     - 
   * - measured figures
     - the figures of the layout, lane skew and idle-power ratio among them
     - 

The GDS holds each memory as an empty cell named ``fakeregfile_64x64``,
because the kit's memory has a LEF and a typical Liberty view but no layout.
The chip's own merge must supply that layout or keep the memory as a black
box, as the block's checks did. The two SPEF files come from one extraction,
since ASAP7 has one set of RC rules for the slow and the fast corner. The
timing views are written without the input drivers, which the chip times
itself. The timing-model writer leaves out exceptions given with ``-through``
or ``-to``. The block's only such exceptions are the eight clock-to-clock
bounds and hold false paths between the forwarded clocks, ``reg_clk`` and
``core_clk``, and none of them lies on a path from an input or to an output,
so the views lose nothing at the ports.

The port budgets count from the block's mean clock arrival at its port
registers, and the register nearest that mean differs between SS and FF, so
the handed constraints come one file for each mode and corner. Each names its
reference registers as pins and sources no other file.

Two properties of the views matter at the top:

- The delay and clock-tree arcs of the abstracts carry no on-chip variation.
  The top must derate the ``ncal`` instances by 5% early and late, as the
  block's own constraints do. In a trial on the layout of ``cfde1d8``
  without that derate, the abstract read ``scan_out[7]`` 22 ps optimistic
  at FF.
- The reset ports are bounded in the block by one core period without clock
  latency. The abstract holds that bound as setup arcs with the clock latency
  inside, so it reads them 27 to 49 ps looser than the block. The top must
  treat the resets as asynchronous inputs and not time them from the views.
  ``scan_en`` and ``scan_mode`` have no arcs, since both modes hold them by
  case analysis.

How the views were checked
--------------------------

The checks of the hand-off views are listed below. They ran in ``make
signoff`` on the layout of ``116ae09`` (``make handoff``), and ``make
handoff-failures`` showed each of them failing on a bad input: the FF
abstract and the FF constraints timed at SS, a LEF with one pin moved and
one without its M3 obstructions, a chain report with a wrong length, and a
folder without the checks' logs.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - constraints, each mode and corner
     - the routed netlist with its SPEF, timed under the handed SDC and under
       the project's constraints: worst setup and hold over all paths, from
       inputs and to outputs
     - equal to the reported digits in all five sets (func SS, FF, TT and
       shift SS, FF)
   * - Liberty abstracts
     - each abstract as the only cell of a top against the routed netlist
       with its SPEF, under the same port constraints: worst setup and hold
       of every port, 326 figures a view, within 2 ps
     - worst difference 0.71 ps (func and shift SS), 0.45 ps (FF), 0.55 ps
       (func TT), all at a ``scan_out`` port. The reset ports are printed and
       not compared (see above)
   * - abstract LEF
     - pins (name, layer, shape) against the routed DEF, and every routed
       wire and via shape on M1 to M7 inside an obstruction or a pin
     - 173 pins equal, no routed shape outside
   * - scan chain table
     - each chain traced in the netlist from ``scan_in`` to ``scan_out``:
       length, first and last flop against the layout's chain report
     - 12 chains equal. Chains 8 and 11 invert end to end
   * - measured figures
     - read from the logs of the project's checks, which must name the same
       DEF and SPEF
     - lane skew, clock skew and insertion, idle ratio of 4.6%
   * - GDS, netlist, SPEF
     - copied from the change stage as they are. The GDS is the one that the
       sign-off run judged (DRC, LVS)
     - 

Not checked: via cut layers and the M8 and M9 obstructions of the LEF, pin
orientations other than N, the implant-layer obstructions in any top tool, and
the views in a flat run of a real top. The measured figures are trusted to
belong to the layout by the file names that the logs give.
