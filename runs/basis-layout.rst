Layout of release 1.1 on the routed database of release 1.0
==============================================================

Release 1.1 is brought into the routed database of release 1.0 (``eco.odb``) by a stage of its
own, so that the die, the pins and every cell of the unchanged units stay where they are. The
patched RTL is synthesized with the settings of release 1.0 into ``build/basis``, and the change
runs in the steps below (``basis_layout.mk``):

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Work
     - Time (8 threads)
   * - ``basis-synth``
     - the Makefile's synthesis rule
     - netlist and equivalence reference of the patched RTL
     - 14 s
   * - ``build/basis/basis.edits``
     - ``flow/basis_change.py``
     - netlist difference against the layout's netlist, as edits
     - 23 s
   * - ``build/basis/synth_change.v``
     - ``flow/basis_change.py --synthesis``, ``flow/basis_synth.py``
     - the same edits made on release 1.0's synthesis: the change's own synthesis
     - 22 s
   * - ``basis-synthesis-equivalence``
     - the equivalence job of ``tools/``
     - the change's own synthesis against the patched RTL
     - 1 min
   * - ``basis-import``
     - ``flow/basis_import.tcl``
     - edits, dead logic, placement of new cells, clock leaves and scan chains
     - 29 s
   * - ``basis-layout``
     - ``flow/basis_route.tcl``
     - repair at both corners, incremental global route, detailed route, fill, extraction, files
     - 61 s
   * - ``basis-gds``
     - ``flow/gds.py``
     - GDS from ``basis.def``
     - 11 s

Netlist difference
------------------

