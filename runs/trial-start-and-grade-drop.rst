Release 1.4's lost write, and release 1.3's drop at row ends
============================================================

Two faults were mended, and only the two configurations that they touch were
laid out again: release 1.4 by its metal change on release 1.0's routed
database, and release 1.3 by a new run of its own layout. Each was signed off
in a recorded run of a clean clone with an empty build folder and HOME
(section *Sign-off*), and ``runs/signoff.csv`` holds the figures of
``ncal_fast`` from the first and of ``ncal_metal`` from the second.

Releases 1.0 to 1.2 were not signed off again. Their inputs changed only in
``flow/settings.tcl`` and ``flow/pdn.tcl``, where release 1.0's M5 pitch moved
into a setting of the same value. Release 1.0's layout was made again from
those files and its floorplan, placement, tree, final and change-stage DEF,
netlist and SPEF equal those of the recorded run of ``346b888`` byte for
byte. Its GDS differs only in the dates of its library and structure records.

A write lost as a trial starts
------------------------------

Release 1.0's trial abandon reads only the write pulses. A pulse met in
``FINISH`` or ``SWAP`` only sets ``register_request`` (the trial-end case of
the last record), and so does a pulse on the edge on which a waiting trial
leaves ``IDLE``, because ``IDLE`` tests ``register_request`` before the pulse
has set it. In both the trial's next commit cleared the held request and the
written set never committed.

Release 1.4 cannot add a cell, so the mend is a rewiring. The abandon gate
``u_search._11561_`` (AO332) held its trial term on (trial mode, write,
write), where the write is ``u_search._03766_``, the OR of ``tap_write`` and
``slip_commit``. Pins B2 and B3 moved onto ``register_request``'s true output
``u_search._02740_``. The abandon then comes one edge after every pulse, and
a held request abandons the trial in any phase outside ``FINISH`` and
``SWAP``. The write keeps its other two loads, ``register_request``'s data
gate and the gate of ``prepared_once``. Among the abandon gate and the gates
that feed it, none has an input that could take the held request beside the
write, which would be release 1.1's term, so release 1.4's abandon differs
from release 1.1's by that edge.

.. list-table::
   :header-rows: 1

   * - Case (unit bench, TAP and SLIP writes)
     - Release 1.0
     - Release 1.1
     - Release 1.4
   * - trial end, offsets 0 to 5 after the last state_done
     - FAIL at 1 to 4
     - PASS
     - PASS
   * - trial start, offsets 0 to 2 after the trial leaves ``IDLE``, after
       reset and after an abandon
     - FAIL at 0
     - PASS
     - PASS
   * - trial evaluation, offsets -3 to +3 from the trial's completion
     - PASS, abandoned up to 0
     - PASS, abandoned up to 0
     - PASS, abandoned up to -1

At offset 0 of the evaluation case release 1.4 finds the trial complete, and
the written set commits with the chosen slip. Every release does that at
offset +1. The trial-evaluation case requires only that the write is never
lost, and that every pulse before the evaluation ends abandons the trial. It
failed as it must on a controller copy whose abandon ignores the pulses (6
errors, offsets -3 to -1) and on one whose pulse no longer holds off
``prepared_once`` (the written set lost at +1). These bad copies were run by
hand and have no make target.

The change stage found the gate by structure on both the routed database and
release 1.0's synthesis, and its random simulation changed 15 nets, none where
``register_request`` equalled the write and none outside the abandon's fan-out.
The reference, release 1.0's synthesis with the nine moved pins, was proved
equal to the patched RTL (``make metal-synthesis-equivalence``, 48 minutes on
the working machine). Nine nets were routed again with no cell changed and no
violation.

Release 1.3's drop at row ends
------------------------------

On the grade's last layout the project's workload window read up to 2.055% on
VSS under the grade's rule, and sign-off's 1.893%. The worst place was clock
buffer ``clkbuf_4_11__f__0059_`` at (108.65, 22.14) um. A dump of every
pin's voltage at the worst landing showed the rows around it at 6 to 8 mV and
a ramp along its own row from 10.6 mV at x = 106.1 um to 13.25 mV at 108.65
um. The row ends at 109.73 um, at the halo of
``u_energy.g_bank[1].u_copy_b``'s memory. The memory's grid removes the core
M5 straps inside its halo, so the row's rails reached M5 only at the strap at
105.06 um, and the buffer drew its current 3.6 um along 0.018 um rails. Every
row that ends at a memory had such a stub, up to 5.3 um long at the core's
5.4 um pitch. On an earlier layout of the grade the worst VSS place, a clock
leaf buffer at (109.2, 10.3) um, also stood at the end of a row by the same
memory.

The grade's core M5 straps now stand 2.7 um apart, so no row end lies more
than 2.7 um from a strap of each rail. A trial layout in its own build
folder, with sign-off's power of the layout before carried over by instance
name, read 1.41% VDD and 1.22% VSS at the worst of 22 allowed landings, and
global routing showed no overflow. The grade was then laid out again in full.

