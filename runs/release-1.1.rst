Release 1.1
===========

Third release run
-----------------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a clean clone of commit
``25df9c3`` with an empty ``build/`` and the specification's lock beside it,
in 94 minutes, and ended with make exit 0. It rebuilt release 1.0 to GDS and
ran its sign-off, checks, ``check-failures``, hand-off and hand-off failures.
It then applied the patches, ran the change stage to GDS (the frozen table
equalled the committed one), built the change's own synthesis and proved it
equal to the patched RTL, and ran release 1.1's sign-off, the proof of its
routed netlist, checks, unit benches, failures and hand-off. Both releases
were signed off under the release bars. The equivalence checker found the
change's own synthesis and the routed netlist equal to the patched RTL, and
found the failure check's netlist, with release 1.0's search logic, different,
as it must. From the sign-off output:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ncal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 244 s
   PASS  slack        42 of 42 items passed, 222 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ncal_basis: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, hold (sign-off ``slack``)
     - +23.3 ps, +3.6 ps
     - +26.2 ps, +3.6 ps
   * - static IR drop, VDD and VSS (sign-off ``ir``)
     - 1.55%, 2.60%
     - 1.57%, 2.61%
   * - synthesized cells, placed cells, utilization
     - 60,985, 63,606, 53.7%
     - 62,586, 65,418, 55.1%
   * - wire length, power
     - 291,778 um, 80.36 mW
     - 309,625 um, 81.25 mW
   * - mutants, all and control
     - 96.7%, 70% (14 of 20)
     - 96.7%, 75%
   * - coverage, lines and branches
     - 99.4%, 98.6%
     - 99.5%, 98.6%
   * - core_clk skew and insertion at SS, lane skew at SS
     - 41.2 ps, 271.0 ps, 14.4 ps
     - 43.0 ps, 272.3 ps, 14.4 ps
   * - idle against workload power
     - 4.6%
     - 5.3%

Release 1.1's layout is the one that the records describe: sign-off's setup,
hold, wire and power figures equal those of the run of ``6ac3859``'s layout.
Release 1.0's power and IR drop differ from its first release run (81.09 mW,
2.62% on VSS) because the shared test cases moved the bench window, from which
sign-off takes the activity. Its control mutants came to 14 of 20, at the
limit of 70%: the draw picks among the same survivors as before (run record
*Mutants and coverage*). Release 1.1's six survivors are those of the run of
``6ac3859``.

The first attempt at this run, on ``b9b458a``, was stopped after release 1.0's
sign-off failed ``lock``: the specification's lock had gained the limits file
of the grid change, ``signoff/ncal_grid.limits.toml``, which was then copied in
unchanged (``25df9c3``).

CI (``make ci``) passed with an empty HOME in fresh clones of ``b9b458a`` (14
minutes) and ``bf47b58`` (17 minutes), each with ``ci: 7 passed, 0 failed``.
Commits after ``25df9c3`` change the README and run records only.

equiv against the change's own synthesis
----------------------------------------

The release runs below compared the layout with a ``files.synth`` that the
layout does not implement. That file was a fresh synthesis of the whole
patched RTL, which draws the unchanged filter bank's cells anew, while the
change stage keeps release 1.0's synthesis of every unchanged unit. ``equiv``
then met multipliers of two structures, and its SAT stopped on them. The
``tool:`` row that these runs describe was therefore not true: the reference
was the wrong netlist, and the command was not at fault.

``files.synth`` is now the change's own synthesis, release 1.0's synthesis
with the change stage's edits (run record *Layout of release 1.1 on the
routed database of release 1.0*, section *The change's own synthesis*). ``make
basis`` proves it equal to the patched RTL, and the proof fails, as it must,
when the search controller's registers keep release 1.0's logic.

.. list-table::
   :header-rows: 1

   * - ``files.synth``
     - Run on the layout of ``6ac3859``
     - ``equiv``
   * - resynthesis of the patched RTL (62,632 cells)
     - whole sign-off run, ``patience`` 1
     - ERROR, 377 of 10,661 registers undecided, 1,355 s
   * - change's own synthesis (62,586 cells)
     - ``signoff run signoff/ncal_basis.toml --only equiv --out DIR``
     - PASS, 6 of 6 items, 46 s

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 46 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: nothing fails under the pending row ncal_basis:equiv:registers in signoff 1.6d: remove the row if its fault is mended

The pending row was removed.

Second release run
------------------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a clean clone of commit
``5627ab6`` with an empty ``build/`` and the specification's lock beside it,
in 90 minutes. It built release 1.0 to GDS, ran its sign-off, checks,
``check-failures``, hand-off and hand-off failures, then applied the patches,
ran the change stage to GDS (the frozen table equalled the committed one) and
release 1.1's sign-off, equivalence proof, checks, unit benches, failures and
hand-off. The layout of release 1.1 equals the one of ``6ac3859`` that the
records describe: its DEF is the same file, and every figure of the sign-off
report but the simulation time is equal.

