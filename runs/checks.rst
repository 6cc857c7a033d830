Project checks
==============

Seven scripts cover the targets that the sign-off command does not measure. Each prints one PASS or
FAIL line with its figure and exits non-zero on a failure or when it cannot run. The make targets
run them on the final database when it exists, and otherwise on the placed one.

Routed layout with the final grid
---------------------------------

``make -k checks`` on the layout that ``make gds`` built from commit
``cfde1d8`` (the power grid of the IR-drop record), with the flow's SPEF::

    slvt_share: PASS SLVT 4.5% of standard cells (limit 35%) in build/ncal/final.def
    clock_tree: PASS core_clk skew 40.3 ps (limit 80) at SS
    clock_tree: PASS core_clk insertion 269.0 ps (limit 350) at SS
    clock_tree: PASS stg1_fclk insertion 68.3 ps (limit 150) over 156 pins, skew 1.9 ps, at SS
    clock_tree: PASS stg2_fclk insertion 68.1 ps (limit 150) over 156 pins, skew 3.5 ps, at SS
    clock_tree: PASS core_clk skew 26.4 ps (limit 80) at FF
    clock_tree: PASS core_clk insertion 157.8 ps (limit 350) at FF
    clock_tree: PASS stg1_fclk insertion 40.4 ps (limit 150) over 156 pins, skew 1.7 ps, at FF
    clock_tree: PASS stg2_fclk insertion 41.1 ps (limit 150) over 156 pins, skew 3.5 ps, at FF
    lane_skew: PASS worst lane difference -15.0 ps (limit 30) at SS, parasitics extracted (build/ncal/final.spef)
    lane_skew: PASS worst lane difference -10.5 ps (limit 30) at FF, parasitics extracted (build/ncal/final.spef)
    latency: PASS worst 8 core_clk cycles (limit 8) over 48 measurements
    four_state: PASS no unknown bit on any output in 5296 samples after reset
    scan_shift: PASS 12 chains shifted, 4098 bits compared at scan_out
    idle_power: idle 2.2920 mW, workload 48.4933 mW, standard cells only, parasitics extracted (build/ncal/final.spef)
    idle_power: PASS idle is 4.7% of workload power (limit 15%)

Against the layout of ``6ed170a`` below, the denser grid took routing room, so
the tree grew: skew rose from 33.1 to 40.3 ps and insertion from 247 to 269 ps
at SS, and the worst lane difference from 7.2 to 15.0 ps.

Routed layout
-------------

``make -k checks`` ran on the routed layout built by ``make gds`` from commit
``6ed170a``, with the SPEF that the flow extracts, and every check passed::

    slvt_share: PASS SLVT 6.7% of standard cells (limit 35%) in build/ncal/final.def
    clock_tree: PASS core_clk skew 33.1 ps (limit 80) at SS
    clock_tree: PASS core_clk insertion 247.4 ps (limit 350) at SS
    clock_tree: PASS stg1_fclk insertion 65.5 ps (limit 150) over 156 pins, skew 2.1 ps, at SS
    clock_tree: PASS stg2_fclk insertion 64.9 ps (limit 150) over 156 pins, skew 2.3 ps, at SS
    clock_tree: PASS core_clk skew 18.0 ps (limit 80) at FF
    clock_tree: PASS core_clk insertion 141.6 ps (limit 350) at FF
    clock_tree: PASS stg1_fclk insertion 38.2 ps (limit 150) over 156 pins, skew 2.0 ps, at FF
    clock_tree: PASS stg2_fclk insertion 38.2 ps (limit 150) over 156 pins, skew 2.2 ps, at FF
    lane_skew: PASS worst lane difference -7.2 ps (limit 30) at SS, parasitics extracted (build/ncal/final.spef)
    lane_skew: PASS worst lane difference -6.1 ps (limit 30) at FF, parasitics extracted (build/ncal/final.spef)
    latency: PASS worst 8 core_clk cycles (limit 8) over 48 measurements
    four_state: PASS no unknown bit on any output in 5296 samples after reset
    scan_shift: PASS 12 chains shifted, 4098 bits compared at scan_out
    idle_power: idle 2.2653 mW, workload 48.4139 mW, standard cells only, parasitics extracted (build/ncal/final.spef)
    idle_power: PASS idle is 4.7% of workload power (limit 15%)

The latency and four-state checks run on the RTL. The scan check shifts the
routed netlist and does not capture.

