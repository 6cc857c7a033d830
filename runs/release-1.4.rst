Release 1.4 and the status of every release
===========================================

This record holds the release run that signs off release 1.4 beside releases
1.0 to 1.3. The status of releases 1.0 to 1.3 up to release 1.3's release run
is in the release record *Release 1.3 and the status of every release*.

Status of release 1.4
---------------------

Release 1.4 is release 1.0 with its register reply left out of the link
reset, made by moving seven pins of two gates on release 1.0's routed database
(specification, section *Release 1.4: the register reply and the trial's abandon in metal*). Its
recorded whole sign-off run on the layout of ``177c96a`` gave **SIGNOFF PASS**
with 29 checks and nothing pending for it, and every one of its make targets
passed (run record *Metal-only change of the register reply*).

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a clean clone of
``a900a7c`` with an empty build folder, an empty HOME and the specification's
lock beside it, and ended with make exit 0 after 163 minutes. The layouts that
several lanes read were built first. Releases 1.0 to 1.2 then ran in one lane,
release 1.3 and release 1.4's sign-off in a second, and release 1.4's proofs,
checks, views and rule in a third, the lanes taking turns for the sign-off
command. All five configurations gave **SIGNOFF PASS** under the release bars,
each with ``record`` 20 of 20, so every recorded figure came out as before:

.. code-block:: text

   SIGNOFF PASS ncal_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ncal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ncal_basis: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ncal_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: release 1.3 and release 1.4's sign-off passed
   signoff: release 1.4's proofs, checks, views and rule passed
   SIGNOFF PASS ncal_grid: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: releases 1.0 to 1.2 passed

Every project check, failure check, proof, hand-off check and rule figure of
the five releases passed in the same run. Release 1.4's lines:

.. code-block:: text

   metal change: 7 pins move, 17 nets change value under random leaves, the toggle's next state and every other net keep theirs
   reply: 10 reads acknowledged at the first reg_clk edge after reg_rst_n or core_rst_n fell, 2610 to 3990 ps before it, returned their data
   equivalence: FAIL as expected, the netlist differs from the RTL (.../build/ncal/synth.v)
   mask_layers: PASS only metal and via layers differ
   lef_compare: PASS same outline and pins, obstructions differ on M4 (allowed)
   ir_sweep: rule (6.5, 36.965) +- (0.054, 0.27): 22 landings, worst VDD 1.703% (11.92 mV) at MX (6.446, 37.181), ...
   ir_sweep: rule (6.5, 36.965) +- (0.054, 0.27): 22 landings, worst VDD 1.844% (12.90 mV) at MX (6.446, 37.181), ...
   ir_sources: VDD fed at the worst landing of the rule, MX (6.446, 37.181), 1.703%, 8 points

The proof of release 1.4's reference against the patched RTL took 45 minutes
in this run (EQUIVALENT, exit 0) and its failure case 4 minutes. The highest
memory use seen, in checks about every ten minutes, was 33 GB of the
machine's 47 GB, and the kernel ended no process for lack of memory.

CI
--

CI (``.ci/run``, which runs ``make ci``) passed in a fresh clone of ``1335ef5``
(``a900a7c`` and a commit of the run record alone) with an empty HOME on a
quiet machine, after the release run had ended: 13
steps passed, none failed, in 12 minutes 37 seconds, within the 20-minute aim.
Release 1.4's step (``ci-metal-function``: lock, design, bench, mutants and
coverage of ``ncal_metal``) runs in the second lane after the grade's steps.

.. code-block:: text

   ci: 13 passed, 0 failed
   real	12m37.435s
