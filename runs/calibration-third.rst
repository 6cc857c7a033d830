Calibration along three directions: third study on the model
=============================================================

The second study (*Calibration along mismatch directions: second study on the
model*) traced its miss to a cross term of the weighted energy ``E`` between
the pole and gain directions, and found that an excess loop delay, which the
two reset directions do not span, leaks 14 to 20 dB more in-band than the
nominal taps. This third attempt changes the directions. It adds a third reset
direction so that the excess loop delay lies inside them, looks for directions
and band weights that decouple ``E``, and checks ``STEP`` and ``DWELL`` again.

The target was missed, and by more than with the second study's settings. On
the judged seeds 31 to 36 the chosen setting misses in 30 of 54 runs within its
directions, against 18 of 48 for the present reset values. The excess loop
delay, now inside the directions, stays 2.2 to 11.1 dB above the nominal taps
in every seed, where the two-direction search leaves it 16.2 to 21.1 dB
above. Gain errors with a tone or the workload still miss in 11 of 12 runs. Of
the three attempts, the second study's reset values do best on the judged
seeds, so release 1.1 keeps them. No RTL was changed or simulated.

Setup
-----

Runs, stimulus, measure and target are those of the second study: streams of
258,232 words (215 us at 1.2 GHz) through ``basis.run`` with 8 taps and the
exact filter-bank model, in-band leakage on the first 32,768 words against the
nominal taps, and for every round after 25% of the stream both the base taps
and the mean of the round's 8 states below 0 dB. The cases are the second
study's nine and one more:

.. list-table:: Cases added or changed
   :header-rows: 1

   * - Case
     - Mismatch
     - First-order change of the cancelling taps
     - In the directions of this attempt
   * - loop delay 0.10
     - excess loop delay of 0.10 sample
     - ``z^-1 (1 - z^-1)^3 (2 - z^-1)``, taps (0, 2, -7, 9, -5, 1)
     - yes
   * - first integrator 0.10
     - gain error of 0.10 in the first integrator alone
     - ``-z^-2 (1 - z^-1)^2``, taps (0, 0, -1, 2, -1)
     - no

The first integrator's gain scales only the path through both integrators,
the ``z^-2`` term of the loop filter's numerator, so the noise transfer
function becomes ``A / (1 + e z^-2)`` (``loop_error.modulate``,
``first_gain_error``). It was chosen as the mismatch outside the directions
because each integrator has its own RC, so this error is as likely as the gain
error of the whole loop filter, which changes both integrators together. It is
also the one that the specification names besides the loop delay as not
corrected. At zero error the modulator gives the same samples as before,
compared on three streams of 200,000 samples. A case counts as inside when the
directions span the first-order change of every mismatch in it (``within`` in
the study script), which for the second study's directions gives the same
split as its table of cases.

Settings were chosen on seeds 11 to 13 with the second study's six cases and
the loop delay. The third attempt was designed after seeds 21 to 26 had been
read, so it was judged on seeds 31 to 36, and 21 to 26 are reported as well.

.. list-table:: Commands, with 4 worker processes
   :header-rows: 1

   * - Command
     - Result
     - Run time
   * - ``python3 model/calibration_study.py choose --jobs 4 --attempt third``
     - tables 1 to 3
     - 721 s
   * - ``python3 model/calibration_study.py choose --jobs 4 --attempt "third, faster moves"``
     - tables 1, 2 and 4
     - 392 s
   * - ``python3 model/calibration_study.py judge --jobs 4 --attempt third``
     - tables 5 and 6 (seeds 31 to 36), exit 1
     - 332 s
   * - ``python3 model/calibration_study.py judge --jobs 4 --attempt third --seeds 21-26``
     - table 7, exit 1
     - 352 s
   * - ``python3 model/calibration_study.py judge --jobs 4 --seeds 31-36``
     - table 5, the present reset values, exit 1
     - 327 s
   * - ``python3 model/calibration_study.py judge --jobs 4 --step 16 --dwell 16 --seeds 31-36``
     - table 5, the first study's settings, exit 1
     - 287 s

