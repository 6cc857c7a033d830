Mutants and coverage
====================

``signoff run signoff/ncal.toml --only lock,design,bench,mutants,coverage -j 4``
on the tree of the commit that adds this record passed every group: 29 of 30
mutants over all modules and 15 of 20 in control logic were caught, and the
runs cover 99.4% of the RTL's lines (977 of 983) and 98.6% of its branches (361
of 366). The 12 runs took 1.45 s of simulation together in that run. The
figure moved between 1.3 and 2.4 s with the machine's load over earlier runs of
this bench, and was 1.6 s for the previous bench. The resets run grew from 8 to
14 us of simulated time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of ``0500483``
     - Bench and memory model of this commit
   * - mutants caught, all modules
     - 28 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 15 of 20
   * - lines covered
     - 977 of 983
     - 977 of 983
   * - branches covered
     - 360 of 366
     - 361 of 366

Without the memory model's clock check, the same bench caught 28 of 30, with
the test-enable mutant below among the survivors. ``--only gatesim`` on a copy
of the tree with the check passed on the synthesized netlist and on the routed
DEF, from every start.

Memory clock gates
------------------

The test enable of a memory write-clock gate, inverted, survived: the write
clock then runs every cycle, and since the macro writes only with its write
enable, only power changes. The idle-power figure rests on these gates, so the
bench now checks them. It cannot reach inside the design, and the RTL's
assertions are left out of mutated designs, so the check is placed in the
memory model, which the bench runs, the mutants and the netlist simulations of
sign-off all use. On an edge of ``rclk`` or ``wclk`` with ``ren_in`` or
``wen_in`` low, the model reports to the bench's verdict, which fails the run
while ``scan_en`` and ``scan_mode`` are low. The bench compiles the model with
``MACRO_CLOCK_CHECK`` defined.

The check was seen to fail on a copy of the tree with ``.test_en(!test_en)``
on ``u_wclk_gate`` in ``sram_64x64``, run as the power check runs the bench:

.. code-block:: text

   $(CHECK_SIMULATE) +define+MACRO_CLOCK_CHECK -f rtl_cells.f $(RTL) models/fakeregfile_64x64.v \
       $(BENCH_FILES) --top ncal_tb +test=workload +seed=2 +period_ns=0.833333
   BENCH FAIL ncal_tb.dut.u_energy.g_bank[0].u_copy_a.u_macro: wclk pulsed in a cycle with wen_in low, so its clock gate leaks (at 4523 ps)

The idle run (``+test=idle +seed=3``) fails in the same way at 4870 ps, and the
read-clock gate inverted instead gives the same line for ``rclk``. The clean
copy passes the workload, idle and resets runs. In the sign-off run on the
copy, the drawn mutant (bank 0, copy B) failed the first run it met::

   BENCH FAIL ncal_tb.dut.u_energy.g_bank[0].u_copy_b.u_macro: wclk pulsed in a cycle with wen_in low, so its clock gate leaks (at 4818 ps)

Register reset during a waiting entry read
------------------------------------------

The resets run now ends with ``ENTRY0`` reads that wait for an evaluation and
are cut by ``reg_rst_n`` alone at its minimum length. With constant inputs,
``DWELL`` of 1 and ``MU`` of 0, every round lasts 456 ``core_clk`` edges, and
the round boundaries seen on ``dec_data`` give the start of each evaluation.
Each read is aimed 1 to 5 edges into an evaluation, and the reset falls just
after the core half has passed it to the frozen copy. Ten reads are cut, one
held and one dropped by the controller at each point. The bench checks at the
ports what the register port section of the interface manual requires:

- no ``reg_ack`` while either half is in reset, and none for the cut read
- a held request is a new access, acknowledged once, that returns the selected
  entry in ``ENTRY0`` to ``ENTRY3``
- a dropped read is never performed: ``ENTRY1`` to ``ENTRY3``, read in the first
  access after the reset, still hold the entry read before it
- the configuration is unchanged