.. code-block:: text

   SIGNOFF FAIL ncal (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
           fail bench_window_end_ns: 4678, recorded as 4534 (within 90.7)
           fail bench_window_start_ns: 1957, recorded as 1814 (within 36.3)
   ERROR equiv        5 of 6 items passed, 1213 s
           error registers: 377 of 10661 registers' next states are undecided: u_filter_bank.g_power[0].u_band_power.cross_term[10], ...
   SIGNOFF FAIL ncal_basis (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Release 1.0's sign-off configuration had been split into
``signoff/ncal.toml`` and the shared ``signoff/ncal.block.toml`` with the same
settings, and its four-state check writes a dwell of 8, so that the first swap falls
inside the run at either release's reset value. Release 1.0 failed its
``record`` check alone. Its bench window starts 143 ns
later than recorded, because the test cases, which both releases share, now
write register 0x01 to 0, ``BASIS`` to 0 and 0x01 back to 3 before their
settings, for release 1.1's per-tap mode. Release 1.0 ignores the write to
0x18, an address that its map does not list. The bench figures were renewed
(``signoff run signoff/ncal.toml --record --only bench``, commit ``4945235``),
and ``make signoff-1.0 SIGNOFF_FLAGS="--release -j 4"`` in a clean clone of
``4945235`` with an empty ``build/`` gave:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ncal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its checks, ``check-failures``, ``make handoff`` and ``make
handoff-failures`` passed in the same target (make exit 0, 50 minutes).

Release 1.1 failed ``equiv`` alone, the item of the ``tool:`` row, which the
release bars do not admit. The whole run of the same layout without
``--release`` gave SIGNOFF OPEN with ``equiv`` as its only open item (28
passed). In the same target the project's proof of the routed netlist against
the patched RTL gave EQUIVALENT, and the checks, unit benches,
``basis-check-failures``, ``basis-handoff`` and ``basis-handoff-failures``
passed:

.. code-block:: text

   clock_tree: PASS core_clk skew 43.0 ps (limit 80) at SS
   lane_skew: PASS worst lane difference -14.4 ps (limit 30) at SS, parasitics extracted (build/basis/basis.spef)
   latency: PASS worst 8 core_clk cycles (limit 8) over 48 measurements
   four_state: PASS no unknown bit on any output in 5330 samples after reset
   scan_shift: PASS 12 chains shifted, 4216 bits compared at scan_out
   idle_power: PASS idle is 5.3% of workload power (limit 15%)
   basis_entry_reset_tb: PASS, 3478 checks
   entry_reset_tb: PASS, 3478 checks
   func_SS boundary_compare: PASS worst difference -0.700 ps at scan_out[8] to setup (tolerance 2 ps, 326 figures)
   lef_check: PASS 0 faults, pins and obstructions of build/basis/handoff/ncal.lef against build/basis/basis.def

CI (``make ci``) passed in fresh clones of ``6ac3859``, ``55adf64`` and ``a39aa1e`` with an
empty HOME (``ci: 7 passed, 0 failed``, 13 to 15 minutes). Later commits
change records, the README and the specification's text only. No single
``make signoff`` ran on the last commit: release 1.1's half ran on
``5627ab6`` and release 1.0's on ``4945235``, and the commits between them
change only ``runs/signoff.csv``.

equiv at a higher patience
--------------------------

``equiv`` proves each register of the layout's netlist against
``files.synth`` by a SAT run with a conflict limit of 50,000 (the command line
in the check's log), and ``patience`` multiplies the check's time-out. The
runs of ``equiv`` alone (``signoff run CONFIG --only equiv --out DIR`` with a
scratch configuration that includes ``signoff/ncal_basis.toml`` and sets
``patience``) and of the whole sign-off give:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``patience``
     - Undecided registers
     - Time of ``equiv``
   * - first version of the change (``1402b1b``, clean clone of ``335ba44``)
     - 1
     - 385 of 10,661
     - 1,071 s
   * - the same layout, ``equiv`` alone
     - 6
     - 49
     - 61 min
   * - the same layout rebuilt from ``a5d780c``, ``equiv`` alone (its
       resynthesis has 38,939 filter-bank cells, the earlier one 39,625)
     - 24
     - 49, the SAT ran to its end
     - 3,353 s
   * - ``6ac3859`` (reply fix, repair on global routes), whole run
     - 1
     - 377 of 10,661
     - 1,355 s

At the default patience the time-out stops the SAT, and the undecided
registers are those that it had not reached. At ``patience = 24`` the SAT ran
to its end in 56 minutes and left the same 49 registers as at 6: 48
cross-term bits of the four band-power units (``cross_term[9]`` to ``[20]``)
and ``u_twiddle.re_high[3][24]``. Those stop at the conflict limit, which
``patience`` does not change, so no higher patience decides them, and the
``tool:`` row stays with these figures. Why the filter bank comes out
restructured at all is described in *Layout of release 1.1 on the routed
database of release 1.0*, section *Netlist difference*.

First release run
-----------------

``make signoff-1.1 SIGNOFF_FLAGS="--release -j 7"``, the release 1.1 half of
``make signoff``, ran in a clean clone of commit ``335ba44`` with an empty
``build/`` and the specification's lock beside it. It built release 1.0 to
its change stage's database, applied the patches, synthesized the patched
RTL, ran the layout change to GDS (the frozen table equalled the committed
one) and then the sign-off command. The figures equal those of the run on
the working build of ``1402b1b`` to the last digit, so the layout repeats
exactly. The sign-off command did not sign release 1.1 off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 238 s
   PASS  slack        42 of 42 items passed, 318 s
   ERROR equiv        5 of 6 items passed, 1071 s
           error registers: 385 of 10661 registers' next states are undecided: u_filter_bank.g_power[0].u_band_power.cross_term[10], ...
   PASS  mutants      2 of 2 items passed, 1613 s
   PASS  rtl          7 of 7 items passed, 2315 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL ncal_basis (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults

Every undecided register lies in the filter bank, whose RTL release 1.1 does
not change. The change stage keeps release 1.0's synthesis of it in the
layout, while ``files.synth`` is the resynthesis of the whole patched RTL, in
which the band-power, twiddle, real-split and rotator multipliers came out in
another structure. The check's SAT stops at its conflict limit on them. The
project's proof of the routed netlist against the patched RTL
(``make basis-equivalence-final``) ran in the same target and gave
EQUIVALENT, and the ``rtl`` check passed with those points resting on random
cycles. The item now stands in ``signoff/pending`` as a ``tool:`` row
(``ncal_basis:equiv:registers``) with that proof standing in, so a run of the
committed configuration ends in SIGNOFF OPEN, not SIGNOFF PASS. A
[[retimed]] entry for the filter bank was tried first and does not reach
``equiv``. ``equiv`` alone on the same layout with ``patience = 6``, in a
scratch copy of the configuration, left 49 registers undecided (from 385) in
61 minutes. The runs at higher patience are described above.

The same target then ran the project's proof of the routed netlist
(EQUIVALENT), the project's checks on the change's layout and its unit
benches, ``check-failures``, ``make basis-handoff`` and ``make
basis-handoff-failures``, in 70 minutes for the whole target. The checks and
unit benches passed, and every check of ``check-failures`` failed on its bad
input as it must:

.. code-block:: text

   clock_tree: PASS core_clk skew 40.3 ps (limit 80) at SS
   lane_skew: PASS worst lane difference -14.4 ps (limit 30) at SS, parasitics extracted (build/basis/basis.spef)
   latency: PASS worst 8 core_clk cycles (limit 8) over 48 measurements
   four_state: PASS no unknown bit on any output in 5330 samples after reset
   scan_shift: PASS 12 chains shifted, 4216 bits compared at scan_out
   idle_power: PASS idle is 5.3% of workload power (limit 15%)
   basis_search_tb: PASS, 5901 checks
   basis_regbank_tb: PASS, 20002 checks

``make basis-handoff`` failed in that clone: the hand-off table reader did not
parse the chain lines of the change stage, which count clock leaves where
release 1.0's count leaf clusters. The reader was fixed in ``b3df7bd``, and
``make basis-handoff`` then passed in the same clone at that commit, with the
layout not rebuilt (its inputs were unchanged):

.. code-block:: text

   func_SS sdc_compare: PASS worst difference +0.000 ps at setup to_ports (tolerance 0 ps, 6 figures)
   func_SS boundary_compare: PASS worst difference -0.690 ps at scan_out[8] to setup (tolerance 2 ps, 326 figures)
   lef_check: PASS 0 faults, pins and obstructions of build/basis/handoff/ncal.lef against build/basis/basis.def

``make basis-handoff-failures`` failed in the clean run on the same reader
(its broken-chain case expected the reader's own message), and passed in the
same clone at ``b3df7bd``.

CI (``make ci``) passed in a fresh clone of ``335ba44`` with an empty HOME in
16 minutes, while the release run shared the machine (``ci: 7 passed, 0
failed``). Release 1.0 was not run again: its last release run is the one of
``22c8ae0`` (run record *Release 1.0*), and its layout and RTL have not changed
since.
