Release 1.0
===========

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a clean clone of commit
``22c8ae0`` with an empty HOME, on the build of the fourth whole sign-off run.
The stages' inputs had the content that built that layout, so no stage was
redone and the layout is the one of ``116ae09``. With the specification's
lock beside the clone, the sign-off command gave **SIGNOFF PASS** under the
release bars in about 21 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 968 s
   PASS  rtl          7 of 7 items passed, 1208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ncal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same target then ran the project's checks, ``check-failures``, ``make
handoff`` and ``make handoff-failures``, and all passed (37 minutes for the
whole target):

.. code-block:: text

   scan_shift: PASS 12 chains shifted, 4098 bits compared at scan_out
   idle_power: PASS idle is 4.6% of workload power (limit 15%)
   func_SS sdc_compare: PASS worst difference +0.000 ps at setup to_ports (tolerance 0 ps, 6 figures)
   func_SS boundary_compare: PASS worst difference -0.710 ps at scan_out[8] to setup (tolerance 2 ps, 326 figures)
   lef_check: PASS 0 faults, pins and obstructions of build/ncal/handoff/ncal.lef against build/ncal/eco.def

CI (``make ci``) passed in a fresh clone of the same commit with an empty HOME
in under 5 minutes (``ci: 5 passed, 0 failed``). What stays open is listed in
the README.