Synthesis maps the whole design afresh after the change. The units whose RTL is the same come out
with other gate counts (``u_filter_bank`` 39,218 cells in release 1.0 and 38,969 now,
``u_combiner`` 7,525 and 7,881), so matching cones by structure would mark most registers of every
unit as changed. The difference is therefore taken by value. Both netlists are simulated on
the same 8,192 random values at every register, macro output and input port. The registers of the
changed units (``u_search``, ``u_regbank`` and the top's own) take their whole fan-in from the new
netlist, because random values cannot show a difference that only a rare register access exposes.
Elsewhere a register is rebuilt only where its input changes its values. The unchanged units keep
their gates, and new logic takes their nets where the values match.

.. code-block:: text

   basis_change: u_dp_gate.u_icg/ENA differs in value, outside the changed units
   basis_change: u_energy.dwell_q\[3\]$_SDFFE_PP0P_/D differs in value, outside the changed units
   basis_change: u_energy.dwell_q\[6\]$_SDFFE_PP0P_/D differs in value, outside the changed units
   basis_change: u_reg_port.rdata_q\[0\]$_SDFFE_PP0P_/D differs in value, outside the changed units
   ...
   basis_change: 19 data pins outside the changed units differ in value
   basis_change: 409 registers added, 2542 changed, 35 removed, 17 output ports changed, 8006 gates to place

The two ``dwell_q`` bits follow the new reset value of DWELL, the clock-gate enable follows the
search controller, and the 16 ``rdata_q`` inputs of ``u_reg_port`` follow the register bank's reply,
which no longer has a reset. Registers keep their cells, places, clock leaves and chain positions,
and only their inputs are joined to the new logic. The 35 removed registers are registers whose reset
value changed, and so their name (the 16 bits of the reply among them), and the move pointer and
step of the removed apply adders.

The unchanged units come out restructured because the synthesis script keeps the units apart
(``set_keep_hierarchy -all``) without fixing their ports. The design is then built as a whole, with
its units in place, and the cells of every unit are drawn afresh whenever the logic of any unit
changes. Two scratch syntheses of release 1.0's RTL with the script of ``tools/`` showed this. With a
local signal of ``search`` renamed, every unit kept its cell count. With only the reset value of
``DWELL`` changed from 8 to 16, ``u_filter_bank`` went from 39,218 to 39,279 cells and
``u_combiner`` from 7,525 to 7,571, and the latest path of the estimate moved within the filter
bank. The resynthesis of the patched RTL repeats exactly (two runs gave the same netlist), but a
record of an earlier run gave 39,625 cells for ``u_filter_bank``, which was not reproduced here.
Keeping each unit's ports (``set_keep_hierarchy -ports``) would build unchanged units alike, but
release 1.0's netlist, which the layout keeps, was not built that way.

The change's own synthesis
--------------------------

The change stage keeps release 1.0's synthesis of every unchanged unit, so the layout implements
neither release 1.0's synthesis nor the resynthesis of the patched RTL. Sign-off's ``equiv``
compares the layout's netlist with ``files.synth``, which was the resynthesis until this record's
last revision. It then compared the layout's multipliers of the filter bank with multipliers that
the layout never implemented, and its SAT stopped on them (377 registers undecided at the default
patience, 49 at ``patience`` 6 and 24; run record *Release 1.1*). That reference was the wrong
netlist, not a fault of the check.

``files.synth`` is now the change's own synthesis, ``build/basis/synth_change.v``.
``flow/basis_change.py --synthesis`` takes the difference between the resynthesis and release
1.0's synthesis by the same rules as for the layout, and ``flow/basis_synth.py`` makes those edits
on release 1.0's synthesis and sweeps the logic that lost its loads, as the import does. The new
flops keep their synthesis cells and their clock nets, since a synthesis has no scan or clock tree.

.. code-block:: text

   basis_change: 409 registers added, 2609 changed, 35 removed, 17 output ports changed, 7996 gates to place
   basis_synth: 7996 gates and 409 registers added, 35 registers removed, 38413 pins connected,
                0 output ports reassigned, 6769 dead cells swept, 62594 cells written

The changed units get the same edits as in the layout (``u_search`` 252 registers added, 1,368
rejoined and 6,558 gates; ``u_regbank`` 157, 261 and 1,371). Outside them 2,609 registers are
rejoined against the layout's 2,542, and 67 gates are made against 77. In release 1.0's synthesis
the tie cells carry the top's own names, so the 55 pins that they drive (the reset synchronizers'
and 39 constant inputs of the filter bank) count as fed by a changed unit and get new ties; in the
layout the ties carry the flow's names. Another 16 registers of ``u_combiner`` are rejoined in the
synthesis alone, to nets that it already had, and 21 cells in the layout alone (its port buffers and
four request registers of ``u_reg_port``). The 17 output ports that the layout
rejoins keep release 1.0's drivers in the synthesis, since their nets there already carry the new
netlist's values. The proof below covers the
result, whatever the edits.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make basis-synthesis-equivalence``: the change's own synthesis against the patched RTL
     - EQUIVALENT, 1 minute
   * - ``make basis-synthesis-equivalence-failure``: the same with the registers of ``u_search``
       keeping release 1.0's fan-in (``--old-unit u_search``)
     - NOT-EQUIVALENT, 9 minutes, as it must
   * - sign-off ``equiv`` alone on the layout of ``6ac3859`` against the change's own synthesis
       (``signoff run signoff/ncal_basis.toml --only equiv --out DIR``)
     - PASS, 6 of 6 items, 46 s
   * - the same check against the resynthesis, in the whole run of that layout
     - ERROR, 377 of 10,661 registers undecided, 1,355 s
   * - sign-off ``size``
     - 62,586 synthesized cells, against 62,632 in the resynthesis

Placement
---------

A first run, on an earlier and smaller RTL change of the same two units, put each new cell at the
mean of its neighbours and legalized it with every other cell held. Detailed routing then stopped
after 12 rounds with 12,723 violations. The cells had been packed around the places of the gates
that they replaced, and a 16 um square at (120, 64) held 88% of its area in cells, against 60% in
release 1.0. The import now puts a new cell at the place of the old gate with the same values where
there is one (3,939 of 8,394 cells), and spreads the new cells from there by an incremental global
placement at the flow's density of 0.60 while every other cell is held, before the legalizer. The
same square then held 68%, global routing left no overflow, and detailed routing ended with no
violation.

