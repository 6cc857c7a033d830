Lost write at a trial's end, and the register files' check derate
=================================================================

Two faults were mended together and every layout was made again once, from
commit ``346b888``. The recorded run is ``make signoff
SIGNOFF_FLAGS="--record -j 7"`` in a clean clone of that commit with an empty
build folder and HOME, which wrote the figures of ``runs/signoff.csv``.

A write lost at a trial's end
-----------------------------

A ``TAP`` or ``SLIP`` write with ``SEARCH_EN`` at 0 must abandon a trial and
commit its set within the access (interface manual, *Requests that meet*).
The search controller forms ``abandon`` only outside ``FINISH`` and ``SWAP``,
the phases between a trial's last state_done and the start of its
evaluation. A ``tap_write`` or ``slip_commit`` pulse in those phases only set
``register_request``, and the trial's own base commit cleared it. The write was
acknowledged, its set never committed, the chosen slip overwrote a written
``SLIP`` and no trial followed.

Release 1.1's controller now takes ``register_request`` into the trial's
abandon term. A write that meets ``FINISH`` or ``SWAP`` waits there and
abandons the trial once the copies have swapped, so the written set commits 2
to 6 edges after the pulse and the trial runs again from state 0. Releases 1.2
and 1.3 take the same controller. Release 1.0's controller is unchanged, and
release 1.4 can add no cell, so both keep the fault, as the interface manual
and the integration notes state.

The unit benches of both controllers take one case
(``tests/unit/search_trial_end.svh``). It places a ``TAP`` write and a ``SLIP``
write on each edge from the trial's last state_done to its evaluation start
(offsets 0 to 5 in the bench), and checks that the written set commits within
20 edges of the pulse, which is the earliest ``reg_ack`` of the access read
from the register bank and port, that states 0 to 2 follow with it, and that
the old trial does not complete.

.. list-table::
   :header-rows: 1

   * - Controller
     - Trial-end case
     - Target
   * - release 1.1, mended
     - PASS, 349 checks, offsets 0 to 5
     - ``make basis-unit`` (``basis_search_tb: PASS, 6250 checks``)
   * - release 1.1 without the abandon term
     - FAIL at offsets 1 to 4 for both writes, 40 errors
     - ``make basis-unit-failure``, which passes only on that failure
   * - release 1.0
     - FAIL at offsets 1 to 4 for both writes, 40 errors; its other cases
       pass (307 checks)
     - ``make search-unit``, a listed miss

On a failing offset the commit 37 edges after the pulse carries the trial's
chosen slip, as described above.

Not checked: the unit benches drive ``tap_write`` and ``slip_commit``
directly, with stand-ins for the register bank and the energy unit, so the
20-edge bound was read from the RTL, and a ``SWAP`` that lasts longer with the
real energy unit was not simulated. The locked top-level bench has no such
case. One tap and one slip value were written, and a trial that pre-empted a
round was not covered. The workaround for releases 1.0 and 1.4 (clearing
``TRIAL_EN`` first) was reasoned from the design and not run. ``basis_search_tb``
fails in Verilator with or without the new case, because Verilator evaluates
``pending.pop_front()`` in one of its assignments twice; the bench runs in the
project's simulator, where it passes.

The register files' check derate
--------------------------------

The constraints derated the register file's delays by 10% with
``set_timing_derate -cell_delay``, which scales only its delay arcs. Its setup
and hold checks stayed at the typical view. The constraints now add
``-cell_check 1.10`` early and late, which moves the 50 ps check at ``wen_in``
to 55 ps. Synthesis reads the same constraints, and release 1.0's netlist
changed (60,991 to 60,802 cells by the unit count of ``make synth``).

``make macro-paths`` gives the worst slack at the register files' inputs with
the derated checks and at the typical checks, from the flow's own timer and
extraction. The derate costs exactly 5 ps each way, and no path is near:

.. list-table::
   :header-rows: 1

   * - Release
     - Setup, func SS (ps)
     - Hold, func FF (ps)
   * - 1.0 and 1.4
     - +197.76 (typical +202.76)
     - +22.73 (typical +27.73)
   * - 1.1 and 1.2
     - +170.41 (+175.41)
     - +22.75 (+27.75)
   * - 1.3
     - +185.47 (+190.47)
     - +20.85 (+25.85)

The layouts
-----------