.. list-table::
   :header-rows: 1

   * - Release 1.3
     - Layout before
     - Present layout
   * - worst allowed landing, sign-off's window (VDD, VSS)
     - 1.610%, 1.893%
     - 1.403%, 1.215%
   * - same, the project's window
     - 1.725%, 2.055%
     - 1.375%, 1.149%
   * - worst place
     - clock buffer at a row end
     - the memories' pins
   * - setup, hold (sign-off)
     - +24.7 ps, +7.9 ps
     - +20.0 ps, +1.8 ps
   * - placed cells, routed utilization
     - 66,007, 53.4%
     - 66,804, 53.8%
   * - power, workload at TT
     - 88.92 mW
     - 89.28 mW

The worst landings did not move, so ``signoff/ncal_fast.toml`` keeps its
points. Release 1.2's rule on the grade now reads 2.86% on VDD, so its failure
check still fails as it must. The M5 straps cost 4% of M3's and 9% of M5's
routing resource at global route; setup fell by 4.7 ps and hold by 6.1 ps.

Sign-off
--------

The first recorded run was ``make signoff-layouts`` and then ``make -k -j2
--output-sync=target signoff-lane-1.3 signoff-lane-1.4 SIGNOFF_FLAGS="--record
-j 7"`` in a clean clone of ``921bcf3``. Release 1.3's sign-off and every one of
its make targets passed (equivalence, checks, their failures, views, their
failures, the rule under both windows, the points and the three failure
checks):

.. code-block:: text

   SIGNOFF PASS ncal_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ir_sources: VDD fed at the worst landing of the rule, MX (11.946, 47.21), 1.403%, 8 points
   ir_sources: VSS fed at the worst landing of the rule, MX (11.946, 47.17), 1.215%, 12 points
   ir_sweep: FAIL rule: VDD reads 2.862% at MX (6.446, 37.235), above the share of 2.0%

A sign-off run of ``ncal_metal`` beside it, limited to ``frozen``, failed on V4
and M5: the write net that leaves the abandon gate climbed to M5 in release
1.0, and its new route moves that via. A global route held to M2 to M4 removed
the via instead, which changes the same masks, so ``46925f2`` leaves V4 and M5
free in ``ncal_metal``'s frozen list and keeps M6 to M9, V5 to V8 and the base
layers frozen. Release 1.4's lane of the first run, on the old list, was
stopped, and so was its sign-off in the release 1.3 lane.

The second recorded run was ``make -k -j2 --output-sync=target signoff-1.4
signoff-1.4-steps SIGNOFF_FLAGS="--record -j 7"`` in a clean clone of
``46925f2``. Its sign-off started before the steps had made the patched
sources and the reference, which it reads, and nine checks stopped on missing
files. ``5354a14`` makes ``signoff-1.4`` wait for them, and ``make signoff-1.4
SIGNOFF_FLAGS="--record -j 7"`` in the same clone at that commit, after the
files were made, passed in 30 minutes:

.. code-block:: text

   SIGNOFF PASS ncal_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.4's other steps in that run passed up to the landing rule: the
rewiring against ``eco/metal/rewiring.txt``, the stage stopping on the grade's
database, the proof of the reference (EQUIVALENT, 46 to 47 minutes) and its
failure case, the reply cases and their failure, ``metal-unit`` (trial end,
start and evaluation PASS), the checks and their failures, the views and their
failures, the mask layers (V1, M2, V2, M3, V3, M4, V4 and M5 differ, no base
layer) and the abstract comparison. Through the rewired gates and every
rerouted net release 1.4 keeps at least +106.4 ps of setup and +32.3 ps of
hold (``make metal-paths``). Paths through ``register_request``'s output lost
the most, 318 ps at func SS, since that net now feeds the abandon, and keep
+238.5 ps. In the same run release 1.2's rule on release 1.4's layout read at most
1.714% VDD and 1.499% VSS under sign-off's window and 1.726% and 1.549% under
the project's, the same as before the change, and the points check passed.
The rule's three failure checks, the last steps of that run, were still
running when this record was written, and their outcome is not recorded
here.

CI passed on ``921bcf3`` (13 steps, 20 minutes 58 seconds), beside the first
recorded run. Releases 1.0 to 1.2 were not signed off again (see the top of
this record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 before
     - Release 1.3
     - Release 1.4 before
     - Release 1.4
   * - setup, hold (ps)
     - +24.7, +7.9
     - +20.0, +1.8
     - +23.8, +3.7
     - +23.8, +3.7
   * - wire length (um)
     - 306,560
     - 311,592
     - 299,068
     - 299,069
   * - power (mW)
     - 88.92
     - 89.28
     - 80.52
     - 80.52
   * - mutants, all and control
     - 96.7%, 75%
     - 96.7%, 75%
     - 96.7%, 75%
     - 96.7%, 70%

Release 1.4's control draw fell to 14 of 20, on the bar. The new survivor is
the move size reloaded at every state (``search.sv`` line 496), which release
1.0's draw also leaves and which the run record *Mutants and coverage* sets
aside, since it reloads the same value. The earlier draw of release 1.4 caught
it.

Not checked, or weak
--------------------

- Release 1.3's hold margin is +1.8 ps at FF, against +7.9 ps before.
- The unit cases drive the search controller through stand-ins, and the locked
  top-level bench has no such case. A trial started by ``stream_running`` or
  ``restart`` rather than ``rx_en`` was not run.
- The grade's landing sweep, the scan in y and the east column case were not
  run again on the new layout.
- The trial-evaluation case's bad-input runs were made by hand, without a make
  target.
