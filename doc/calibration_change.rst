Calibration change: search along mismatch directions
=====================================================

In the proposed search, each pair of states perturbs the taps along a
direction held in registers, and the move for that pair runs along the same
direction, in place of one tap at a time. The reset directions are those of a
pole error and of a gain error of the stage-1 loop filter. Both sum to zero,
so the DC gain of the cancelling filter never moves. The method of the
requirements is kept: a fixed step, the weighted out-of-band energy compared
between the two states of a pair, and a move by the sign of the difference.
With the mode bit clear, the directions are the unit vectors of the taps
visited today, and the search is the present one, commit for commit.

This is the record of the change as proposed. It was reviewed (design
review, section *Review of the calibration change*) and is built as release
1.1 with the review's corrections, which the specification and the interface
manual describe. The mode bit moved from ``CTRL`` to ``BASIS[2]``, ``STEP``
and ``DWELL`` reset to 8 and 64, the products are formed one tap a cycle, and
the cost was measured by synthesis. Where this record and the specification
differ, the specification holds. The reasons and the figures are in the run
records *Calibration along mismatch directions on the model* and its second
study.

Function
--------

Let ``d_j`` be direction ``j``, a vector of ``NTAPS`` signed 4-bit
coefficients, and ``NDIR`` the number of directions in use (1 to 4). In round
``r``, pair ``i`` (states ``2i`` and ``2i + 1``) takes direction
``j = (4r + i) mod NDIR``. ``sat12`` saturates to the 12-bit tap range.

* State ``2i`` applies ``sat12(base[k] + STEP d_j[k])`` to every tap ``k``,
  and state ``2i + 1`` applies ``sat12(base[k] - STEP d_j[k])``.
* The evaluation is unchanged. It yields a sign ``s_i`` of +1, -1 or 0 for
  each pair, with 0 where the energies are equal or the frame counts differ.
* The moves of a round are summed per tap before one saturation, and applied
  at the start of the round after the one in which they were computed:
  ``base[k] = sat12(base[k] + MU n[k])`` with ``n[k] = sum_i s_i d_j(i)[k]``.

With ``BASIS_EN`` clear, ``d_j(i)`` is the unit vector of tap
``p_i = (4r + i) mod NTAPS``. Every tap then appears in at most one pair of a
round, so ``n[k]`` is +1, -1 or 0 and the search equals the present one. The
alignment trial does not use the directions and is unchanged.

.. list-table:: Reset directions
   :header-rows: 1

   * - Direction
     - Taps 0 to 7
     - Origin
   * - 0, pole
     - 0, 1, -1, 0, 0, 0, 0, 0
     - ``z^-1 (1 - z^-1)``, the change of the cancelling taps with the pole
   * - 1, gain
     - 0, -2, 5, -4, 1, 0, 0, 0
     - ``-z^-1 (1 - z^-1)^2 (2 - z^-1)``, the change with the loop-filter gain

The pole direction reaches a pole error of 0.1 with a coefficient of about
+100, that is 100 moves of ``MU`` 1, and the gain direction a gain error of
0.1 with about +51. The directions can be rewritten by the radio's software
to match another loop filter. Coefficients must sum to zero for the
DC gain to stay fixed.

Recommended settings
~~~~~~~~~~~~~~~~~~~~

The study found the following settings. They are proposed as the new reset
values, so that a block that is only enabled calibrates as studied.

.. list-table::
   :header-rows: 1

   * - Setting
     - Present reset
     - Proposed reset
     - Reason
   * - ``BASIS_EN``
     - (none)
     - 1
     - every tap on its own leaves the tap sum and first moment unobserved
   * - ``WEIGHT1``, ``WEIGHT2``
     - 0x1100, 0x0011 (bands 6 to 9)
     - 0x1100, 0x0000 (bands 6 and 7)
     - the stage-2 noise in bands 8 and 9 offsets the pole coefficient
   * - ``DWELL``
     - 8
     - 16 (built: 64, from the second study)
     - lowers the scatter of ``E`` between states from 29.7% to 20.2%
   * - ``MU``
     - 2
     - 1
     - moves the pole coefficient one LSB at a time, and a gain error is
       sensitive to each LSB of it
   * - ``STEP``
     - 16
     - 16 (built: 8, from the second study)
     - unchanged in the proposal. A pole perturbation of 16 alone leaks
       about +3.8 dB at a gain error of 0.1 (DR-18)

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``regbank``
     - the direction registers, ``BASIS``, ``CTRL.BASIS_EN``,
       ``ERRORS.BASIS_IGNORED`` and the new reset values. Drives a new
       ``directions`` bus of 4 x ``NTAPS`` x 4 bits (128 at 8 taps) to the
       search controller, beside ``weights``
   * - ``search``
     - coefficient select, perturbation products, wider prepare adders, the
       net move and the next base taps, the direction pointer modulo ``NDIR``
   * - ``ncal``
     - wiring of ``directions``, ``basis_enable`` and ``direction_count``
   * - ``ncal_pkg``
     - addresses and reset values
   * - combiner, filter bank, energy, receivers
     - none. The commit interface and the tap set it carries are unchanged

