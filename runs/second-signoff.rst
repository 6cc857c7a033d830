Second whole sign-off run
=========================

``signoff run signoff/ncal.toml --record -j 4`` ran on the layout that
``make gds`` built from commit ``6ed170a``: the clock-tree, routing and
finishing stages committed, the macro pairs one site apart, the crossing
entries and the allowed ``scan_mode`` in the configuration. It took 33.5
minutes and wrote ``runs/signoff.csv``.

::

   PASS  structure    7 of 7 items passed
   PASS  crossings    11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           fail drop/VDD: 8.9371 % (at most 3), 62.6 mV at u_energy.g_bank[2].u_copy_b.u_macro (144.31, 16.08)
           fail drop/VSS: 9.0493 % (at most 3), 63.3 mV at u_energy.g_bank[2].u_copy_b.u_macro (144.31, 16.08)
   SIGNOFF OPEN ncal (not signed off): 27 passed; open: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack
     - +33.2 ps
     - +22.3 ps
   * - hold slack
     - +5.5 ps
     - +6.5 ps
   * - failing checks
     - structure, crossings, ir
     - ir
   * - IR drop VDD, VSS
     - 8.19%, 9.06%
     - 8.94%, 9.05%
   * - power on the workload at TT
     - 81.4 mW
     - 81.2 mW

Setup slack fell by 11 ps with the new placement of the macro pairs. The IR
drop is unchanged in cause: the macros' supply pins reach the grid through one
or two thin M5 straps each.
