Calibration along mismatch directions: second study on the model
=================================================================

The search of release 1.1 perturbs and moves the taps along two reset
directions, the pole direction (0, 1, -1) and the gain direction
(0, -2, 5, -4, 1). At the settings of the first study (*Calibration along
mismatch directions on the model*, ``STEP`` 16, ``DWELL`` 16, ``MU`` 1, weight
on bands 6 and 7) the perturbed states leak more in-band than the nominal taps
with a gain error, because a pole perturbation of 16 LSB alone costs about
+3.8 dB at a gain error of 0.10 (design review item DR-18). This study chose
new reset values for ``STEP`` and ``DWELL`` and judged them on seeds that took
no part in the choice.

The target was missed. With the chosen settings (``STEP`` 8, ``DWELL`` 64)
every pole error and the combined error stay below the nominal taps in every
judged seed, but gain errors miss in 8 of 18 runs by up to +1.6 dB, and a gain
error of 0.10 with a tone or the workload stimulus misses in 11 of 12 runs by up
to +5.5 dB. The settings of the first study miss in 29 of 48 runs. No RTL was
changed or simulated.

Setup
-----

Each run is a stream of 258,232 words (215 us at 1.2 GHz, twice the first
study's) through the model's search along the directions (``basis.run``) with
8 taps and the exact filter-bank model. The in-band leakage of a tap set is
measured as in the first study, on the first 32,768 words of its stream, in
dB against the nominal taps. The target holds for a run when, for every round
that starts after 25% of the stream, both of these stay below 0 dB:

* the base taps of the round (and the base taps at the end of the run).
* the mean leaked power of the round's 8 committed states, which is what the
  decimator receives during that round.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Stimulus
     - Mismatch
     - In the reset directions
   * - pole 0.05, pole 0.10
     - noise of 1.5 LSB RMS in bands 0 to 2
     - pole error
     - yes
   * - gain 0.10, gain -0.10, gain 0.20
     - as above
     - gain error of the loop filter
     - yes
   * - pole 0.05, gain 0.10
     - as above
     - both
     - yes
   * - gain 0.10, tone
     - tone of 5 LSB at band 2.3
     - gain error 0.10
     - yes
   * - gain 0.10, workload
     - the workload stimulus (tone at band 1.7 and noise to band 3, 5 LSB)
     - gain error 0.10
     - yes
   * - loop delay 0.10
     - noise as above
     - excess loop delay of 0.10 sample
     - no

The excess loop delay is modelled by splitting the stage-1 feedback into
0.9 of the present sample and 0.1 of the next one. It keeps both zeros of the
noise transfer function at DC and changes the cancelling taps, to first
order, along ``z^-1 (1 - z^-1)^3 (2 - z^-1)``, which the two reset directions
do not span.
A leaky integrator on its own was not used for this, because it changes the
cancelling taps exactly along the pole direction.

Settings were chosen on seeds 11 to 13 with the first six cases and judged on
seeds 21 to 26 with all nine.

.. list-table:: Commands, with 4 worker processes
   :header-rows: 1

   * - Command
     - Result
     - Run time
   * - ``python3 model/calibration_study.py choose --jobs 4``
     - table 2
     - 866 s
   * - ``python3 model/calibration_study.py choose --jobs 4 --attempt "directions and dwell"``
     - table 3
     - 648 s
   * - ``python3 model/calibration_study.py choose --jobs 1 --words 12000 --cases "gain 0.10" --seeds 11``
     - table 1 (its short search is not used)
     - 10 s
   * - ``python3 model/calibration_study.py judge --jobs 4``
     - tables 4 and 5, exit 1
     - 262 s
   * - ``python3 model/calibration_study.py judge --jobs 4 --step 16 --dwell 16``
     - table 4, exit 1
     - 223 s

Every run first repeats the per-tap check: the search along unit directions
committed the same 163 of 163 tap sets as the model as built (``system.run``)
and reached the same base taps over 20 rounds. The first study's parts
(``diagnose``, ``candidates``, ``compare``) are kept. Of these only
``diagnose`` was run again (31 s), and it gives tables 1 and 2 of the first
study unchanged. The modulator gives the same samples as before at zero loop
delay, compared on three streams of 200,000 samples.

Cause of the remaining miss
---------------------------

At a gain error of 0.10, a pole coefficient ``o`` LSB from its cancelling
value leaks about ``0.0105 + 0.0095 o^2`` against the nominal taps (a fit to
table 5 of the first study). Half the states of a round are pole
perturbations, so with exact base taps a round's states average
``0.0105 + 0.0095 STEP^2 / 2``, leaving out the smaller term of the gain
direction. That is +0.9 dB at ``STEP`` 16 and -5.0 dB at ``STEP`` 8, so the
smaller step removes most of the perturbation leak.

The miss that remains comes from the base taps themselves, whose pole
coefficient must stay within about 10 LSB of its value. The sign search moves
the pole coefficient as fast as the gain coefficient, one LSB a pair, but a
gain error of 0.10 needs a gain coefficient of about +51 and no pole
coefficient. While the gain coefficient is short, the least ``E`` lies at a
pole coefficient off zero, because ``E`` couples the two directions
(table 1), and the pole coefficient follows it. In 18 of the 19 missed runs
of table 5 the worst round has a pole coefficient 8 to 20 LSB from zero,
while the gain coefficient is 7 to 40 short of its value.

A longer ``DWELL`` lowers the scatter of ``E``, so the pole coefficient holds
closer to the least ``E``. It also leaves fewer rounds after 25% of the run in
which it can wander (57 rounds in all at ``DWELL`` 64, 181 at ``DWELL`` 16). A
larger gain direction (0, -3, 7, -5, 1), 1.35 times as long, was tried so that
the gain coefficient would move faster. Its coupling has the other sign, but
the least ``E`` within it lies at a pole coefficient of +12.1 and leaks
+1.0 dB at a gain error of 0.10, so it does worse (table 3). Other weightings
were not run.

.. list-table:: Table 1. Least E along the pole and a gain direction, bands 6 and 7, seed 3 (``choose``)
   :header-rows: 1

   * - Case
     - Gain direction
     - Coupling in ``E`` (cross term over pole term)
     - Pole coefficient at least ``E``
     - In-band there
   * - gain 0.10
     - 0, -2, 5, -4, 1
     - +0.117
     - +2.8
     - -9.6 dB
   * - gain 0.10
     - 0, -3, 7, -5, 1
     - -0.093
     - +12.1
     - +1.0 dB
   * - gain -0.10
     - 0, -2, 5, -4, 1
     - +0.118
     - +2.3
     - -11.9 dB
   * - gain -0.10
     - 0, -3, 7, -5, 1
     - -0.092
     - -5.9
     - -8.7 dB

Choice
------

Tables 2 and 3 give, for each setting, the worst level after 25% of the run
over seeds 11 to 13, the larger of the base taps and the round's states. All
use ``MU`` 1 and weight 1 on bands 6 and 7. The first attempt varied ``STEP``
and ``DWELL`` with the reset directions. The second took longer dwells and
the larger gain direction. Both missed, and the least worst level,
``STEP`` 8 with ``DWELL`` 64 and the reset directions, was chosen.

.. list-table:: Table 2. First attempt, worst over seeds 11 to 13, dB against the nominal taps
   :header-rows: 1

   * - ``STEP``, ``DWELL``
     - Rounds
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain -0.10
     - Gain 0.20
     - Pole 0.05, gain 0.10
   * - 4, 16
     - 181
     - -3.6
     - -0.8
     - +6.3
     - +6.0
     - +0.4
     - +0.5
   * - 6, 16
     - 181
     - -5.0
     - -2.5
     - +5.3
     - +5.3
     - +1.0
     - -2.6
   * - 8, 16
     - 181
     - -7.1
     - -3.2
     - +5.5
     - +5.5
     - +0.4
     - -4.2
   * - 11, 16
     - 181
     - -6.7
     - -3.9
     - +4.3
     - +4.9
     - -0.9
     - -4.8
   * - 4, 32
     - 105
     - +0.0
     - -0.7
     - +7.4
     - +5.7
     - +1.7
     - -1.6
   * - 6, 32
     - 105
     - -1.8
     - -1.1
     - +5.6
     - +2.7
     - +2.3
     - -2.5
   * - 8, 32
     - 105
     - -4.5
     - -1.8
     - +5.7
     - +2.1
     - +1.0
     - -4.6
   * - 11, 32
     - 105
     - -6.9
     - -2.6
     - +4.8
     - +1.7
     - +1.1
     - -7.4
   * - 4, 48
     - 74
     - -1.0
     - -1.0
     - +5.6
     - +3.9
     - -0.9
     - -1.6
   * - 6, 48
     - 74
     - -2.0
     - -1.7
     - +6.0
     - +3.7
     - -1.1
     - -2.9
   * - 8, 48
     - 74
     - -3.5
     - -2.1
     - +3.8
     - +2.3
     - -0.9
     - -4.9
   * - 11, 48
     - 74
     - -5.0
     - -2.7
     - +4.0
     - +2.4
     - -0.5
     - -5.4

.. list-table:: Table 3. Second attempt, worst over seeds 11 to 13, dB against the nominal taps
   :header-rows: 1

   * - ``STEP``, ``DWELL``, gain direction
     - Rounds
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain -0.10
     - Gain 0.20
     - Pole 0.05, gain 0.10
   * - 8, 64, reset
     - 57
     - -4.6
     - -1.9
     - +0.3
     - +0.6
     - +0.8
     - -2.4
   * - 11, 64, reset
     - 57
     - -5.6
     - -2.2
     - +3.0
     - +0.3
     - +0.4
     - -4.5
   * - 8, 96, reset
     - 39
     - -2.7
     - -1.0
     - +4.7
     - +0.3
     - -0.3
     - -1.6
   * - 11, 96, reset
     - 39
     - -3.0
     - -1.5
     - +5.1
     - +1.0
     - +0.4
     - -2.0
   * - 8, 64, larger
     - 57
     - -4.6
     - -1.9
     - +6.1
     - +0.9
     - +0.9
     - -3.1
   * - 11, 64, larger
     - 57
     - -5.6
     - -2.2
     - +5.6
     - +1.6
     - +1.3
     - -5.1
   * - 8, 96, larger
     - 39
     - -3.1
     - -0.9
     - +5.8
     - -0.4
     - +0.1
     - -2.2
   * - 11, 96, larger
     - 39
     - -3.0
     - -1.4
     - +6.2
     - +0.3
     - +2.0
     - -2.1

The results of neighbouring settings differ by several dB on three seeds, so
the choice among the better rows rests on few samples.

Before and after
----------------

Table 4 compares the first study's settings with the chosen ones on the
judged seeds. The columns give the worst over seeds 21 to 26 of the base taps
after 25% of the run, of a round's states after 25%, and of the base taps at
the end, with the number of seeds that miss the target.

.. list-table:: Table 4. Worst over seeds 21 to 26, dB against the nominal taps, first study's settings and chosen (``judge``)
   :header-rows: 1

   * - Case
     - Base taps
     - States of a round
     - End
     - Seeds missed
   * - pole 0.05
     - -6.1, -2.8
     - -5.3, -2.7
     - -11.5, -13.3
     - 0, 0
   * - pole 0.10
     - -5.1, -1.7
     - -4.9, -1.7
     - -9.5, -8.0
     - 0, 0
   * - gain 0.10
     - +4.7, +1.2
     - +6.2, +1.6
     - -10.2, +1.2
     - 6, 4
   * - gain -0.10
     - +3.0, +0.7
     - +4.5, +1.4
     - -3.5, -3.1
     - 6, 3
   * - gain 0.20
     - +0.9, +0.6
     - +2.0, +0.9
     - -2.6, -0.4
     - 5, 1
   * - pole 0.05, gain 0.10
     - -8.7, -4.1
     - -7.2, -4.0
     - -12.4, -13.5
     - 0, 0
   * - gain 0.10, tone
     - +7.2, +5.0
     - +8.1, +5.4
     - -0.2, +3.9
     - 6, 6
   * - gain 0.10, workload
     - +3.9, +5.1
     - +5.7, +5.5
     - +0.6, +2.6
     - 6, 6
   * - loop delay 0.10 (outside)
     - +21.5, +19.8
     - +21.9, +20.0
     - +20.4, +18.5
     - (6, 6)

The chosen settings lower the worst round of a gain error of 0.10 from
+6.2 to +1.6 dB and miss in 19 of 48 runs in place of 29. They converge more slowly, so pole
errors end closer to the nominal taps after 25% of the run (-1.7 dB in place of
-5.1 dB for a pole error of 0.10), and with 57 rounds in place of 181 a gain
error of 0.10 can still be short of its value at the end (+1.2 dB in seed 25).

.. list-table:: Table 5. Chosen settings, the larger of base taps and states after 25% of the run, dB (``judge``)
   :header-rows: 1

   * - Case
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
   * - pole 0.05
     - -2.7
     - -4.7
     - -3.6
     - -3.1
     - -4.1
     - -4.0
   * - pole 0.10
     - -2.5
     - -1.7
     - -1.9
     - -2.4
     - -1.9
     - -2.0
   * - gain 0.10
     - -1.3
     - +1.6 missed
     - +1.0 missed
     - +1.0 missed
     - +1.2 missed
     - -1.7
   * - gain -0.10
     - -0.1
     - +0.4 missed
     - +1.4 missed
     - +0.5 missed
     - -0.6
     - -0.4
   * - gain 0.20
     - -1.8
     - +0.9 missed
     - -0.8
     - -0.1
     - -0.4
     - -1.3
   * - pole 0.05, gain 0.10
     - -4.6
     - -4.0
     - -5.3
     - -4.8
     - -5.3
     - -5.0
   * - gain 0.10, tone
     - +2.4 missed
     - +3.1 missed
     - +5.4 missed
     - -0.0
     - +3.8 missed
     - +2.3 missed
   * - gain 0.10, workload
     - +1.9 missed
     - +3.3 missed
     - +0.3 missed
     - +3.3 missed
     - +5.5 missed
     - +2.6 missed
   * - loop delay 0.10 (outside)
     - +18.7
     - +20.0
     - +13.9
     - +18.7
     - +19.3
     - +18.8

Seed 24 of the tone case is listed as met at -0.0 dB, which rounds a level
just below zero. The nominal taps leak -76.3 to -75.9 dB against the signal in
bands 0 to 2 with a gain error of 0.10 and the noise stimulus, and -81.2 dB with
the tone, so the worst missed point of the tone case lies about 76 dB below
the signal.

With an excess loop delay of 0.10 the nominal taps leak -86.9 to -86.6 dB
against the signal. The search moves the pole coefficient to -16 to -32 to
lower ``E``, and the in-band leakage rises 13.9 to 20.0 dB above the nominal
taps, to about -67 dB against the signal. A mismatch outside the directions
is therefore made worse in-band, not merely left alone.

Some lines of the output::

   judged setting: STEP 8, DWELL 64, MU 1, directions 0,1,-1,0,0,0,0,0; 0,-2,5,-4,1,0,0,0, 258232 words a run (215 us of stream at 1.2 GHz)
     gain 0.10                22     57     -76.1     +0.5     +1.6     -1.2     -1.2   50 ( +11,  +44)  MISSED
     gain 0.10, workload      25     57     -78.8     +5.1     +5.5     +2.7     -4.6   22 ( +18,  +18)  MISSED
   committed states whose tap sum differs from the nominal taps': 0
   target MISSED in 19 runs: gain 0.10 seed 22, gain 0.10 seed 23, ...

and with ``--step 16 --dwell 16``::

   target MISSED in 29 runs: gain 0.10 seed 21, gain 0.10 seed 22, ...

Both runs exit with 1, as the script does whenever a case within the reset
directions misses.

Saturation
----------

Both reset directions sum to zero, so the tap sum changes only when a
perturbed state or a move saturates a tap at -2,048 or 2,047. That needs a
base tap within ``STEP |c|`` of a limit (40 LSB at the chosen reset values)
or a move that crosses one. No committed state of the 108 judged runs had a
tap sum other than that of the nominal taps.

Reset values
------------

.. list-table::
   :header-rows: 1

   * - Setting
     - First study
     - Chosen reset
   * - ``BASIS``
     - 0x0005
     - 0x0005 (``NDIR`` 2, ``BASIS_EN`` 1)
   * - directions 0 and 1
     - 0x0F10 at 0x30, 0xC5E0 at 0x34, 0x0001 at 0x35
     - unchanged
   * - ``DWELL``
     - 16
     - 64
   * - ``STEP``
     - 16
     - 8
   * - ``MU``
     - 1
     - 1
   * - ``WEIGHT0`` to ``WEIGHT7``
     - 0x1100 in ``WEIGHT1``, 0 elsewhere
     - unchanged

At ``DWELL`` 64 a state takes 580 words and a round 4,640. A search case of
``N`` rounds with its trial needs ``4,640 N + 3,740`` words
(``calibration.words_for``). The 25,000 words of the present calibrate case
hold 4 rounds, 10 rounds need 50,140 words and 20 rounds 96,540.

Not covered
-----------

The target was missed for gain errors, as listed in table 5. Only two
attempts were made, and ``MU`` stayed at 1, its least nonzero value. Other
weightings, a change of ``DWELL`` or ``MU`` during the search by software,
three or four directions and other tap counts than 8 were not run. Gain
errors smaller than 0.10, negative pole errors, zero mismatch, large inputs
and no input were not run. Each stream lasts 215 us, and a longer stream
gives the pole coefficient more rounds in which to wander, so the levels of
tables 4 and 5 are not bounds for longer runs. ``rx_en`` gaps, abandoned
rounds and register writes during the search were not checked. The
choice rests on three seeds, and the spread between neighbouring settings in
tables 2 and 3 is as large as their differences. Every in-band figure uses
a floating-point filter bank on the first 32,768 words of its stream.
