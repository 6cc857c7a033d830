Design review
=============

The plan was reviewed before design work, independently of its writing and
from the requirements and the plan alone, by working concrete cases through it.
Only faults that a case could show were kept. A second review of the plan
followed later, on the same terms. Each finding below is closed by a fix
in the specification or stands as stated, and names the test or run that
covers it. Test names are the bench runs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - With two-stage pointer synchronisers and a start level of 4, an
       8-entry FIFO sits at 6 to 7 words, so a full flag on the write side
       fires every cycle once the streams are a word apart.
     - The write side never checks for full. Read sides start together at a
       level of 2, and errors are judged on the read side with the thresholds
       of the depth budget.
     - ``phases``: extreme forwarded-clock phases with the buses a word apart,
       no FIFO error in steady state. This is a bench check, not an RTL
       assertion, because a stage reset can raise a FIFO error while the read
       sides still run, before the reset reaches ``core_clk``
   * - DR-2
     - serious
     - A fixed guard time left out the filter-bank latency, so frames made
       partly with the previous state's taps were counted.
     - Every committed tap set carries a 3-bit tag to the energy unit, which
       counts only frames whose 16 words all carry the current tag.
     - RTL assertion in ``energy``, ``dwell`` (DWELL = 1 against the model)
   * - DR-3
     - serious
     - A root gate enabled by the registered ``rx_en`` closes before any gated
       register sees ``rx_en`` low, leaving a stale valid word on the port.
     - Words are marked invalid at once, and the gate stays open for a drain
       count of 64 cycles.
     - ``rxen``: ``rx_en`` falling mid-frame and mid-round
   * - DR-4
     - serious
     - An ``rx_en`` synchroniser behind a forwarded clock's own root gate never
       sees an edge after a stage reset.
     - The forwarded domains have no root gate and no ``rx_en``.
     - ``resets``: each stage reset alone in traffic, then ``rx_en`` cycles
   * - DR-5
     - serious
     - FIFOs stopped by ``rx_en`` change their delay by a word at random at
       each restart, and the streams drift apart unflagged.
     - FIFOs never stop on ``rx_en``. Their delays change only at a start.
     - ``rxen``: many ``rx_en`` cycles with bit-exact output
   * - DR-6
     - moderate
     - A one-word shift between the streams cannot be absorbed by a causal
       12-tap FIR.
     - An alignment trial after every start measures three slips and keeps
       the best.
     - ``phases``: buses a word apart, slip and output checked
   * - DR-7
     - serious
     - One half of the register handshake reset alone acknowledges a lost
       write or performs a read nobody asked for.
     - Both halves are reset by either reset, and ``reg_ack`` stays low while
       either is in reset.
     - ``resets``: each reset alone in mid-access and an access right after
   * - DR-8
     - serious
     - Band ``b`` in bank ``b mod 4`` puts two or four of a cycle's bands in one
       single-port bank.
     - Bank ``b div 8``, slot ``b mod 8``, with the split units' pair order
       proved in the specification to put each cycle's bands in four banks.
     - RTL assertions in ``filter_bank`` and ``energy``, on in every run
   * - DR-9
     - moderate
     - The filter-bank estimate was 10,000 cells low, so the tap range could
       not reach the planned size.
     - Word lengths settled before the first synthesis, and the planned size
       corrected if ``NTAPS`` cannot reach it.
     - first synthesis count by unit in the run records
   * - DR-10
     - moderate
     - The output register 78 um from the east pins could not meet the output
       budget.
     - The combiner's last register is placed at the east edge.
     - placed and routed timing of ``dec_*`` at SS
   * - DR-11
     - moderate
     - With DWELL = 0 no frame is written and the taps walk to their limits.
     - A write of 0 to ``DWELL`` stores 1.
     - ``registers`` (read-back) and ``dwell`` (rounds progress)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-12
     - serious
     - Stage resets released two cycles apart leave the read sides, both
       started at pointer 0, two words apart, beyond the trial's range. A
       stage reset alone lets the other FIFO wrap, and a core reset clears the
       read pointers under running writers.
     - In ``idle`` each read pointer is loaded every cycle with its own
       synchronised write pointer minus two, and both start in one cycle.
     - ``phases``: stage resets released apart and a 20-cycle stage-1 reset
       alone
   * - DR-13
     - serious
     - With ``rx_en`` low and the gate closed, register accesses to gated units
       are lost or never acknowledged, and a FIFO restart during idle is not
       followed by a trial.
     - A register access to a gated unit holds the gate open until it
       completes. ``trial_pending`` is held in the always-on branch until the
       trial has run.
     - ``registers`` and ``idle``: accesses while the gate is closed
   * - DR-14
     - moderate
     - With all taps zero the trial cannot tell the slips apart and may keep
       a wrong one.
     - The taps reset to the nominal cancellation filter, so the first trial
       after reset sees cancellation differ. With all taps zero the chosen
       slip follows the scatter between frames, and the output does not
       depend on it. A trial with zero taps written on purpose cannot resolve
       a real offset, and this stays a limit of the method.
     - ``phases`` (trial from the reset taps), ``spectrum`` (a true tie keeps
       slip 1)
   * - DR-15
     - serious
     - A slip applied to stage 1 repeats or drops wanted samples during the
       trial and changes the output latency with the chosen slip.
     - The slip is applied to stage 2 ahead of the FIR. Stage-1 delay and the
       latency of the wanted signal never depend on it.
     - ``phases`` (stage-1 path bit-exact across the trial)
   * - DR-15b
     - serious
     - An asynchronous reset assertion into synchronously reset registers
       reaches them on different edges, so a toggle and its copy disagree for
       a cycle and an old register write repeats.
     - Each reset synchroniser is followed by two ordinary registers of its
       clock, so assertion is synchronous for all synchronous-reset logic.
     - structure of ``reset_sync``. Not observable in RTL simulation, where
       all registers clear on one edge
   * - DR-16
     - serious
     - A core reset alone during an access, with ``reg_req`` held, left the
       port and the controller waiting for each other.
     - A ``reg_req`` still high when both halves leave reset starts a new
       access, performed and acknowledged once.
     - ``resets``: ``reg_req`` held through a core reset

