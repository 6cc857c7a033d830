Mutants and coverage
====================

``signoff run signoff/ncal.toml --only lock,design,bench,mutants,coverage -j 4``
on the bench of commit ``0500483`` passed every group: 28 of 30 mutants over all
modules and 15 of 20 in control logic were caught, and the runs cover 99.4% of
the RTL's lines (977 of 983) and 98.4% of its branches (360 of 366). The 12
runs take 2.0 s of simulation together.

Before that commit the control draw caught 13 of 20 (65%, below the bar of
70%). Two survivors then got tests that see them at the ports:

- A stage-1 reset synchroniser stage stuck (``reset_sync``, first stage into
  the second): with equal forwarded-clock phases a minimum-length reset of
  either stage alone must restart the stream on the same ``core_clk`` edge,
  and the mutant restarts stage 1 one edge early.
- An evaluation's address-valid bit stuck (``search``): a stimulus of
  constant samples makes every tap-set change visible on ``dec_data``, and
  ``rx_en`` is dropped 23 times across the end of an evaluation. The base taps
  must never move, since each evaluation is lost with its abandoned round.

Survivors that remain
---------------------

Each of these was worked through against the specification. No input that it
allows changes anything at the ports, so no test can catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port sees it
   * - test enable of a memory write-clock gate inverted
     - the clock then runs every cycle, but the macro writes only with its
       write enable, which is the gate's own enable. Only power changes
   * - stored even-state results of an evaluation changed in an abandon cycle
       or at a round start (three mutants in ``search``)
     - they are read only by the next odd state of the same evaluation, which
       always starts at state 0 and rewrites them first
   * - copies swapped while the last evaluation still runs
     - a round (at least about 520 cycles at DWELL 1) never ends within the
       71-cycle evaluation
   * - register tap index captured in the wrong cycles
     - address and data stay constant from the request until the
       acknowledge, and both handshake halves leave reset in a fixed order
   * - reset value of the filter bank's frame-phase chain
     - the chain refills within 23 cycles after reset, before any frame can
       be reported
   * - move size reloaded at every state instead of once an evaluation
     - it reloads the same value, used only at the next round start

Coverage not reached: the frame-count saturation (the count restarts each
state and ``DWELL`` is at most 255), three default arms of unreachable state
codes, the swap wait above, and one branch in ``regbank`` that needs a
register reset to drop an ``ENTRY0`` read that waits for an evaluation. That
last branch is reachable and is not tested.