Placed database
---------------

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
     - 2.22 of 48.70 mW, 4.6%, final database with extracted parasitics, bench corrected in a copy
     - FAIL in the repository, the bench stops early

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

The check fails in the repository. Both bench runs that give the activity stop early on the RTL in the
simulator, while Verilator passes them with the same bench and RTL:

.. code-block:: text

   BENCH FAIL dec_valid is high for a word loaded while rx_en was low (at 1464023 ps)
   idle_power: FAIL the workload run on the RTL did not pass

All twelve sign-off runs of the bench fail in the simulator with this line. A race at the root gate
(``u_dp_gate``, ``core_clk`` to ``dp_clk``) was suspected first and is ruled out. A flop on
``core_clk`` feeding a flop on the gated clock of the kit's ICGx2 model, and back, moved data by
exactly one edge in the simulator, in Verilator and in Icarus. The same test caught the race in all
three when the gated clock was made one non-blocking step late. In the failing run ``dec_valid``
rises six edges after ``rx_en_q``, which is the pipeline depth that the checker expects.

The fault is in the bench. The checker reads its history as ``rx_en_at[8'(edge_number -
PIPELINE)]``. A size cast keeps the sign of the ``longint``, so the index is negative whenever the
low byte of the edge number is 128 or more, and a read out of range returns 0 (IEEE 1800-2017,
section 7.4.6). Verilator wraps the index into range instead. With the index masked, ten runs pass,
and the ``dwell`` and ``calibrate`` runs fail on a second fault:

.. code-block:: text

   BENCH FAIL TAP1 is -1026 after 10 rounds from the model's first word, the model's is 0 (at 5572154 ps)

The case loader reads the tap list with the string method ``atoi``, which takes digits only and no
sign (IEEE 1800-2017, section 6.16.9), so every negative tap of a case is read as 0. Icarus gives 0
as well. Verilator reads the sign. All twelve runs pass in the simulator with these two changes to the
bench, which are not yet made:

.. code-block:: systemverilog

   // dec_checker.sv, three places
   rx_en_at[(edge_number - PIPELINE) & 255]

   // case_data.sv, parse_taps
   void'($sscanf(text.substr(start, i - 1), "%d", taps[count]));

The power simulations stay in the simulator. Verilator can't take the netlist run with the kit's cell
models, because it updates the outputs of their flop primitives within the clock edge. Four
DFFHQNx1 in a chain passed a bit in two edges instead of four, and the RTL reset synchronizer with
the kit's DFFASRHQNx1 released after three edges instead of four. The simulator and Icarus gave four
in both cases.

The figures below were measured with the two changes applied to a copy of the bench, on the routed
database written by the final stage (DEF, netlist and SPEF), at the TT corner. Both netlist runs
passed over the windows of their RTL runs, and every one of the 251,281 pins was annotated from
their activity. The earlier trial, on the placed database with the bench failing, is shown for
comparison.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Trial, placed
     - Idle, final
     - Workload, final
   * - window
     - 1,890 to 2,890 and 1,814 to 4,534 ns
     - 1,890 to 2,890 ns
     - 1,815 to 4,534 ns
   * - sequential
     -
     - 1.231
     - 22.614
   * - combinational
     -
     - 0.398
     - 18.952
   * - clock
     -
     - 0.592
     - 7.132
   * - standard cells
     - 4.4 and 194.9
     - 2.222
     - 48.697
   * - macros, not counted
     -
     - 1.031
     - 15.565
   * - parasitics
     - estimated from placement
     - extracted
     - extracted

.. code-block:: text

   idle_power: idle 2.2216 mW, workload 48.6971 mW, standard cells only, parasitics extracted
   idle_power: PASS idle is 4.6% of workload power (limit 15%)

Idle power is 4.6% of workload power, against the limit of 15%. With the root gate closed, the
forwarded-clock receivers and the always-on control keep running, and sequential internal power is
more than half of what remains. The make rules start the bench with its default seed, while the
sign-off power check takes the workload run with ``+seed=2``, so the two workload figures come from
different stimulus.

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
     - the measured idle and workload powers swapped
     - ``FAIL idle is 2192.0% of workload power (limit 15%)``

Not checked
-----------

The clock tree and lane skew checks have not yet seen a built tree, a routed database or extracted
parasitics. The idle power check has, but only with the bench corrected outside the repository, and
the routed database may change after this run. The scan check shifts every chain but does not capture, so it says nothing of
the functional paths in shift mode. The latency and four-state benches run on the RTL only.