Review of the calibration change
--------------------------------

The proposal to search along mismatch directions was reviewed against the
requirements by working concrete cases through it. Release 1.1 builds it with
the fixes below. ``basis_search`` and ``basis_regbank`` are the unit benches
of the change, and ``basis`` its top bench run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - serious
     - As a new floorplan the change does not fit. About 11,400 um2 over
       21,450 um2 is 53.2%, above the 53% band, and a larger core breaks the
       outline goal.
     - The change is made on the routed database of release 1.0, with die,
       core, pins and pin order unchanged. Products are formed one tap a
       cycle, pair 0's product of the next round from state 7's commit, and
       the apply adders are removed. Synthesis measured the cost before the
       layout: 1,511 cells and 231.7 um2 in ``search`` and ``regbank``.
     - sign-off of ``ncal_basis`` (frozen outline, pins, pin order,
       placement and clock tree outside the changed units)
   * - DR-18
     - serious
     - At ``STEP`` 16 a pole perturbation alone leaks about +3.8 dB at a gain
       error of 0.1, so the perturbed states average above the nominal taps
       even with exact base taps.
     - ``STEP`` resets to 8 and ``DWELL`` to 64, chosen on seeds 11 to 13 and
       judged on 21 to 26. A round of perturbed states with exact base taps
       now reads -5.0 dB. Gain errors still miss the target in the base taps
       (listed as open).
     - second calibration study on the model, whose judge exits 1 on a miss
   * - DR-19
     - serious
     - A new reset of the mode bit breaks the present search cases, and cases
       regenerated at a longer dwell need more words than they hold.
     - The present search cases write per-tap mode explicitly. New cases in
       direction mode are generated with the words that their rounds need.
     - ``calibrate``, ``dwell`` and ``workload`` in per-tap mode, ``basis``
       cases in direction mode
   * - DR-20
     - serious
     - With the mode bit in ``CTRL``, the documented tap-write sequence (CTRL
       0, TAP writes, CTRL 0x0003) silently turns the directions off.
     - The mode bit is ``BASIS[2]``, written under the same ``SEARCH_EN``
       lock as the directions. ``CTRL`` is unchanged.
     - ``basis_regbank`` (the present-form ``CTRL`` sequence keeps the mode)
   * - DR-21
     - serious
     - With the reset directions taps 0, 5, 6 and 7 never move, so a
       mismatch outside the two directions is not corrected.
     - The specification states how directions generalize the per-tap search
       (unit directions give it exactly and stay selectable), what the reset
       directions cannot correct, and how software adds directions.
     - second calibration study (excess loop delay of 0.1, 14 to 20 dB worse
       than the nominal taps, recorded)
   * - DR-22
     - minor
     - The product of the next pair does not change 54 cycles ahead of its
       commit. After a swap, state 0 commits three edges later.
     - The products are formed from state 7's commit. The specification gives
       the true margin: complete at ``C + NTAPS + 3``, 43 edges to spare at 8
       taps and 35 at 16.
     - ``basis_search`` (commit spacing by state)
   * - DR-23
     - minor
     - A ``STEP`` write two edges before a commit takes effect one commit
       later than in release 1.0.
     - A commit waits for a pass that started after a ``STEP`` change. The
       interface manual says from which commit a ``STEP`` write applies.
     - ``basis_search`` (``STEP`` written at each distance before a commit)
   * - DR-24
     - minor
     - ``NDIR`` 3 or 4 with the reset directions uses all-zero directions,
       and a pointer that runs on across an abandon breaks ``(4r + i) mod
       NDIR`` after ``NDIR`` changes.
     - The pointer restarts on every accepted write of ``BASIS`` or a
       direction register. The interface manual says that directions 2 and 3
       must be written before ``NDIR`` 3 or 4, and cases use nonzero
       directions.
     - ``basis_regbank`` (restart pulse), ``basis_search`` (``NDIR`` 1 to 4)
   * - DR-25
     - minor
     - The proposal cites +27.4 ps from an older layout, and the DC gain
       moves when a perturbation or a move saturates a tap.
     - The change's records use the signed-off figures of release 1.0
       (+23.3 ps). The specification states the saturation case.
     - ``basis_search`` (every saturation of the perturbed set and of the
       move)

