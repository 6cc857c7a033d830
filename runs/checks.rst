Project checks
==============

Seven scripts cover the targets that the sign-off command does not measure. Each prints one PASS or
FAIL line with its figure and exits non-zero on a failure or when it cannot run. The make targets
run them on the final database when it exists, and otherwise on the placed one.

The run below was made on the placed database before clock tree synthesis: 61,606 standard cells
and 8 macros, scan chains stitched (nine of 1,095 to 1,100 flops in ``core_clk``, 154 in each
forwarded clock, 51 in ``reg_clk``). No SPEF existed, so every timing and power figure rests on the
flow's placement estimate of the wires.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Figure
     - Result
   * - ``check-slvt``
     - SLVT cells at most 35%
     - 2,447 of 61,606 cells, 4.0%
     - PASS
   * - ``check-clock-tree``
     - ``core_clk`` skew 80 ps, insertion 350 ps
     - skew 20,069 ps, insertion 20,510 ps at SS (11,404 and 11,783 ps at FF)
     - FAIL, no tree yet
   * - ``check-clock-tree``
     - forwarded-clock insertion 150 ps
     - 138.7 and 139.0 ps at SS, 76.8 and 76.9 ps at FF
     - PASS
   * - ``check-lane-skew``
     - each lane within 30 ps of its clock
     - worst -135.0 ps at SS, -73.5 ps at FF
     - FAIL, no tree or lane matching yet
   * - ``check-latency``
     - at most 8 ``core_clk`` cycles
     - 6 to 8 cycles over 48 measurements, RTL
     - PASS
   * - ``check-four-state``
     - no unknown output after reset
     - 5,296 samples, none unknown, RTL
     - PASS
   * - ``check-scan``
     - every chain shifts
     - 12 chains, 4,098 bits compared, none wrong
     - PASS
   * - ``check-idle-power``
     - idle at most 15% of workload
     - not measured
     - FAIL, cannot run

Clock tree and lane skew
------------------------

Both fail as expected before the tree is built. ``core_clk`` reaches 9,927 pins (16 of them on the
macros) over unbuffered nets, and its latest arrival is at a macro clock pin. The forwarded clocks
pass their insertion limit only because each drives its 156 flops from the port driver. That driver
model alone accounts for about 89 ps of the 139 ps at SS, so this figure will change with the tree.

.. code-block:: text

   clock_tree: FAIL core_clk skew 20069.0 ps (limit 80) at SS
   clock_tree: PASS stg1_fclk insertion 138.7 ps (limit 150) over 156 pins, skew 7.7 ps, at SS
   lane_skew: FAIL worst lane difference -135.0 ps (limit 30) at SS, parasitics estimated from placement

Every data lane reaches its capture flop in 1 to 2 ps, against 70 to 136 ps of clock insertion. The
lane skew target needs delay on the data lanes or a shallower receiver tree, as the specification's
section Receivers and FIFOs assigns to the layout.

Latency
-------

The bench writes each ``DELAY`` and ``SLIP`` setting, sends one word with all four samples set into
one stage, and counts the cycles from the edge that loads it into that stage's read register to the
last output word that carries it. The figures equal those of the interface manual, section Sample
stream (6 cycles plus ``ceil(DELAY/4)`` for stage 1 and ``SLIP`` for stage 2). The worst, 8 cycles,
is reached at ``DELAY`` 5 to 7 and at ``SLIP`` 2, with no margin left.

Idle power
----------

The check could not run. Both bench runs that give the activity stop early on the RTL:

.. code-block:: text

   BENCH FAIL dec_valid is high for a word loaded while rx_en was low (at 1464023 ps)
   BENCH FAIL dec_valid is high for a word loaded while rx_en was low (at 1179970 ps)

A trial of the remaining steps on the placed netlist, with the bench told not to stop at a failure,
dumped the workload window (1,814 to 4,534 ns) and the idle window (1,890 to 2,890 ns) and gave 194.9
and 4.4 mW of standard-cell power, 2.3%. That figure is no result: the bench was failing, the clock
nets had no tree, so flop internal power dominates both windows, and the wires were estimated.

Seen failures
-------------

``check-failures`` runs each script once on a bad input and passes only if the script fails with
its own FAIL line.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Line seen
   * - ``slvt_share.py``
     - a three-cell DEF with two SLVT cells, and a missing file
     - ``FAIL SLVT 66.7% of standard cells (limit 35%)``
   * - ``clock_tree.tcl``
     - the placed database, which has no tree
     - ``FAIL core_clk skew 20069.0 ps (limit 80) at SS``
   * - ``lane_skew.tcl``
     - the placed database
     - ``FAIL worst lane difference -135.0 ps (limit 30) at SS``
   * - ``latency_tb.sv``
     - ``+limit=7``
     - ``FAIL worst 8 core_clk cycles (limit 7) over 48 measurements``
   * - ``four_state_tb.sv``
     - ``+floating_rx_en``, which leaves ``rx_en`` unknown
     - ``FAIL 5226 of 5296 output samples held an unknown bit after reset``
   * - ``scan_shift_tb.sv``
     - a copy of the netlist with the SI of the 550th flop of chain 4 tied low
     - ``chain 4: 1100 flops, 96 bits compared, 45 wrong``
   * - ``idle_power.py``
     - the trial's idle and workload powers swapped
     - ``FAIL idle is 4427.4% of workload power (limit 15%)``

Not checked
-----------

The clock tree, lane skew and idle power checks have not yet seen a built tree, a routed database or
extracted parasitics. The scan check shifts every chain but does not capture, so it says nothing of
the functional paths in shift mode. The latency and four-state benches run on the RTL only.
