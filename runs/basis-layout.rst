Layout of release 1.1 on the routed database of release 1.0
==============================================================

Release 1.1 is brought into the routed database of release 1.0 (``eco.odb``) by a stage of its
own, so that the die, the pins and every cell of the unchanged units stay where they are. The
patched RTL is synthesized with the settings of release 1.0 into ``build/basis``, and the change
runs in three steps (``basis_layout.mk``):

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

Synthesis maps the whole design afresh after the change. The units whose RTL is the same came out
with other gate counts (``u_filter_bank`` 39,218 cells in release 1.0 and 39,625 now,
``u_combiner`` 7,525 and 7,823), so matching cones by structure would have marked most registers of
every unit as changed. The difference is therefore taken by value. Both netlists are simulated on
the same 8,192 random values at every register, macro output and input port. The registers of the
changed units (``u_search``, ``u_regbank`` and the top's own) take their whole fan-in from the new
netlist, because random values cannot show a difference that only a rare register access exposes.
Elsewhere a register is rebuilt only where its input changes its values. The unchanged units keep
their gates, and new logic takes their nets where the values match.

.. code-block:: text

   basis_change: u_dp_gate.u_icg/ENA differs in value, outside the changed units
   basis_change: u_energy.dwell_q\[3\]$_SDFFE_PP0P_/D differs in value, outside the changed units
   basis_change: u_energy.dwell_q\[6\]$_SDFFE_PP0P_/D differs in value, outside the changed units
   basis_change: 393 registers added, 2558 changed, 19 removed, 17 output ports changed, 8001 gates to place

The two ``dwell_q`` bits follow the new reset value of DWELL, and the clock-gate enable follows the
search controller. Registers keep their cells, places, clock leaves and chain positions, and only
their inputs are joined to the new logic. The 19 removed registers are registers whose reset value
changed (and so their name) and the move pointer and step of the removed apply adders.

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

New flops take the clock leaf, scan enable and chain position of the nearest flop on the same clock
branch, ahead of it in its chain, with at most four new loads on a leaf where the branch allows.
Removed flops leave their chain, which then runs from their scan input to their successor. The
core_clk chains stay balanced at 1,141 flops each, and ``scan_chains.txt`` is written again.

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

Results
-------

Figures of the stage record ``build/basis/basis.changes.txt``, the flow's log
and the whole sign-off run of commit ``1402b1b``'s layout (``signoff run
signoff/ncal_basis.toml --record -j 7``), and of ``make basis-checks`` on the
same layout. The layout of commit ``335ba44`` is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``eco.odb``)
     - Release 1.1 (``basis.odb``)
   * - synthesized cells (sign-off ``size``)
     - 60,985
     - 62,527
   * - placed cells without taps and fill
     - 63,606
     - 65,279
   * - area of cells, taps and memories without fill, utilization of the core
     - 11,529.3 um2, 53.7%
     - 11,801.7 um2, 55.0%
   * - cells added, removed, moved, resized
     -
     - 8,676, 7,003, 15, 55
   * - nets routed again
     -
     - 11,672
   * - free area taken
     -
     - 272.4 of 9,920.8 um2
   * - detailed-route violations
     - 0
     - 0
   * - wire length (sign-off ``routing``)
     - 291,778 um
     - 314,830 um
   * - setup and hold, all modes and corners (sign-off ``slack``)
     - +23.3 ps, +3.6 ps
     - +28.2 ps, +1.1 ps
   * - core_clk skew and insertion at SS (project check)
     - 41.2 ps, 271.0 ps
     - 40.3 ps, 272.4 ps
   * - lane skew at SS and FF
     - 14.4 ps, 10.3 ps
     - 14.4 ps, 10.3 ps
   * - idle against workload power
     - 4.6%
     - 5.3% (2.62 against 49.45 mW)
   * - SLVT share
     - 3.5%
     - 4.4%
   * - power (sign-off ``power``)
     - 81.09 mW
     - 81.30 mW

The moved and resized cells all belong to the changed units. The removed cells
are the replaced logic of the changed units, release 1.0's repair buffers that
served only that logic, and 8 gates of other units whose only loads were in it.
``basis.changes.txt`` lists the 300 cells outside the changed units' names that
the change moved, resized or removed, and ``scripts/frozen_except.py`` writes
them into the sign-off's [frozen] table (``make basis-frozen`` fails if the
committed table differs, seen once on a table with one name deleted).

Hold fell from +3.6 to +1.1 ps. The worst hold path was not traced in this
record. Wire length grew 7.9%, and its cause was not looked into either.

What was checked and what was not
---------------------------------

The whole sign-off run passed 28 checks and failed ``equiv`` alone: 385
registers of the unchanged filter bank (band-power, twiddle, real-split and
rotator multipliers) were undecided between release 1.0's synthesis, which the
layout keeps, and the resynthesis in ``files.synth``. The project's proof of
the routed netlist against the patched RTL (``make basis-equivalence-final``)
gave EQUIVALENT in 57 s, and the configuration now lists ``u_filter_bank.*``
under [[retimed]] with that reason. The ``rtl`` check rests 1,655 of 33,245
points on random cycles, the same multipliers among them. ``make
basis-checks`` passed: SLVT share, clock trees at SS and FF, lane skew,
latency, four-state, scan shift through all 12 chains and idle power, and the
change's unit benches. Design rules were judged on 50 of the die's 247
windows, as the sign-off command samples them.
