Fourth whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of commit
``116ae09``, with an empty HOME and ``build/`` a link to an empty folder,
rebuilt the block from synthesis to the change stage's GDS at 8 threads in
about 4 minutes and gave **SIGNOFF PASS** with 27 checks passing, among them
the new ``die_area_um2`` goal (22,760 um2, at most 22,761). ``lock`` had nothing
to compare in the clone and stands N/A there; the lock check passes in the
project (CI). The layout is byte for byte the one that the chains-by-leaf run
built (``eco.def`` equal), so the thread count pinned at 8 repeats it.

The project's checks passed on the same layout. ``check-failures`` stopped at
the broken-chain case: the script that ties one scan input low traced chains
through buffers only, and timing repair now leaves inverters in front of 113
scan inputs, so it lost chain 4 after 350 flops. Commit ``e9f8a0d`` lets it
trace through inverters, and ``make check-failures`` then passed in the same
clone, with the broken chain failing the shift simulation as it must
(``chain  4: 1100 flops, 96 bits compared, 45 wrong``). ``make handoff`` and
``make handoff-failures`` passed. The figures were recorded by a second run of
the sign-off command with ``--record -j 12`` on the same build, since the
first run's record was lost when the clone was reset to the new commit.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 199 s
   PASS  clocks       28 of 28 items passed, 670 s
   PASS  ir           2 of 2 items passed, 678 s
   PASS  drc          3 of 3 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 815 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ncal: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
   * - func SS
     - +23.3 ps, ``u_twiddle.sine[3][14]`` to ``u_twiddle.re_high[3][24]``
     - +8.3 ps, ``scan_in[9]`` to ``u_stg1_reset.release_q[0]/SI``
   * - func FF
     - +249.6 ps, ``u_energy.p2_entry[3][14]`` to ``scan_out[7]``
     - +3.6 ps, ``scan_in[9]`` to ``u_stg1_reset.release_q[0]/SI``
   * - shift SS
     - +2,644 ps, ``reg_req`` to ``u_reg_port.req_address[2]``
     - +8.3 ps, as in func
   * - shift FF
     - +2,797 ps, ``reg_req`` to ``u_reg_port.req_address[2]``
     - +3.6 ps, as in func

The setup path at SS is the real part of a twiddle product in the filter
bank's rotator. Launch (clock-to-output 72 ps) drives a sine bit into a
rebuffer of fanout 15 and an inverter of fanout 17 that selects the partial
products (90 ps together). Six full adders of the carry-save tree take 270 ps
and the final adder's AND-OR chain another 165 ps. The path is logic-bound,
with every cell LVT except two. Next to try: SLVT on the adder tree of the
rotator's products, swapped on the routed database by the change stage (the
SLVT share is 3.5% against the cap of 35%), or the sine select fanned out from
two registers.

The hold path lies outside the core logic. ``scan_in[9]`` has a minimum input
delay of zero taken at the mean arrival of ``stg1_fclk`` at its registers
(33.6 ps at FF). The port buffer (a ``BUFx3`` that repair upsized to SLVT, 12
ps) and its wire (10 ps) bring the data to the chain's first flop at 56.6 ps,
against a capture clock of 40.0 ps, 8 ps of uncertainty and 4.9 ps of library
hold. The flow's own timing of the routed database reads the same path at
+3.9 ps in its fast scene. Hold is repaired with a margin of 5 ps up to global
routing, and the change stage mends only ends that miss, so a path that falls
below the margin in detailed routing stays there. The earlier layouts had the
same path as their worst (+3.7 ps). Next
to try: a hold margin on the scan input paths in the change stage, or an LVT
port buffer on ``scan_in``, either of which adds a few picoseconds with no
cost to setup. The worst hold inside the core is +8.2 ps at FF, a chain step
from ``u_energy.s0_slot[6]`` to ``u_energy.p2_power[79]/SI``.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells, cell area
     - 63,606, 9,570.0 um2 (53.7% of the core)
   * - wire length
     - 291,778 um
   * - ``core_clk`` mean arrival at port registers, SS / TT / FF
     - 221 / 162 / 129 ps, port skew 18.2 ps at SS
   * - static IR drop (TT, workload, assumed bump points)
     - 1.57% VDD at a clock buffer, 2.62% VSS at bank 3 copy B
   * - power on the workload (TT)
     - 81.09 mW, of which 37.89 mW in the macros (estimate)
   * - DRC
     - 0 violations; the deck ran on 50 of 247 windows, 126,061 markers in
       the 15 rules that stock blocks break
   * - mutants, coverage
     - 29 of 30, control 15 of 20; lines 99.4%, branches 98.6%

Not checked by this run: DRC on the other 197 windows, the memories' insides
(black boxes), and antenna rules (N/A on ASAP7).