New flops take the clock leaf and scan enable of the nearest flop on the same clock branch, with at
most four new loads on a leaf where the branch allows. Each goes into a chain ahead of the flop of
its branch whose scan input gains the least wire, from that input's driver to the new flop and on to
the flop, less the wire that it replaces. Choosing the nearest flop, as the first version of the
stage did, added 8,572 um of scan wire; the least added wire adds 4,938 um. Removed flops leave
their chain, which then runs from their scan input to their successor. The core_clk chains stay
balanced at 1,141 flops each, and ``scan_chains.txt`` is written again.

Clock leaves
------------

The first whole sign-off run of this layout failed ``clocks``: 18 clock pins of
new direction registers saw 66.6 ps of slew at TT (limit 60 ps). Those flops
had taken the clock leaf together with the chain place of a nearby flop, and
the chain limit sent them to a leaf whose buffer stood 80 to 90 um away. The
leaf now comes from the nearest flop of the branch, whatever chain takes the
flop. That left 8 pins at 70.6 ps, because the always-on ``core_clk`` branch
has no leaf near the search controller. Flops more than 30 um from their leaf
buffer now get a copy of that buffer, driven from the same net and placed
among them (``basis_clkbuf_1`` to ``basis_clkbuf_11``, 38 flops), and
``clocks`` passes.

Wire length
-----------

``make basis-wires`` (``scripts/wire_change.py``) compares every net of ``basis.def`` with release
1.0's ``eco.def`` by name, pins and routed length. The span is the half perimeter of a net's pins.

.. code-block:: text

   nets                       count  wire before   wire after    change  span before   span after
   added                       9577            0        37837    +37837            0        33546
   removed                     7702        20525            0    -20525        19138            0
   kept, pins changed          2249        22156        22516      +360        19385        19612
   kept, routed again           138         5420         5595      +175         4320         4320
   kept, same wire            60994       243678       243678        +0       248075       248075
   total                      80660       291778       309625    +17847       290918       305552

   changed nets by kind       count  wire before   wire after    change
   logic                      17190        33274        44618    +11344
   scan                        2130        12676        17614     +4938
   clock                        107         2104         3669     +1565

The wire grows 6.1%. Detours of unchanged nets play no part: the 138 nets that were routed again
with the same pins grew by 175 um. Most of the growth is the new logic of the two changed units.
Its 9,577 nets take 37,837 um, where the 7,702 nets that they replace took 20,525 um. There are
more of them, because the change adds about 1,500 cells, and each is longer, 3.5 um of span against
2.5 um, because the new cells fill free sites between held cells of release 1.0 at the flow's
density, not a region of their own. Moving the held cells would shorten them but is barred by the
frozen placement. The scan wire came mostly from the choice of chain places (above), and the clock
wire from the leaves that reach the new flops and the leaf-buffer copies. The first version of the
stage, which chose the nearest flop for a chain place and repaired once, reached 314,830 um (scan
+8,572 um, logic +12,833 um, clock +1,645 um).

Repair
------

The first version of the stage repaired slew, setup and hold once, on placement estimates, with the
routing stage's margins of 5 ps. Its worst hold path in sign-off, +1.1 ps at FF in both modes, ran
from ``u_search.x_count[8]`` through a new inverter (``basis_u_search._10236_``) and a hold buffer
of the stage (``basis_hold5489``) to ``u_search.y_count[8]/D``. Both ends and both cells belong to
the change, and the capture clock arrives 41 ps after the launch clock (leaf buffers
``clkbuf_leaf_235`` and ``clkbuf_leaf_16``). The path lost about 4 ps of its margin in routing,
because release 1.0's flow repairs hold on the global routes as well and the stage did not. The
stage now repairs again on the global routes with the same margins, with the unchanged cells held
as in the first round, and routes the nets that the repair changed with the rest.

Results
-------

