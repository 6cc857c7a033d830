Search timing and reset settings on the model
=============================================

The reference model runs the alignment trial and the search rounds on the
output of the two-stage modulator model. Two things were settled here: the
model's search timing, which now follows the RTL of the top to the cycle, and
the reset values of ``WEIGHT``, ``DWELL``, ``STEP`` and ``MU``. The figures
come from::

   cd model && python3 -m ncal_model.calibration
   python3 model/gen_cases.py

The first takes 16 s, the second 22 s.

Search timing
-------------

The model counted time from assumed latencies, and the search cases carried a
tolerance of 14 to 26 LSB found by rerunning the model with shifted
latencies. The top RTL was then simulated with Verilator, driving the
``calibrate`` and ``dwell1`` cases with their register writes, and every
commit, ``state_done``, swap and ``ROUNDS`` change was logged through
hierarchical references. Four intervals differed from the model.

.. list-table::
   :header-rows: 1

   * - Interval, in ``core_clk`` cycles
     - Model before
     - RTL
   * - first valid word to the first commit of the trial
     - 2
     - 3
   * - first word of a state's last counted frame to its ``state_done``
     - 49
     - 50
   * - ``state_done`` of state 7 to the commit of the next round's state 0
     - 1
     - 7
   * - ``state_done`` of the trial's state 2 to the commit of round 0's state 0
     - 73
     - 42

The fourth interval is the swap (2), the start of the evaluation (2), the
trial's evaluation (31), the trial's end (1), the commit of the base set with
the chosen slip (2) and the round's apply and prepare cycles (4). The energy
unit registers the band powers before its read, which accounts for the
second. The model's constants now hold these figures, and the filter-bank
latency is taken from the filter-bank model.

After the change the logged commits were compared with the model, run from
the same first valid word and with the stage-2 stream shifted as the FIFOs
delivered it.

.. list-table::
   :header-rows: 1

   * - Case
     - Clock phases
     - First valid word
     - Rounds
     - State commits equal (time, taps, slip)
     - Base taps equal
   * - ``calibrate``
     - 37, 611 ps
     - 1025 (stage 2 one word late)
     - 25
     - 203 of 203
     - at all 26 round starts
   * - ``calibrate``
     - 500, 120 ps
     - 319
     - 25
     - 203 of 203
     - at all 26 round starts
   * - ``calibrate``
     - 500, 120 ps
     - 1024
     - 25
     - 203 of 203
     - at all 26 round starts, and equal to the case's taps after 24
   * - ``dwell1``
     - 37, 611 ps
     - 1025 (stage 2 one word late)
     - 12
     - 99 of 99
     - at all 13 round starts
   * - ``dwell1``
     - 300, 300 ps
     - 320 (stage 2 one word late)
     - 14
     - 115 of 115
     - at all 15 round starts
   * - ``dwell1``
     - 500, 120 ps
     - 1024
     - 11
     - 91 of 91
     - at all 12 round starts, and equal to the case's taps after 10

The match is exact, but the taps still depend on where the stream starts in
the input words, because frames are counted from the first valid word. A
search case therefore states ``start_word`` (1024), for which its taps are
exact, and a ``tap_tol`` that covers first valid words up to 8 words either
side of it.

.. list-table::
   :header-rows: 1

   * - Case
     - ``tap_tol`` before
     - ``tap_tol`` at ``start_word``
     - ``tap_tol`` over 1016 to 1032
   * - ``calibrate``
     - 22
     - 0
     - 12
   * - ``dwell1``
     - 14
     - 0
     - 12
   * - ``workload``
     - 26
     - 0
     - 8

Reset settings
--------------

At the earlier reset values (weight 1 on bands 4 to 31, ``DWELL`` 4, ``STEP``
8) the search could not tell the perturbed states apart. The change of E
between ``+STEP`` and ``-STEP`` was at most 2.7% of E, against a scatter of
15.5% between states. The weighted energy was mostly stage-2 noise, which
smaller taps lower.

The stimulus was changed to band-limited noise of 1.5 LSB RMS in bands 0 to 2,
with a stage-1 pole error of 0.1. The band powers at the nominal taps show
where the leaked stage-1 noise is strongest against the signal's window
leakage, the thermal floor and the stage-2 noise.

