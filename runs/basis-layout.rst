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
   basis_change: 374 registers added, 2558 changed, 19 removed, 17 output ports changed, 8069 gates to place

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
there is one (3,877 of 8,443 cells), and spreads the new cells from there by an incremental global
placement at the flow's density of 0.60 while every other cell is held, before the legalizer. The
same square then held 68%, global routing left no overflow, and detailed routing ended with no
violation.

New flops take the clock leaf, scan enable and chain position of the nearest flop on the same clock
branch, ahead of it in its chain, with at most four new loads on a leaf where the branch allows.
Removed flops leave their chain, which then runs from their scan input to their successor. The
core_clk chains stay balanced at 1,138 and 1,139 flops, and ``scan_chains.txt`` is written again.

Results
-------

Figures of the stage record ``build/basis/basis.changes.txt`` and of the flow's own extraction
(``basis.scenes.txt``); the sign-off figures are from ``signoff run --only slack,electrical`` on
``basis.def``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``eco.odb``)
     - Release 1.1 (``basis.odb``)
   * - synthesized cells
     - 60,991
     - 63,328
   * - placed cells without taps and fill
     - 63,606
     - 65,396
   * - area of cells, taps and memories without fill, utilization of the core
     - 11,529.3 um2, 53.7%
     - 11,812.8 um2, 55.1%
   * - cells added, removed, moved, resized
     -
     - 8,793, 7,003, 36, 54
   * - nets routed again
     -
     - 11,845
   * - repair cells (named ``basis_*``, as the new gates are)
     -
     - 412
   * - detailed-route violations
     - 0
     - 0
   * - wire length (sign-off ``routing``)
     - 291,778 um
     - 322,870 um
   * - setup, func at SS, flow
     - +15.9 ps
     - +20.0 ps
   * - hold, func at FF, flow
     - +3.9 ps
     - +3.9 ps
   * - setup, shift at SS, flow
     - +2,636 ps
     - +2,633 ps
   * - hold, shift at SS and FF, flow
     - +8.8 ps, +3.9 ps
     - +8.7 ps, +3.9 ps
   * - core_clk skew and insertion at SS (project check)
     - 41.2 ps, 271.0 ps
     - 39.7 ps, 272.8 ps
   * - setup and hold, all modes and corners, sign-off
     - +23.3 ps, +3.6 ps
     - +28.7 ps, +3.3 ps
   * - setup and hold, shift at SS, sign-off
     -
     - +2,641 ps, +8.2 ps

The change took 283.5 um2 of the 9,920.8 um2 of free area that release 1.0 left in its core. The
moved and resized cells all belong to the changed units. The removed cells are the replaced logic
of the changed units, 292 repair buffers of release 1.0 that served only that logic (172 ``hold*``,
110 ``rebuffer*`` and 10 ``remap*``), and 8 gates of other units whose only loads were in it.
``basis.changes.txt`` lists every cell that the change moved, resized or removed outside the names
of the changed units.

The synthesized netlist of release 1.1 is 2,337 cells larger than that of release 1.0.

What was checked and what was not
---------------------------------

The equivalence check of the routed netlist (``basis.v``) against the patched RTL passed
(``Verdict: EQUIVALENT``, 56 s). Sign-off ``slack``, ``electrical``, ``routing`` and ``drc`` passed on
``basis.def``, with paths through the memories as estimates from their typical view, and the design
rules judged on 50 of the die's 247 windows, as the sign-off command samples them. ``frozen`` passed
with ports, pins, pin order, outline, placement and clock tree kept, when its exceptions named
``u_search.*``, ``u_regbank.*`` and ``_*`` (the top's own gates) and each of the 300 cells that
``basis.changes.txt`` lists. The project's scan shift check passed on ``basis.v`` (12 chains, no
wrong bit), and its clock-tree check passed at SS and FF. The rest of the sign-off run (the testbench on the netlist, crossings,
the power grid and IR drop, LVS) and the project's other checks (lane skew, idle power, latency,
four-state) were not run on this layout.
