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

The release run of all four configurations from a clean clone is not
recorded yet.