Review of the grid margin
-------------------------

The plan for release 1.2, the block's share of the static drop over the
landings of the chip's bump grid, was reviewed against the requirements by
working concrete landings through it. The run record of the landing sweep
holds the tables that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - serious
     - The configuration was to tighten ``ir_drop_pct`` to 2.0 in its own
       limits while it includes the locked limits with 3.0. An included file
       cannot set a key twice, so the run ends in an error.
     - The locked limit stays 3.0. The configuration ``ncal_grid`` adds a
       goal of 2.0 on the ``ir_drop_pct`` figure, since goals add up.
     - the whole sign-off run of ``ncal_grid``, which reads the goal, and
       ``make grid-goal-failure``, where the same goal fails at release 1.1's
       landing
   * - DR-27
     - serious
     - Moving M8 and M9 metal from VDD to VSS over the east memories cannot
       lower the worst case of the sweep, because every landing of one rail
       is also a landing of the other. At MX the rail far from the south
       memories changes. Moving M9 straps also moves the supply pins of the
       abstract.
     - The rails keep equal shares and M9 stays as it is. Every landing is
       judged by the larger rail, in R0 and MX.
     - the sweep of release 1.1, both rails, R0 and MX. No grid change was
       made (DR-28)
   * - DR-28
     - serious
     - The 2.0% share cannot be reached by the grid's levers over every
       landing: a landing 15 um west leaves VSS three columns on the die and
       the east memories about 54 um from a point. M8 and M9 are at the
       deck's width and spacing ceiling.
     - The sweep of release 1.1 comes first, and the integration notes set a
       landing rule from it, with both east columns on the die and MX mapped
       onto the same landing. A grid change follows only where the rule
       leaves the block above its share.
     - the sweep of release 1.1, the figures at every landing that the rule
       allows (``make grid-rule``), and sign-off of ``ncal_grid`` at the
       worst of them
   * - DR-29
     - minor
     - A 5 um sweep misses the landings where a row or column just leaves the
       straps or the die.
     - The sweep adds, on both sides, the landings at which each row of
       either rail crosses a strap end and each column crosses a die edge.
     - the crossing table of the sweep's run record
   * - DR-30
     - minor
     - Supply metal added on M5 to M7 changes the coupling of signal wires,
       and with frozen cells no repair can restore a lost margin.
     - A grid change hands over the whole view folder again and is compared
       path by path. Release 1.2 needs none, so its views are release 1.1's.
     - not exercised: the landing rule alone meets the share

Review of the 1.3 GHz grade
---------------------------