.. list-table::
   :header-rows: 1

   * - Band
     - Signal and thermal
     - Leaked stage 1
     - Stage 2
     - Leak against the rest
   * - 4
     - 1.16e5
     - 807
     - 38
     - 0.01
   * - 5
     - 4.9e3
     - 1.2e3
     - 128
     - 0.24
   * - 6
     - 1.32e3
     - 1.67e3
     - 371
     - 0.99
   * - 7
     - 777
     - 2.25e3
     - 850
     - 1.38
   * - 8
     - 670
     - 2.91e3
     - 1.82e3
     - 1.17
   * - 9
     - 634
     - 3.71e3
     - 3.35e3
     - 0.93
   * - 10
     - 653
     - 4.68e3
     - 5.77e3
     - 0.73

Below band 5 the signal's window leakage dominates, and above band 9 the
stage-2 noise does. At a pole error of 0.05 no band has the leak ahead of
the rest (at most 0.35, in band 7). The model's reset values were set to
weight 1 on bands 6 to 9 (``WEIGHT1`` 0x1100, ``WEIGHT2`` 0x0011, the others 0),
``DWELL`` 8, ``STEP`` 16 and ``MU`` 2. At these values one step changes E by
25 to 46% on taps 0, 1, 3, 4 and 5 (9.5% on tap 2), against a scatter of 22%.

.. list-table::
   :header-rows: 1

   * - Rounds
     - E against rounds 0 to 9, seed 11
     - In-band leakage, seed 11
     - E, seed 12
     - In-band leakage, seed 12
     - E, earlier reset values
     - In-band leakage, earlier reset values
   * - 0 to 9
     - 1.000
     - -2.0 dB
     - 1.000
     - +0.3 dB
     - 1.000
     - -0.3 dB
   * - 20 to 29
     - 0.536
     - +5.6 dB
     - 0.639
     - +7.0 dB
     - 1.016
     - +2.4 dB
   * - 50 to 59
     - 0.482
     - -10.2 dB
     - 0.525
     - +2.6 dB
     - 1.019
     - +2.3 dB
   * - 90 to 99
     - 0.455
     - -3.8 dB
     - 0.521
     - +1.0 dB
     - 0.980
     - +4.8 dB

E is the weighted energy per frame averaged over a block of ten rounds. The
in-band leakage is the leaked stage-1 noise in bands 0 to 2 for the base taps
at the end of the block, against that of the nominal taps. The weighted
energy now halves, but the in-band leakage does not improve. It wanders
between -10 and +9 dB, and the taps move away from the cancelling set
(512, -922, 415), to 546, -1010, 498 and 542, -994, 490 after 100 rounds.

The cause is in E itself, not in the decisions. The tap set of least E, found
by least squares over the frames of one run, is far from the cancelling set.

.. list-table::
   :header-rows: 1

   * - Weights
     - Taps of least E (0 to 7)
     - Smallest over largest eigenvalue
     - In-band leakage
   * - bands 4 to 31
     - 405, -787, 318, 8, -8, -9, -8, -8
     - 1.0e-1
     - +16.9 dB
   * - bands 6 to 9
     - 533, -1074, 815, -596, 693, -844, 1125, -1300
     - 9.2e-9
     - -2.9 dB

Over a wide weighting the stage-2 noise pulls every tap down by about 20%.
Over a narrow weighting the twelve taps are barely constrained outside the
weighted bands, so the taps can drift in directions that E does not see. The
in-band leakage is set mainly by the tap sum, the DC gain of the filter, and
a change of the sum by one or two moves of ``MU`` leaks more stage-1 noise
into bands 0 to 2 than the whole pole error does. No setting of the reset
registers alone made the in-band leakage fall in these runs.

Alignment trial
---------------

At the new reset values the trial was run with stage 2 one word early,
aligned and one word late. It picked the right slip each time, with the
least E at least 4.7 times below the next.

.. list-table::
   :header-rows: 1

   * - Stage 2
     - E at slip 0
     - E at slip 1
     - E at slip 2
     - Slip kept
   * - one word early
     - 9932
     - 7.95e4
     - 1688
     - 2
   * - aligned
     - 7.73e4
     - 1924
     - 6.01e4
     - 1
   * - one word late
     - 2571
     - 7.80e4
     - 1.22e4
     - 0

Not covered
-----------

The harness that compared the model with the RTL is not part of the
repository, and the comparison covered only the two search cases at three
pairs of clock phases, from an uninterrupted start. Rounds abandoned on
``rx_en``, restarts and register writes during a round are not modelled.
Only a pole error was run as mismatch, with two seeds for the rounds table.
The in-band leakage of the search was not brought below that of the nominal
taps.