Figures of the stage record ``build/basis/basis.changes.txt``, the flow's log, ``make
basis-checks`` and the whole sign-off run of the layout of commit ``6ac3859`` (``signoff run
signoff/ncal_basis.toml -j 6``, in a scratch clone with a copy of the build), beside those of the
first version of the stage (the layout of commit ``1402b1b``, which a clean clone of ``335ba44``
repeated).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``eco.odb``)
     - Release 1.1, first version (``1402b1b``)
     - Release 1.1 (``6ac3859``)
   * - synthesized cells (sign-off ``size``)
     - 60,985
     - 62,527
     - 62,632
   * - placed cells without taps and fill
     - 63,606
     - 65,279
     - 65,418
   * - area of cells, taps and memories without fill, utilization of the core
     - 11,529.3 um2, 53.7%
     - 11,801.7 um2, 55.0%
     - 11,817.9 um2, 55.1%
   * - cells added, removed, moved, resized
     -
     - 8,676, 7,003, 15, 55
     - 8,863, 7,051, 25, 35
   * - nets routed again
     -
     - 11,672
     - 11,837
   * - free area taken
     -
     - 272.4 of 9,920.8 um2
     - 288.6 of 9,920.8 um2
   * - detailed-route violations
     - 0
     - 0
     - 0
   * - wire length (sign-off ``routing``)
     - 291,778 um
     - 314,830 um
     - 309,625 um
   * - setup and hold, all modes and corners (sign-off ``slack``)
     - +23.3 ps, +3.6 ps
     - +28.2 ps, +1.1 ps
     - +26.2 ps, +3.6 ps
   * - core_clk skew and insertion at SS (project check)
     - 41.2 ps, 271.0 ps
     - 40.3 ps, 272.4 ps
     - 43.0 ps, 272.3 ps
   * - lane skew at SS and FF
     - 14.4 ps, 10.3 ps
     - 14.4 ps, 10.3 ps
     - 14.4 ps, 10.3 ps
   * - idle against workload power
     - 4.6%
     - 5.3% (2.62 against 49.45 mW)
     - 5.3% (2.60 against 49.39 mW)
   * - SLVT share
     - 3.5%
     - 4.4%
     - 4.4%
   * - static IR drop, VDD and VSS (sign-off ``ir``)
     - 1.57%, 2.62%
     - 1.57%, 2.61%
     - 1.57%, 2.61%
   * - power (sign-off ``power``)
     - 81.09 mW
     - 81.30 mW
     - 81.25 mW

The moved and resized cells all belong to the changed units. The removed cells
are the replaced logic of the changed units, release 1.0's repair buffers that
served only that logic, 8 gates of other units whose only loads were in it,
and the 16 gates of ``u_reg_port`` that formed the reply's reset.
``basis.changes.txt`` lists the 323 cells outside the changed units' names that
the change removed, and ``scripts/frozen_except.py`` writes them into the
sign-off's [frozen] table (``make basis-frozen`` fails if the committed table
differs, seen once on a table with one name deleted, and again when the reply
fix added names).

.. list-table:: Worst paths in sign-off, with the change's own worst hold path
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Worst hold of the change
   * - func SS
     - +26.2 ps, ``u_filter_bank.word[48]`` to ``u_frame_window.product[3][25]``
     - +8.3 ps, ``scan_in[9]`` to ``u_stg1_reset.release_q[0]/SI``
     - +29.4 ps, ``u_search.step_tap[2]`` to ``step_tap[3]``
   * - func TT
     - +211.5 ps, ``u_energy.p2_entry[3][14]`` to ``scan_out[7]``
     - +6.9 ps, as at SS
     -
   * - func FF
     - +250.4 ps, ``u_energy.p2_entry[3][14]`` to ``scan_out[7]``
     - +3.6 ps, as at SS
     - +9.1 ps, ``u_search.y_count[14]`` to ``y_count[12]``
   * - shift SS
     - +2,642 ps, ``reg_req`` to ``u_reg_port.req_address[2]``
     - +8.3 ps, as in func
     - +29.4 ps, as in func
   * - shift TT
     - +2,741 ps, ``reg_req`` to ``u_reg_port.req_address[2]``
     - +6.9 ps, as in func
     -
   * - shift FF
     - +2,796 ps, ``reg_req`` to ``u_reg_port.req_wdata[15]``
     - +3.6 ps, as in func
     - +9.1 ps, as in func