The plan for release 1.3, release 1.1's function at 1.3 GHz, was reviewed
against the requirements, the specification, the sign-off configurations and
the bench by working concrete cases through it by reading and arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-31
     - serious
     - The grade was to keep release 1.0's outline (core 21,450 um2). The
       floorplan check's band of 51 to 53% allows 11,368.5 um2 of cells, scan
       growth and macros. Release 1.1's synthesis alone is about 11,411 um2
       (53.2%, DR-17), and the plan's estimate of 55 to 58% lies 429 to
       1,073 um2 above the band, so 52% starting utilization is missed at the
       first placement.
     - The grade's outline is sized from its own first synthesis with scan at
       52% and 1.5:1 (about 185 x 123 um to 190 x 127 um), frozen at its RTL
       freeze and then locked as a goal on ``die_area_um2``. The landing sweep
       is run again on the grade's layout, and the grade gets its own landing
       rule.
     - the floorplan check on the grade at its first placement (``make
       fast-check``). The grade's landing sweep under sign-off's window
       (``make fast-grid-sweep``), its rule judged under both windows
       (``make fast-grid-rule``, ``make fast-grid-rule-own``) and the third
       whole ``ncal_fast`` sign-off run at the rule's worst landing (run
       record *The 1.3 GHz grade*, sections *Landing sweep and rule* and
       *Third whole sign-off run*)
   * - DR-32
     - serious
     - The grade's locked limits held no period for the fast clocks, no ADC
       window and no memory power. With a trial at -20 ps, a period of
       0.790 ns set in the configuration would give SIGNOFF PASS at
       1.266 GHz with a clean lock check.
     - The locked limits hold 0.769231 ns in func for ``core_clk``,
       ``stg1_fclk`` and ``stg2_fclk``, the window of 0.2679 to 0.5013 ns
       against the pin and 2.71 mW a macro. A miss then stands in the pending
       list.
     - ``signoff validate`` of the grade's locked limits, and the grade's
       sign-off run, which reads its periods, window and memory power from
       the lock
   * - DR-33
     - serious
     - Release 1.1's bench runs ``phases`` once with ``+phase2=830`` and once
       with ``+phase1=830``. At ``+period_ns=0.769231`` the bench refuses any
       phase above 767 ps, so two of the twelve runs fail, and with them the
       netlist simulations and the clean runs of the mutants.
     - The grade's design description sets the phases to 3 and 766 ps, again
       3 ps from a ``core_clk`` edge, and the specification states them. No
       bench file changes.
     - the bench's two ``phases`` runs at the grade's period in the grade's
       design description
   * - DR-34
     - serious
     - The plan let the filter bank, energy unit and search controller take
       more stages. The locked bench fixes the evaluation lead at 9 edges and
       compares every base tap exactly against the cases of release 1.1. One
       stage more in the commit sequence makes the lead 10, and one in the
       filter bank or energy unit moves every commit by an edge, so the grade
       either fails the locked bench or breaks release 1.1's cases from the
       same commit.
     - The grade is cycle-exact to release 1.1 at every port, and no stage is
       added on a path that the ports can see. Paths are cut by restructuring
       within stages, by moving logic across existing registers, and by SLVT
       cells, sizing and placement.
     - every run of the locked bench on the grade's RTL against the cases of
       release 1.1. The trial met the period without an RTL change, so the
       grade's RTL is release 1.1's and no unit needed a proof against it
   * - DR-35
     - minor
     - The plan quoted release 1.0's +23.3 ps on the twiddle product. Release
       1.1 reads +26.2 ps on the frame window, +28.4 ps on the twiddle product
       and +38.2 ps in the search controller, so at 769 ps these become about
       -38, -36 and -26 ps, and the failing set reaches the search controller.
     - The plan uses release 1.1's figures, and the trial reads the path
       groups of every unit.
     - the trial's path groups by unit in the run record *The 1.3 GHz grade*
   * - DR-36
     - minor
     - VDD's 1.71% under release 1.2's rule, scaled by the clock ratio of
       1.083, is 1.85%, and 1.90 to 1.96% with 4 to 11% more cells. The
       margin to 2.0% is then less than the 0.17% that the drop moves within
       one placement step, and less than the 10% spread between the
       sign-off's and the project's workload windows.
     - The grade's landing rule is chosen from the sweep of its own layout so
       that the worst allowed landing stays within 2.0% under both windows.
       The grid below M9 may change where the sweep shows the need.
     - the grade's rule at 55 values of y across the placement step under
       both windows (worst 1.665% and 1.669% under sign-off's, 1.765% and
       1.740% under the project's; no grid change was needed), and the third
       whole ``ncal_fast`` sign-off run at the rule's worst landing (run
       record *The 1.3 GHz grade*, sections *Landing sweep and rule* and
       *Third whole sign-off run*), and the release run of ``1591a05``. The
       full sweep under the project's window (``make fast-grid-sweep-own``)
       did not finish: its rule was judged in full, but the sweep over the
       whole 50 um cell stopped at 578 of 720 analyses

