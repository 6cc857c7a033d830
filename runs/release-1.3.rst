Release 1.3 and the status of every release
===========================================

This record holds the release run that signs off release 1.3 beside
releases 1.0 to 1.2, and the status of each release that the README
summarizes.

Status of releases 1.0 to 1.2
-----------------------------

Release 1.0 (RTL frozen at ``223cf61``) was first signed off at commit
``22c8ae0`` on the layout of ``116ae09`` (run record *Release 1.0*,
``runs/release.rst``). Release 1.1 is laid out by a change stage on that
routed database and signed off by ``signoff/ncal_basis.toml``. It is still not
signed off as a whole, because its calibration target stays a listed miss
after three attempts (``signoff/pending``, row ``calibration_target``).
Release 1.2 is release 1.1's layout under the landing rule, signed off by
``signoff/ncal_grid.toml``. The release run of ``e2a1b84`` gave **SIGNOFF
PASS** for all three configurations (29, 30 and 30 checks), with every check,
proof, failure check, hand-off, rule figure and point check passing (make exit
0, 135 minutes; run record *Static drop over the landings of the chip's bump
grid*). The grade's changes to common files were then checked by the release
run of ``2d2a842`` (``--release -j 6``), which again gave **SIGNOFF PASS** for
releases 1.0, 1.1 and 1.2 with their recorded figures (make exit 0, 144
minutes), and CI passed in a fresh clone of ``e57d632`` (12 passed, 877 s).

Status of release 1.3
---------------------

Release 1.3, a 1.3 GHz grade for the 5.2 GS/s ADC (specification, section
*The 1.3 GHz grade*), is release 1.1's RTL synthesized and laid out afresh at
769.231 ps, frozen without an RTL change of its own. Its first pass to RTL
freeze ended with one failing item, the 2.0% drop goal at release 1.2's
landing offset (2.08% on VDD). The grade's own landing sweep and rule, judged
densely across the placement step under both workload windows, hold both rails
at 1.67% (sign-off's window) and 1.77% (the project's) at the worst allowed
landing, without a grid change. The third whole ``ncal_fast`` sign-off run,
fed at that landing, gave **SIGNOFF PASS** with 28 checks, and the grade's
views were written and checked (run record *The 1.3 GHz grade*,
``runs/fast-grade.rst``).

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a clean clone of
``1591a05`` with an empty build folder, an empty HOME and the specification's
lock beside it, and ended with make exit 0 after 125 minutes. Releases 1.0 to
1.2 ran in one lane and release 1.3 in a second, taking turns for the
sign-off command. All four configurations gave **SIGNOFF PASS** under the
release bars, each with ``record`` 20 of 20, so every recorded figure came out
as before:

.. code-block:: text

   SIGNOFF PASS ncal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ncal_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ncal_basis: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ncal_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 1.3 passed
   signoff: releases 1.0 to 1.2 passed

In ``ncal_fast`` the drop was 1.6654% on VDD and 1.6686% on VSS, setup +23.1
ps and hold +4.2 ps, as in the third whole sign-off run. The grade's part of
the target rebuilt its synthesis and layout from the RTL, proved the placed
and routed netlists equal to the RTL, ran its checks (lane skew 11.0 and
7.2 ps, idle 5.2%, 12 chains, latency 8 and four-state clean on RTL,
synthesized and routed netlists), its failure checks, its hand-off views with
their checks and failures, and its rule under both windows with the same
figures as above (``ir_sweep: rule: both rails at most 2.0% at every landing
of the rule``). The point check found ``ncal_fast`` fed at the rule's worst
landing, and each failure check failed as it must, among them release 1.2's
rule on the grade (``ir_sweep: FAIL rule: VDD reads 2.919% at MX (6.446,
37.235), above the share of 2.0%``). Release 1.2's own rule, judged again with
the new share check, passed at 1.711% and 1.575%.

A first attempt of the same target, on ``bcdc8ad`` with both sign-off runs
side by side, and with the project's sweep and a check of the rule running
beside them, ran the machine's 47 GB out of memory. The kernel ended both
sign-off runs, so that attempt was stopped and counts for nothing. From
``1591a05`` the lanes take turns for the sign-off command, and the drop
analyses default to six sessions. The release run above peaked at about
34 GB in use.

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone of
``bcdc8ad`` with an empty HOME: ``ci: 12 passed, 0 failed`` in 27 minutes,
with the first attempt of the release run sharing the machine. Later commits
change only the ``signoff`` target, the default number of drop sessions and
the docs, none of which CI runs. CI was not run again on a quiet machine, so
its time alone, 15 minutes at ``e57d632``, was not measured again.