Each held request reaches the core half while the cut read still waits, which
is the ``regbank`` branch left uncovered before. The bench checks that each
round boundary comes where it was predicted, so a change of timing fails the
run instead of missing the branch. The branch is covered, not checked: the new
access reads the same entry as the cut one, because ``ENTRY_SEL`` cannot be
rewritten between a minimum-length reset and the end of the evaluation, so a
mutant in that branch would not be seen at the ports.

Survivors that remain
---------------------

Each of these was worked through against the specification. No input that it
allows changes anything at the ports, so no test can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - stored even-state results of an evaluation changed in an abandon cycle
       or at a round start (three mutants in ``search``)
     - they are read only by the next odd state of the same evaluation, which
       always starts at state 0 and rewrites them first
   * - copies swapped while the last evaluation still runs
     - a round (456 cycles at DWELL 1 in the resets run) never ends within
       the 71-cycle evaluation
   * - register tap index captured in the wrong cycles
     - address and data stay constant from the request until the
       acknowledge, and both handshake halves leave reset in a fixed order
   * - reset value of the filter bank's frame-phase chain
     - the chain refills within 23 cycles after reset, before any frame can
       be reported

The move size reloaded at every state instead of once an evaluation is set
aside by the sign-off rule and redrawn, without a proof. It reloads the same
value, used only at the next round start.

Coverage not reached: the frame-count saturation (the count restarts each
state and ``DWELL`` is at most 255), three default arms of unreachable state
codes, and the swap wait above.

Earlier, on commit ``0500483``, the control draw had risen from 13 of 20 to 15
of 20 with two tests that see their mutants at the ports: a minimum-length
reset of either stage alone must restart the stream on the same ``core_clk``
edge when the forwarded clocks are in phase, and with constant samples every
tap-set change shows on ``dec_data``, so the base taps must never move when
``rx_en`` is dropped across the end of an evaluation.

Release 1.1
-----------

``signoff run signoff/ncal_basis.toml --record -j 7`` on the layout of commit
``1402b1b`` drew its mutants from the patched RTL and ran the patched bench:
29 of 30 were caught over all modules (bar 85%) and 15 of 20 in control logic
(bar 70%), and the runs covered 99.46% of the patched RTL's lines (1,098 of
1,104) and 98.57% of its branches (413 of 419).
The control draw of release 1.0 was 15 of 20 in the runs that this record
describes and 14 of 20 in one later run from a clean checkout, where the move
size reload in ``search`` counted as a survivor. The draw picks among the
same survivors, so one run in a few lands on the bar.

The whole sign-off run of the layout of commit ``6ac3859``, after the
register bank's reply fix and the reset test of ``ENTRY0`` reads, gave the
same figures: 29 of 30 and 15 of 20, with lines 99.46% (1,097 of 1,103) and
branches 98.57% (413 of 419). Its survivors are those listed here, at
``search.sv`` lines 380, 619, 620, 661 and 710 and ``regbank.sv`` line 257.

The survivors of release 1.0 were worked through on the new search. The move
size reload is gone, since the net-move pass takes ``MU`` once, at the start
of the evaluation. The stored even-state results and the register tap index
stand with the reasons above, and drew again (``search.sv`` lines 619 and 620,
``regbank.sv`` line 256).

.. list-table::
   :header-rows: 1

   * - Survivor of release 1.1
     - Why no port sees it, or what catches it
   * - the swap no longer waits for the net-move pass (``!moving`` stuck at 1)
     - a round is never shorter than its evaluation plus the pass, so no
       port-level run reaches it. The search unit bench catches it with
       states of 2 cycles and moves under way (26 errors on a mutated copy)
   * - default of the column select of the net-move pass, and the pass
       running while idle (``move_run`` stuck at 1)
     - both act only while the pass is idle, whose results are discarded, and
       every pass restarts at tap 0
   * - restart pulse of the pointer during ``SWAP`` (covered, not checked)
     - register accesses take about 30 core cycles, and ``SWAP`` lasts a few,
       so no register write lands in it

The unit benches of the change (``make basis-unit``) are not part of the
sign-off draw, which runs the top bench only. Each was seen to fail on
release 1.0's RTL with the new ports tied off.