State sequence
--------------

The states of a trial and of a round, and the cycle of every commit, stay as
they are. The new arithmetic is done ahead of the cycles that use it.

1. The product ``STEP d_j[k]`` for the pair that commits next is registered
   for every tap in every cycle. It changes only when that pair changes, which
   happens at least 54 cycles before the commit that uses it (a state at
   ``DWELL`` 1 in the model's timing), or while the controller waits in
   ``IDLE``, where the pair does not change.
2. In the cycle before a commit, the prepared set is ``sat12(base[k] +/-
   product[k])``, the same adder and saturation per tap as today, with a
   12-bit operand in place of the 8-bit ``STEP``.
3. When the evaluation of round ``r`` ends, during round ``r + 1``, a tap
   counter forms ``next_base[k] = sat12(base[k] + MU n[k])`` one tap a cycle
   over two pipeline stages (8 taps in 10 cycles). Round ``r + 1`` holds its
   base taps constant after its ``APPLY`` cycle, so the result stays valid.
4. The ``APPLY`` cycle of round ``r + 2`` loads ``next_base`` into the base
   taps. An abandoned round, a trial or a tap write discards ``next_base``
   where it discards the moves today.

The model's timing constants therefore hold unchanged, and the model's search
along directions (``basis.run``) is the reference for the RTL.

Word lengths
------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Range
   * - direction coefficient
     - 4 (signed)
     - -8 to 7
   * - perturbation ``STEP d[k]``
     - 12 (signed)
     - -2,040 to 1,785
   * - perturbed tap before saturation
     - 13 (signed)
     - -4,088 to 4,087
   * - net move coefficient ``n[k]``
     - 7 (signed)
     - -32 to 32
   * - net move ``MU n[k]``
     - 14 (signed)
     - -8,160 to 8,160
   * - base tap plus move before saturation
     - 15 (signed)
     - -10,208 to 10,207

Register map
------------

The register map gains these registers and fields. Reset values hold after
``core_rst_n``, as for the present registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0007
     - adds [2] ``BASIS_EN``: pairs perturb and move along the directions
   * - 0x03
     - ``ERRORS``
     - RW1C
     - 0x0000
     - adds [7] ``BASIS_IGNORED``: a write to ``BASIS``, a direction register
       or ``CTRL.BASIS_EN`` was ignored because ``SEARCH_EN`` was set
   * - 0x18
     - ``BASIS``
     - RW
     - 0x0001
     - [1:0] ``NDIR`` - 1
   * - 0x30 to 0x3F
     - ``DIR0_0`` to ``DIR3_3``
     - RW
     - 0x0F10 at 0x30, 0xC5E0 at 0x34, 0x0001 at 0x35, 0 elsewhere
     - register ``0x30 + 4j + m`` holds the coefficient of tap ``4m + i`` of
       direction ``j`` in bits ``[4i+3:4i]``, signed. Fields of taps at and
       above ``NTAPS`` read 0 and ignore writes

The reset values of ``DWELL`` (0x0010), ``MU`` (0x0001) and ``WEIGHT2``
(0x0000) change as recommended above.

.. list-table:: Requests that meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - write to ``BASIS`` or a direction register while ``SEARCH_EN`` is 1
     - ignored, acknowledged, ``ERRORS.BASIS_IGNORED`` set. The directions
       never change within a search
   * - ``CTRL`` write that changes ``BASIS_EN`` with ``SEARCH_EN`` 1 before
       and after
     - ``SEARCH_EN`` and ``TRIAL_EN`` are written, ``BASIS_EN`` keeps its value
       and ``ERRORS.BASIS_IGNORED`` is set
   * - ``CTRL`` write that clears ``SEARCH_EN`` and changes ``BASIS_EN``
     - the round is abandoned as today, then the mode changes

Cost estimate
-------------

The figures below are the proposal's estimates. Synthesis of the built
change, with products formed one tap a cycle and the apply adders removed,
measured 1,511 cells and 231.7 um2 in ``search`` (+960) and ``regbank``
(+551), with 345 more flip-flops in the two units. They start from the
first synthesis at 8 taps (run record *First synthesis and the tap count*):
60,991 cells and 10,367 um2 in all, ``u_search`` 7,229 cells (1,037.6 um2),
``u_regbank`` 1,279 cells (175.8 um2), and about 230 search cells for each tap.

.. list-table::
   :header-rows: 1

   * - Item
     - Unit
     - Registers
     - Cells, estimated
   * - direction registers (4 x 8 x 4 bits), ``BASIS``, mode and error bits,
       write enables and read multiplexer for 8 more addresses
     - ``regbank``
     - 132
     - 330
   * - coefficient select for the next pair (4 directions or the unit vector)
     - ``search``
     - 0
     - 130
   * - perturbation products, eight 8 x 4-bit multipliers
     - ``search``
     - 96
     - 660
   * - 12-bit operand of the eight prepare adders
     - ``search``
     - 0
     - 80
   * - net move and next base taps, one shared multiplier and adder
     - ``search``
     - 100
     - 340
   * - direction pointer modulo ``NDIR`` and tap counter
     - ``search``
     - 10
     - 60
   * - total
     -
     - 338
     - about 1,600

The total is about 2.6% of the synthesized cells and, at the search's mean
cell area of 0.14 um2, about 230 um2 (2.2%). The present apply adders are no
longer needed, which the estimate does not count. Forming the products one
tap a cycle would save about 450 cells, but the first commit after a restart
would then wait up to 8 cycles, which the specification would have to state.

Floorplan. To keep 52% starting utilization, the core grows by about 2.2% in
area, about 1.1% on each side (179.3 x 119.6 um to about 181.3 x 120.9 um).
At the present core the starting utilization would be about 53.1%.

Scan. About 340 more flip-flops join the nine ``core_clk`` chains, some 38
each over about 1,100, so a load takes about 3.5% longer.

Timing. The proposal cited +27.4 ps from an older layout. Release 1.0 as
signed off passed setup with +23.3 ps, the worst over both modes and corners
(run record *Fourth whole sign-off run*), and the flow's timing summary of an
earlier routed layout gave ``u_search`` a worst slack of +29.7 ps against
+20.2 ps for the whole of ``core_clk``. The worst ``u_search`` path itself
was not read. The new paths are estimated as follows.

* Direction registers to product registers: a 4:1 multiplexer and an
  8 x 4-bit multiply, estimated well inside the 833 ps period.
* Product to prepared set: the same 14-bit add and saturation as today with
  a wider operand, estimated within a few ps of the present path.
* Net move and next base taps: split over two register stages so that
  neither holds more than a multiply or a 15-bit add with saturation. They
  have more than 300 cycles to finish (a round at ``DWELL`` 1 less its
  71-cycle evaluation), but no multicycle exception is proposed.
* ``APPLY``: a load of ``next_base`` in place of today's add, so shorter.

The 128-bit ``directions`` bus adds wiring between the register bank and the
search controller, like ``weights`` today. The tap fan-out from the commit
register to the four lane copies is unchanged. The new registers change only
on register writes and at round boundaries, so the change in idle and
workload power is expected to be small, and it was not estimated further.

Verification
------------

* Model. ``python3 model/calibration_study.py`` repeats the study. Its
  unit-direction run must commit the same tap sets as the model as built. The
  case generator would gain search cases with ``BASIS_EN`` set (reset
  directions, ``DWELL`` 1 and 16, ``NDIR`` 1 to 4) whose expected base taps
  come from ``basis.run``, with a tap tolerance over start words as for the
  present search cases. The register model (``Registers``) and the case
  generator need the new registers and reset values.
* Search unit bench. It checks every perturbed set of a round for ``NDIR``
  1 to 4, and coefficients of -8 and 7 at ``STEP`` 255 on taps near 2,047
  and -2,048, so that every saturation is reached. One direction in all four
  pairs with ``MU`` 255 drives ``|n[k]|`` to 32 and saturates the move. An
  abandon between the end of an evaluation and the ``APPLY`` cycle must
  discard the moves. With ``BASIS_EN`` clear the present tests run
  unchanged.
* Register bench. Reset values, every field of the direction registers for
  ``NTAPS`` of 8 and 16, fields above ``NTAPS`` reading 0, writes ignored
  with ``SEARCH_EN`` set and ``BASIS_IGNORED`` set and cleared, and the
  ``CTRL`` cases of the table above.
* Top bench. The search cases in both modes, with commits and their times
  compared with the model, and a register write to every new register in the
  first cycle after each reset ends.
* Mutants and coverage over the new logic, equivalence of the netlist, the
  project's scan check and a whole sign-off run, as for any RTL change.

The study leaves one weakness that this change does not remove. With a gain
error of 0.1 the in-band leakage rose 2.0 dB above that of the nominal taps in
one of six seeds, midway through the run, and the perturbed states leak 1.4
to 2.6 dB above it while the search runs.