Review of the metal-only reply change
-------------------------------------

The plan for release 1.4, release 1.0's register reply mended by rewiring
release 1.0's routed database, was reviewed against the requirements, the
specification, release 1.0's netlists and the bench by working concrete cases
through it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-37
     - serious
     - The shared select ``u_regbank._0875_`` has a seventeenth load, the
       AND-OR gate of ``ack_toggle``. With both inputs of its NOR2 tied to
       the reset-gated read condition the select is 1 in reset, so the toggle
       holds through every link reset. With an odd count of accesses (toggle
       1), a ``core_rst_n`` pulse alone clears the request toggle, the core
       half leaves reset first, sees a request and performs the held write
       again (``WEIGHT5`` reads 0x1234 after the reset, which release 1.0's
       ``cut_transfer`` case reports). At power-up the toggle stays unknown.
     - Every load of each net whose function changes is listed, and the
       change stage stops on any load it does not expect. The toggle's gate
       trades its terms so that its three-input term takes the link reset
       (specification, section *Release 1.4: the register reply and the trial's abandon in metal*),
       and its next state stays release 1.0's. The change stage checks this by
       simulation before it moves a pin.
     - ``rtl`` and ``equiv`` of ``ncal_metal``, ``make
       metal-synthesis-equivalence``, ``cut_transfer`` in the
       ``reset_lengths`` run of sign-off's ``gatesim`` on both netlists, and
       the four-state runs on both netlists in ``make metal-checks``
   * - DR-38
     - serious
     - With release 1.0's supply points against the locked 3%, release 1.4
       reads 2.62% on VSS and passes while leaving the chip 0.38% of its
       1.0% share.
     - Release 1.4 is fed at the worst landing that release 1.2's rule
       allows, found on its own layout in R0 and MX, with a goal of 2.0% on
       ``ir_drop_pct``. The integration notes give release 1.4 that rule.
     - ``make metal-grid-rule`` and ``metal-grid-rule-own`` (both workload
       windows), ``make metal-grid-sources`` and its failure check, and
       ``ir`` and ``goals`` of ``ncal_metal``
   * - DR-39
     - minor
     - The expected structure was read from the placed netlist. In the
       routed database 15 of the 16 reply registers are SDFHx4, their
       feedback comes through other repair nets and the reset gate is SLVT,
       so a structure check written from placement stops on the start
       database.
     - The change stage reads release 1.0's routed database and matches
       gates by function and pin, not by drive strength or repair net.
     - ``make metal`` on release 1.0's database in the release run's clean
       clone, and ``make metal-stop-failure``, in which the stage stops on
       the grade's database, whose register bank is release 1.1's
   * - DR-40
     - minor
     - A reply case that reads in any cycle after the reset pin falls tells
       the releases apart only when the port's first ``reg_clk`` edge comes
       after release 1.0 has cleared the reply (third ``core_clk`` edge).
       With the fall at a falling ``reg_clk`` edge, release 1.0 passes such a
       case in three or four of five phases.
     - The reply cases place the fall 2.61 to 3.99 ns before the first
       ``reg_clk`` edge at which the acknowledge is taken, for each reset
       alone, and check that the acknowledge was taken at that edge.
     - the reply cases at the end of the ``resets`` run, in sign-off's
       ``bench`` and ``gatesim`` on both netlists, and ``make
       metal-reply-failure``, in which they fail on release 1.0's RTL
   * - DR-41
     - minor
     - Release 1.4's abandon reads ``register_request`` in place of the write
       pulses, so it comes one edge after the pulse. A trial state that
       commits on the pulse's edge still commits, and a pulse on the edge on
       which the trial's evaluation ends finds the trial complete, so its
       chosen slip replaces a written ``SLIP``.
     - The interface manual (section *Release 1.4*) states both outcomes. The
       second is the outcome of every release for a request one edge later.
     - the trial-end, trial-start and trial-evaluation cases of
       ``search_tb`` in ``make metal-unit``. The trial-start case accepts a
       state 0 commit on the pulse's own edge, and the trial-evaluation case
       shows the trial complete for a pulse on the edge on which it ends