Every run first repeats the per-tap check, which again committed the same 163
of 163 tap sets as the model as built. No committed state of the judged runs
had a tap sum other than that of the nominal taps.

Directions and weights
----------------------

The direction registers hold signed 4-bit coefficients (-8 to 7), packed four
taps a register, tap ``4m + i`` of direction ``j`` in bits ``[4i+3:4i]`` of
register ``0x30 + 4j + m``. The reset 0x0F10 at 0x30 is the pole direction
(0, 1, -1), and 0xC5E0 at 0x34 with 0x0001 at 0x35 the gain direction
(0, -2, 5, -4, 1).

The loop-delay change (0, 2, -7, 9, -5, 1) needs a coefficient of 9. Scaled
by -8/9 and rounded to a zero sum it becomes (0, -2, 6, -8, 5, -1) ("D
rounded"). The exact change equals the gain direction one sample later less
the gain direction itself, ``(z^-1 - 1) G``, so the pole direction, the gain direction
and the gain direction one sample later, (0, 0, -2, 5, -4, 1) ("G late"),
span it exactly with coefficients that fit.

Table 1 gives the cross terms of ``E`` for a gain error of 0.10, each over
the diagonal term of the first direction named, so P-G is how far the least
``E`` of the pole coefficient moves per LSB that the gain coefficient is short
(the column of table 1 of the second study). P-3 and G-3 are the terms with
the third direction, and "P-G, 3 free" is P-G with the third direction at its
own least ``E``. The last columns give the in-band
level at the least ``E`` within the directions, with ``E`` summed over seeds
3 to 5.

.. list-table:: Table 1. Cross terms of ``E`` and in-band level at least ``E`` (``choose --attempt third``)
   :header-rows: 1

   * - Bands
     - Directions
     - P-G
     - P-3
     - G-3
     - P-G, 3 free
     - Gain 0.10
     - Gain -0.10
     - Gain 0.10, workload
     - Loop delay 0.10
   * - 6, 7
     - P, G
     - +0.118
     -
     -
     - +0.118
     - -10.3 dB
     - -10.6 dB
     - -11.9 dB
     - +18.4 dB
   * - 6, 7
     - P, G wide
     - -0.092
     -
     -
     - -0.092
     - +0.7 dB
     - -9.9 dB
     - +0.2 dB
     - +18.2 dB
   * - 6, 7
     - P, G, G late
     - +0.118
     - -0.443
     - +0.776
     - +0.616
     - -10.9 dB
     - -10.5 dB
     - -12.9 dB
     - +3.9 dB
   * - 6, 7
     - P, G, D rounded
     - +0.118
     - -0.229
     - -0.576
     - -0.234
     - -9.6 dB
     - -9.2 dB
     - -12.1 dB
     - +4.2 dB
   * - 5, 6 x3, 7
     - P, G
     - +0.112
     -
     -
     - +0.112
     - -12.2 dB
     - -11.5 dB
     - -15.2 dB
     - +16.8 dB
   * - 5, 6 x3, 7
     - P, G wide
     - -0.072
     -
     -
     - -0.072
     - -0.7 dB
     - -10.8 dB
     - -1.6 dB
     - +16.6 dB
   * - 5, 6 x3, 7
     - P, G, G late
     - +0.112
     - -0.372
     - +0.798
     - +0.518
     - -12.7 dB
     - -16.5 dB
     - -10.6 dB
     - -3.1 dB
   * - 5, 6 x3, 7
     - P, G wide, G late
     - -0.072
     - -0.372
     - +0.529
     - +0.630
     - -10.6 dB
     - -13.9 dB
     - -11.4 dB
     - -5.2 dB
   * - 5, 6 x3, 7
     - P, G, D rounded
     - +0.112
     - -0.331
     - -0.638
     - -0.353
     - -11.9 dB
     - -16.0 dB
     - -9.8 dB
     - +1.1 dB

"5, 6 x3, 7" is weight 1 on bands 5 and 7 and 3 on band 6 (``WEIGHT1``
0x1310). Weight 2 on band 6 (0x1210) gives figures within 1.5 dB of it. G
wide is the second study's larger gain direction (0, -3, 7, -5, 1).

No candidate decouples ``E``. The band weights move the pole-gain cross term
only from +0.118 to +0.112, and the only gain direction with a smaller term,
G wide, leaves the gain error of 0.10 near the nominal taps at least ``E``
(-0.7 to +0.7 dB). A gain direction between the two tried would need
coefficients of 12 (``-z^-1 (1 - z^-1)^2 (5 - 2 z^-1)``), which do not fit. A
third direction makes the coupling worse. G and G late have a cross term of
+0.8, and with G late free to follow, the pole coefficient follows the gain
coefficient's shortfall by 0.52 LSB per LSB in place of 0.11. G wide with G
late does not span the gain error (its first-order change is not in their
span), so it was not run.

The reset weights put the least ``E`` of the loop delay at +3.9 dB even with G
late. Adding band 5 and weighting band 6 by 3 brings it to -3.1 dB, at a
cost of 2.3 dB for the workload. The rounded loop-delay direction misses the
exact change, and its least ``E`` stays above the nominal taps (+1.1 dB), so G
late was taken for the third direction in place of a rounded first-order
change. The last row of table 3 runs the rounded direction in full.

Table 2 takes the base taps at the least in-band level within the directions
and gives the mean in-band level of a round's states, the quantity of the
target that the decimator receives.

.. list-table:: Table 2. Mean of a round's states at the best base taps, seed 3 (``choose --attempt third``)
   :header-rows: 1

   * - Directions
     - Case
     - Base taps
     - ``STEP`` 4
     - ``STEP`` 6
     - ``STEP`` 8
   * - P, G
     - gain 0.10
     - -35.4 dB
     - -11.1 dB
     - -7.6 dB
     - -5.1 dB
   * - P, G
     - loop delay 0.10
     - -4.6 dB
     - +1.0 dB
     - +3.8 dB
     - +6.0 dB
   * - P, G, G late
     - gain 0.10
     - -36.4 dB
     - -12.6 dB
     - -9.1 dB
     - -6.6 dB
   * - P, G, G late
     - loop delay 0.10
     - -18.0 dB
     - -1.8 dB
     - +1.6 dB
     - +4.1 dB
   * - P, G, D rounded
     - loop delay 0.10
     - -17.1 dB
     - +0.6 dB
     - +4.1 dB
     - +6.6 dB
   * - 2P, G, G late
     - gain 0.10
     - -36.4 dB
     - -6.9 dB
     - -3.4 dB
     - -0.9 dB
   * - 2P, G, G late
     - loop delay 0.10
     - -18.0 dB
     - +3.8 dB
     - +7.3 dB
     - +9.8 dB

With the nominal taps leaking only -86.9 to -86.6 dB against the signal,
the loop delay tolerates almost no perturbation. Its states stay below the
nominal taps only at ``STEP`` 4 or less, even with exact base taps. The register
map has one ``STEP`` (0x07) and no field for a step per direction, so a
separate step was not tried beyond scaling a direction. Doubling the pole
direction to (0, 2, -2), which doubles both its perturbation and its move,
costs the gain error 5.7 dB in the states (row 2P), so it was dropped.

Choice
------

Tables 3 and 4 give, for each setting, the worst over seeds 11 to 13 of the
larger of the base taps and a round's states after 25% of the run. All use
the directions P, G and G late except the last row of table 3.

.. list-table:: Table 3. Third attempt, worst over seeds 11 to 13, dB against the nominal taps (``choose --attempt third``)
   :header-rows: 1

   * - ``STEP``, ``DWELL``, weights
     - Rounds
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain -0.10
     - Gain 0.20
     - Pole 0.05, gain 0.10
     - Loop delay 0.10
   * - 8, 64, bands 6 and 7
     - 57
     - -2.3
     - -1.3
     - +2.7
     - +1.8
     - -0.6
     - -0.9
     - +18.5
   * - 8, 64, 0x1310
     - 57
     - -0.7
     - -0.7
     - +3.0
     - +2.2
     - -0.8
     - +0.2
     - +14.5
   * - 6, 64, 0x1310
     - 57
     - -0.7
     - -0.5
     - +2.9
     - +2.2
     - -0.6
     - +1.2
     - +13.1
   * - 4, 64, 0x1310
     - 57
     - +0.2
     - -0.5
     - +3.1
     - +2.8
     - +0.1
     - +1.2
     - +14.1
   * - 4, 96, 0x1310
     - 39
     - -0.3
     - -0.1
     - +5.5
     - +4.6
     - +0.4
     - -0.3
     - +13.4
   * - 4, 128, 0x1310
     - 29
     - -0.3
     - -0.1
     - +4.9
     - +1.5
     - -0.3
     - -0.3
     - +8.6
   * - 4, 64, 0x1210
     - 57
     - +0.8
     - -0.3
     - +2.8
     - +2.2
     - +0.4
     - +1.3
     - +10.8
   * - 4, 64, 0x1310, D rounded
     - 57
     - +1.1
     - +0.1
     - +3.3
     - +5.8
     - +1.3
     - +0.8
     - +17.1

.. list-table:: Table 4. Faster moves, worst over seeds 11 to 13, dB against the nominal taps (``choose --attempt "third, faster moves"``)
   :header-rows: 1

   * - ``STEP``, ``DWELL``, ``MU``
     - Rounds
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain -0.10
     - Gain 0.20
     - Pole 0.05, gain 0.10
     - Loop delay 0.10
   * - 8, 32, 1
     - 105
     - +0.9
     - -0.6
     - +5.8
     - +2.5
     - +2.1
     - +0.0
     - +14.8
   * - 8, 64, 2
     - 57
     - -1.4
     - -1.2
     - +7.0
     - +5.6
     - +2.3
     - +0.5
     - +18.2
   * - 8, 32, 2
     - 105
     - +1.0
     - -0.9
     - +8.8
     - +5.9
     - +5.0
     - -0.7
     - +20.9
   * - 6, 32, 2
     - 105
     - +2.1
     - +0.2
     - +10.9
     - +5.8
     - +5.0
     - +0.0
     - +18.8

Every setting missed. The least worst level, +8.6 dB with ``STEP`` 4,
``DWELL`` 128 and weights 0x1310, was chosen and judged. It is the worst
setting of table 3 for a gain error of 0.10 (+4.9 dB), and the choice rests
on the loop delay alone.

Judged runs
-----------

Table 5 compares, on the judged seeds 31 to 36, the first study's settings
(``STEP`` 16, ``DWELL`` 16), the reset values of release 1.1 (``STEP`` 8,
``DWELL`` 64, two directions) and the third attempt. The columns give the worst
over the six seeds of the base taps after 25% of the run, of a round's states
after 25%, and of the base taps at the end, and the number of seeds that miss
the target. Counts in parentheses are seeds above the nominal taps for a case
outside that setting's directions, which the target does not cover.

.. list-table:: Table 5. Worst over seeds 31 to 36, dB against the nominal taps, first study's settings, release 1.1 reset, third attempt (``judge``)
   :header-rows: 1

   * - Case
     - Base taps
     - States of a round
     - End
     - Seeds missed
   * - pole 0.05
     - -9.9, -2.7, +0.9
     - -8.2, -2.6, +0.9
     - -14.0, -9.0, -0.7
     - 0, 0, 1
   * - pole 0.10
     - -6.7, -1.5, -0.1
     - -6.4, -1.5, -0.1
     - -9.7, -6.9, -1.4
     - 0, 0, 0
   * - gain 0.10
     - +2.9, +2.0, +2.6
     - +5.1, +2.7, +2.8
     - -1.0, -0.3, +1.3
     - 6, 5, 4
   * - gain -0.10
     - +2.7, +0.7, +4.1
     - +4.3, +1.4, +4.2
     - -1.8, -5.1, +2.9
     - 6, 2, 6
   * - gain 0.20
     - +1.2, +1.0, +0.1
     - +2.3, +1.4, +0.1
     - -1.5, -2.5, -2.3
     - 5, 1, 1
   * - pole 0.05, gain 0.10
     - -9.6, -3.6, +0.6
     - -7.8, -3.4, +0.6
     - -14.2, -11.7, -0.5
     - 0, 0, 1
   * - gain 0.10, tone
     - +5.4, +2.6, +3.8
     - +6.7, +3.3, +3.9
     - +2.6, +2.6, +3.0
     - 6, 6, 5
   * - gain 0.10, workload
     - +4.4, +3.9, +3.9
     - +6.0, +4.4, +3.0
     - +0.7, +2.9, +3.9
     - 6, 4, 6
   * - loop delay 0.10
     - +22.8, +21.0, +10.9
     - +23.1, +21.1, +11.1
     - +20.4, +19.9, +8.2
     - (6), (6), 6
   * - first integrator 0.10 (outside)
     - +9.9, +9.6, +4.0
     - +10.5, +9.8, +4.2
     - +9.0, +8.0, -0.4
     - (6), (6), (5)

Over the 48 runs that lie inside the directions of all three settings, the
first study's settings miss in 29, the release 1.1 reset values in 18 and the
third attempt in 24, so the second study's reset values remain the best of the
three attempts for the target. The third attempt is better for the two
mismatches that release 1.1 does not span. The loop delay falls from +16.2 to
+21.1 dB to +2.2 to +11.1 dB above the nominal taps, and the first integrator's
gain error from +4.5 to +9.8 dB to -1.2 to +4.2 dB. The third attempt converges
slowly, so pole errors end only 0.7 to 3.6 dB below the nominal taps, where
the reset values end 6.9 dB or more below.

.. list-table:: Table 6. Third attempt, the larger of base taps and states after 25% of the run, seeds 31 to 36, dB (``judge --attempt third``)
   :header-rows: 1

   * - Case
     - 31
     - 32
     - 33
     - 34
     - 35
     - 36
   * - pole 0.05
     - -0.7
     - -0.7
     - -0.4
     - -1.1
     - -1.0
     - +0.9 missed
   * - pole 0.10
     - -0.1
     - -0.5
     - -0.5
     - -0.5
     - -0.4
     - -0.2
   * - gain 0.10
     - -0.3
     - +2.8 missed
     - +1.9 missed
     - +1.3 missed
     - -0.2
     - +1.4 missed
   * - gain -0.10
     - +0.2 missed
     - +1.1 missed
     - +1.5 missed
     - +0.6 missed
     - +4.2 missed
     - +0.4 missed
   * - gain 0.20
     - -0.3
     - -0.3
     - -0.2
     - -0.4
     - -0.2
     - +0.1 missed
   * - pole 0.05, gain 0.10
     - -0.5
     - -0.6
     - -0.2
     - -0.6
     - -1.0
     - +0.6 missed
   * - gain 0.10, tone
     - +3.9 missed
     - -0.6
     - +1.2 missed
     - +2.7 missed
     - +3.7 missed
     - +1.3 missed
   * - gain 0.10, workload
     - +0.5 missed
     - +1.3 missed
     - +3.9 missed
     - +2.9 missed
     - +1.5 missed
     - +1.7 missed
   * - loop delay 0.10
     - +9.3 missed
     - +11.1 missed
     - +5.7 missed
     - +10.3 missed
     - +2.2 missed
     - +6.2 missed
   * - first integrator 0.10 (outside)
     - +1.8
     - +4.2
     - -1.2
     - +1.9
     - +1.2
     - +0.3

On seeds 21 to 26, which the design of the third attempt had seen, it misses
in 25 of 54 runs inside its directions (table 7). The second study's judge on
the same seeds, with the reset values, missed in 19 of 48 and left the loop
delay at +13.9 to +20.0 dB (its tables 4 and 5). Seeds 31 to 36 are the judged
set.

.. list-table:: Table 7. Third attempt, the larger of base taps and states after 25% of the run, seeds 21 to 26, dB (``judge --attempt third --seeds 21-26``)
   :header-rows: 1

   * - Case
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
   * - pole 0.05
     - -0.4
     - -0.5
     - -0.3
     - -0.3
     - -0.7
     - -0.7
   * - pole 0.10
     - -0.5
     - -0.6
     - -0.3
     - -0.5
     - -0.5
     - -0.2
   * - gain 0.10
     - +0.8 missed
     - -1.0
     - +0.0 missed
     - -0.8
     - +1.2 missed
     - +0.6 missed
   * - gain -0.10
     - -0.5
     - +2.6 missed
     - -0.0
     - -0.2
     - -0.2
     - -0.5
   * - gain 0.20
     - +0.2 missed
     - -1.0
     - -1.0
     - -0.1
     - +0.1 missed
     - -0.6
   * - pole 0.05, gain 0.10
     - -0.4
     - +0.1 missed
     - -0.4
     - -1.1
     - -0.7
     - -0.4
   * - gain 0.10, tone
     - +2.3 missed
     - +3.8 missed
     - -1.3
     - +0.6 missed
     - +1.0 missed
     - +0.1 missed
   * - gain 0.10, workload
     - +4.6 missed
     - +2.7 missed
     - +1.7 missed
     - +1.5 missed
     - +0.7 missed
     - +1.1 missed
   * - loop delay 0.10
     - +7.9 missed
     - +7.2 missed
     - +7.6 missed
     - +8.5 missed
     - +6.4 missed
     - +3.1 missed
   * - first integrator 0.10 (outside)
     - +0.7
     - +0.1
     - -0.5
     - +0.1
     - +0.1
     - -0.5

Some lines of the output::

   judged on seeds 31, 32, 33, 34, 35, 36
   judged setting: STEP 4, DWELL 128, MU 1, weights 0000,1310,0000, directions ...
     gain 0.10                32     29     -76.2     +2.6     +2.8     +0.4     -3.6   15 ( +11,   +3,   -0)  MISSED
     loop delay 0.10          31     29     -86.7     +9.0     +9.3     +5.4     +3.6   13 (  +6,   +0,   +2)  MISSED
     first integrator 0.10    32     29     -76.5     +4.0     +4.2     +2.4     -2.0   18 ( +11,   +7,   +2)  above (outside the directions)
   committed states whose tap sum differs from the nominal taps': 0
   target MISSED in 30 runs: pole 0.05 seed 36, gain 0.10 seed 32, gain 0.10 seed 33, ...

and with the reset values (``judge --jobs 4 --seeds 31-36``)::

     gain 0.10                32     57     -76.2     -0.1     +1.1     -1.7     -8.2   47 ( -10,  +40)  MISSED
   target MISSED in 18 runs: gain 0.10 seed 32, gain 0.10 seed 33, ...

Every judge run exits with 1, as the script does whenever a case inside the
directions misses. The last column before the target gives the round of the
worst base taps and the coefficients there along each direction.

Cause
-----

Three directions share the four pairs of a round, so each direction gets
4/3 pairs a round in place of 2. At ``DWELL`` 128 a run holds 29 rounds, about
39 pairs a direction, where a gain error of 0.10 needs a gain coefficient of
about +51 and the loop delay about -50 on G and +50 on G late. In the judge
output for seeds 31 to 36 the worst rounds fall at rounds 8 to 28 of 29, with
every coefficient within 17 LSB of zero. With the reset values the gain
coefficient has moved by 10 to 52 LSB at the worst rounds of the gain cases.
More rounds do not help by themselves. At ``STEP`` 4, ``DWELL`` 64 doubles the
rounds and lowers the worst level of a gain error of 0.10 to +3.1 dB, but
raises that of the loop delay to +14.1 dB (table 3), and ``MU`` 2 or
``DWELL`` 32 do worse (table 4), up to +10.9 dB for a gain error of 0.10.

The loop delay sets two further limits. Its states stay below the nominal
taps only at ``STEP`` 4 or less (table 2), and its least ``E`` lies only
3.1 dB below the nominal taps even with the added band weight (table 1).
``E`` hardly separates G from G late (cross term +0.8), so a small offset of
``E`` along their difference moves its least point far. The first study
traced such offsets of the least ``E`` to the stage-2 noise. The cross term
between the pole and gain directions, the cause named by the second study,
could not be brought near zero by any representable gain direction or band
weighting of table 1, and the third direction raises it.

The limit after three attempts is therefore the method at this run length.
The sign search moves each coefficient one LSB a pair, a gain error of 0.10
needs about 51 LSB, and the gain and loop-delay errors leak so little at the
nominal taps (-74 to -87 dB against the signal) that the base taps must stay
within a few LSB of the least in-band level while the search is still moving.

Reset values
------------

Release 1.1 keeps its reset values, which do best on the judged seeds. The
third attempt's setting, for software that wants the loop delay inside the
directions, is:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1 reset
     - Third attempt
   * - ``BASIS`` (0x18)
     - 0x0005 (``NDIR`` 2, ``BASIS_EN`` 1)
     - 0x0006 (``NDIR`` 3, ``BASIS_EN`` 1)
   * - ``DIR0_0`` (0x30)
     - 0x0F10
     - 0x0F10
   * - ``DIR1_0``, ``DIR1_1`` (0x34, 0x35)
     - 0xC5E0, 0x0001
     - 0xC5E0, 0x0001
   * - ``DIR2_0``, ``DIR2_1`` (0x38, 0x39)
     - 0x0000, 0x0000
     - 0x5E00, 0x001C (0, 0, -2, 5, -4, 1)
   * - ``STEP`` (0x07)
     - 0x0008
     - 0x0004
   * - ``DWELL`` (0x06)
     - 0x0040
     - 0x0080
   * - ``MU`` (0x08)
     - 0x0001
     - 0x0001
   * - ``WEIGHT1`` (0x11)
     - 0x1100
     - 0x1310
   * - other ``WEIGHT`` registers
     - 0x0000
     - 0x0000

The rounded loop-delay direction would be 0x86E0 at 0x38 and 0x00F5 at 0x39.
The model takes ``NDIR`` 3 as it stands (pair ``i`` of round ``r`` takes
direction ``(4r + i) mod 3``), and no model change was needed for it.

Not covered
-----------

The target was missed, as listed in tables 5 to 7. The choice rests on three
seeds and on the loop delay alone. Tables 1 and 2 are analyses of ``E`` on
32,768 words a seed with the floating-point filter bank. Only the band
weightings and directions of tables 1 and 2 were analysed, and only those of
tables 3 and 4 were run in full searches. Four directions, other tap counts than 8, streams longer than 215 us, a change
of ``STEP``, ``DWELL`` or ``MU`` by software during the search, loop delays
other than 0.10, negative errors of the first integrator, zero mismatch,
large inputs, no input, ``rx_en`` gaps, abandoned rounds and register writes
during the search were not run. No RTL was changed or simulated for this
study.
