Third whole sign-off run: SIGNOFF PASS
======================================

``signoff run signoff/ncal.toml --record -j 4`` ran on the layout that
``make gds`` built from commit ``cfde1d8``, the first with the power grid of
the IR-drop record, in a clean checkout of that commit. It took 29.9 minutes
and wrote ``runs/signoff.csv``.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ncal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``6ed170a``)
     - Third run (``cfde1d8``)
   * - setup slack
     - +22.3 ps
     - +27.4 ps
   * - hold slack
     - +6.5 ps
     - +3.7 ps
   * - IR drop VDD
     - 8.94%
     - 1.57% (11.0 mV)
   * - IR drop VSS
     - 9.05%
     - 2.62% (18.3 mV, at a macro)
   * - wire length
     - 275,710 um
     - 286,310 um
   * - power on the workload at TT
     - 81.2 mW
     - 81.2 mW

The project's checks on the same layout all passed (``runs/checks.rst``), and
``make check-failures`` showed each of them failing on its bad input.

What the run rests on: paths and power of the register-file macros use their
typical-only view and are estimates; the DRC deck ran on 50 of the die's 247
windows; the power activity comes from a run without cell delays. The
commits after ``cfde1d8`` change no RTL, flow stage or sign-off setting that
this layout depends on. The one constraint edit, which leaves out the input
drivers only when a timing view for the top is written, reads the same in
sign-off.