Release 1.0's new netlist was laid out from the start. Its router left one V6
cut-spacing violation on ``net1560`` over ``u_energy.g_bank[2].u_copy_a``'s
macro, and the flow went on without a word. The change stage now reads the
final stage's DRC report and routes again the violating nets and every net
whose pins span a violation within 1 um (22 nets), with no cell changed. With
``net1560`` alone freed the router put the same violation back, and the stage
stopped on it. The change stage, release 1.1's route and release 1.4's metal
change now stop on any violation that the router leaves.

Release 1.1's change stage ran on the new database with the mended
controller, and its frozen table was written again (502 cells named outside
the changed units). Release 1.3 was laid out from its own synthesis. Release
1.4's stage found the same seven pins of the same two gates, now
``u_regbank._1871_`` (NOR2) and ``u_regbank._1890_`` (AO32), and routed seven
nets again. Releases 1.2 and 1.4 keep their supply points: the worst landings
of release 1.2's rule are MX (6.446, 37.181) for VDD and MX (6.446, 37.127)
for VSS on both layouts. Release 1.3's worst VSS landing moved to MX (11.946,
47.17), 0.01 um above the points before, and its configuration follows it.

Sign-off
--------

The recorded run took 191 minutes on 15 cores and gave SIGNOFF PASS for all
five configurations (``record`` writes the figures and compares none). Its
make exited 2 on the project's targets listed below:

.. code-block:: text

   SIGNOFF PASS ncal_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ncal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ncal_basis: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ncal_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ncal_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Of the project's targets in that run, these failed:

* ``fast-handoff``, ``basis-handoff`` and their failure targets, and
  ``basis-check-failures``: the chain tracers of the views' chain table and of
  the broken-chain case looked eight cells deep through BUF, HB and INV only.
  Release 1.1's chain 4 now has ten inverters between two flops, and release
  1.3's chain 6 passes a ``CKINVDCx20`` that drives ``cosine[14]``'s
  functional loads, while the shift simulation passed all twelve chains.
  ``ce45ad6`` makes them look 32 cells deep and take CKINV as an inverter.
* ``metal-paths`` named release 1.0's old gates; ``ce45ad6`` reads them from
  the committed rewiring.
* ``fast-grid-rule-own``: under the project's workload window (93.32 mW)
  release 1.3's rule reads up to 2.055% on VSS at MX (11.946, 47.18) um, above
  the 2.0% share, where sign-off's window reads 1.893%. This stays a listed
  miss. The rule was not changed.

The six targets of the first two items ran again in the same clone at
``ce45ad6`` and passed. Through the rewired gates release 1.4 loses at most
33.4 ps of setup against release 1.0 and keeps at least +221 ps of setup and
+38 ps of hold on those paths (``make metal-paths``). Release 1.4's proof of
its reference took 43 minutes.

Before and after, from ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps), before and after
     - Hold (ps), before and after
     - Synthesized cells, before and after
     - Wire (um), before and after
     - Power (mW), before and after
   * - ``ncal``
     - +23.3 to +23.8
     - +3.6 to +3.7
     - 60,985 to 60,796
     - 291,778 to 299,068
     - 81.09 to 80.52
   * - ``ncal_basis``
     - +26.2 to +25.6
     - +3.6 to +3.7
     - 62,586 to 62,394
     - 309,625 to 316,323
     - 81.25 to 81.41
   * - ``ncal_grid``
     - +26.2 to +25.6
     - +3.6 to +3.7
     - 62,586 to 62,394
     - 309,625 to 316,323
     - 81.25 to 81.41
   * - ``ncal_fast``
     - +23.1 to +24.7
     - +4.2 to +7.9
     - 63,936 to 63,854
     - 307,962 to 306,560
     - 88.65 to 88.92
   * - ``ncal_metal``
     - +23.3 to +23.8
     - +3.6 to +3.7
     - 60,985 to 60,796
     - 291,781 to 299,068
     - 80.36 to 80.52

CI
--

CI (``.ci/run``) on a fresh clone of ``3f2bb49`` with an empty HOME failed one
step of 13: the placement check's chain tracer, twelve levels deep through BUF,
INV and HB only, lost release 1.0's chain 8 (``chain 8 does not reach
scan_out[8]``). ``db08d71`` lets it look 32 levels deep and through clock
inverters, as the other tracers now do, and CI on a fresh clone of that commit
passed on a quiet machine:

.. code-block:: text

   ci: 13 passed, 0 failed
   real	12m43.286s