The worst setup and hold paths lie in release 1.0's logic, which the change
leaves in place. The hold path is release 1.0's scan input path
(``runs/fourth-signoff.rst``) at the same +3.6 ps. The change's worst hold path
is ``u_search.y_count[14]`` to ``y_count[12]``, +9.1 ps at FF. The sign-off
reports list the worst paths of each clock, and at TT they hold no path of the
change. The flow's own report gives the change's worst setup in ``u_search``,
+38.2 ps at SS.

Worst setup path
----------------

Release 1.0's worst setup path is a twiddle product of the filter bank,
``u_filter_bank.u_twiddle.sine[3][14]`` to ``re_high[3][24]``, not the rotator
as an earlier revision of this record said. In release 1.1 the frame window,
``u_filter_bank.word[48]`` to ``u_frame_window.product[3][25]``, became the
worst. ``make basis-path-trace`` (``scripts/path_compare.tcl`` and
``scripts/path_nets.py``) times both paths at func SS in both databases and
compares every stage, cell and net:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.0, sign-off
     - Release 1.1, sign-off
     - Change, trace with the project's parasitics
   * - twiddle product
     - +23.25 ps (worst)
     - +28.41 ps
     - +17.79 to +22.94 ps (+5.15)
   * - frame window
     - +29.95 ps
     - +26.16 ps (worst)
     - +24.07 to +20.12 ps (-3.95)

The trace reads the project's own extraction and lies 5.5 to 6 ps below
sign-off on both paths. With sign-off's parasitics it came within 0.15 ps of
sign-off, and the change between releases agrees within 0.2 ps.

The twiddle path gained its slack by repair, not by extraction or clock
arrival. Every cell of the path and of both clock branches keeps its master
and place. The change stage's setup repair put ``basis_rebuffer5372`` on the
launch flop's output net ``u_twiddle._0518_`` and moved a side load of the
imaginary product behind it, so the net's load fell from 2.04 to 1.52 fF. The
flop's clock-to-output became 3.65 ps faster and the next buffer 1.47 ps faster
from the sharper slew. No other net of the path changed its pins or route.
Both clock branches arrive about 0.9 ps later through the trunk's added load,
which cancels on the path (+0.04 ps with the pessimism removed).

The frame window lost slack to the clock. The change put four new flops
(``u_search.product[3]`` bits 0, 3, 5 and 6) on its launch leaf
``clknet_leaf_409__0059_``, whose load rose from 21 to 25 pins and from 12.69
to 16.87 fF. The leaf buffer became 3.68 ps slower, and its slower slew added
2.10 ps to the clock-to-output of ``word[48]``. A repair buffer on
``u_frame_window._03861_`` gave 2.3 ps back. The capture leaf is unchanged.

The unchanged units' cells keep their masters and places, but the change
stage's repair does buffer their nets. Of the stage's 176 setup repair
buffers, 71 take their input from cells of ``u_filter_bank`` and 39 from
``u_combiner`` (traced back through the flow's buffers in ``basis.v``), and 96
of its 247 hold buffers sit on nets of unchanged units. Sign-off's ``frozen``
admits buffers, and the frozen table lists no such cell, since it counts only
removed cells.

What was checked and what was not
---------------------------------

The whole sign-off run of ``6ac3859``'s layout passed 28 checks and left
``equiv`` open against the resynthesis (section *The change's own
synthesis*). ``equiv`` alone against the change's own synthesis passed on the
same layout. The project's proof of the routed netlist against the patched RTL
(``make basis-equivalence-final``) gave EQUIVALENT. The ``rtl`` check rests
1,635 of 33,245
points on random cycles, the same multipliers among them, and found no
difference in 64 runs of 20,000 cycles. ``make basis-checks`` passed: SLVT
share, clock trees at SS and FF, lane skew, latency, four-state, scan shift
through all 12 chains, idle power and the unit benches. Design rules were
judged on 50 of the die's 247 windows, as the sign-off command samples them.
