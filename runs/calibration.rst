Calibration along mismatch directions on the model
===================================================

The search as built halves the weighted out-of-band energy, but the in-band
leakage wanders between about -10 and +9 dB against the nominal taps (run
record *Search timing and reset settings on the model*). This study finds the
cause on the reference model and a fix that keeps the method: a fixed-step
perturbation of the taps, the weighted out-of-band energy ``E`` compared
between the two states of a pair, and a move by the sign of the difference.
No RTL was changed. The change that the RTL and the specification would need
is described in *Calibration change: search along mismatch directions*.

Every table comes from::

   python3 model/calibration_study.py

which ran twice with two worker processes and the exact filter-bank model,
taking 330 s and 272 s, and gave the same output both times. Its parts also
run alone: ``diagnose`` (30 s) gives tables 1 to 5, ``candidates`` table 6,
and ``compare`` tables 7 and 8 and the leakage at the nominal taps. The search along tap directions is ``basis.run`` in the model,
and the modulator with a gain error is ``loop_error.modulate``.

Setup
-----

The runs use 8 taps, as the RTL is built, and the stimulus of the earlier
record (noise of 1.5 LSB RMS in bands 0 to 2). Each stream is 129,116 words
(108 us at 1.2 GHz), which holds 142 rounds at ``DWELL`` 8. Two kinds of
mismatch between the stage-1 loop filter and its digital replica are run, each
at two sizes:

* a pole error ``p``, the model's existing mismatch (integrator leakage), with
  noise transfer function ``A = (1 - (1 - p) z^-1)^2``.
* a gain error ``g`` of the whole loop filter, as from an RC time constant,
  with noise transfer function ``A / (1 + g (1 - A))``. It keeps both zeros at
  DC, so its in-band leakage at the nominal taps is small.

.. list-table:: In-band leakage at the nominal taps against the signal in bands 0 to 2, seeds 11 to 16
   :header-rows: 1

   * - Mismatch
     - Leakage
   * - pole error 0.05
     - -62.4 to -62.1 dB
   * - pole error 0.10
     - -56.0 to -55.8 dB
   * - gain error 0.10
     - -76.2 to -76.0 dB
   * - gain error 0.20
     - -71.0 to -70.7 dB

The in-band leakage of a tap set is the leaked stage-1 noise in bands 0 to 2
over the first 32,768 words, against that of the nominal taps. It equals the
model's own measure of the earlier record to within 1e-9 dB, checked on two
tap sets of a pole error. The new search code, run along unit directions,
committed the same 163 of 163 tap sets and reached the same base taps as the
model's search over 20 rounds. The study stops if that comparison fails, and
it was seen to fail when every move was made one LSB too large.

Cause
-----

``E`` is a quadratic form in the taps. Table 1 gives its eigen-directions at
the reset weights (bands 6 to 9, seed 3), with the change of ``E`` for a move
of 32 LSB (vector length) along each and the in-band leakage after the move
(the larger of a move either way). The gain-error column uses the directions
of its own ``E``, which agree with those of the pole error to two decimals.

.. list-table:: Table 1. Directions of ``E`` at the reset weights
   :header-rows: 1

   * - Direction
     - Tap sum of the unit vector
     - ``E`` change, pole error 0.10
     - In-band, pole error 0.10
     - In-band, gain error 0.10
   * - 0
     - 0.00
     - 9.1e-7 %
     - +0.0 dB
     - +0.1 dB
   * - 1
     - 0.03
     - 1.8e-5 %
     - +0.1 dB
     - +2.9 dB
   * - 2
     - 0.00
     - 0.0027 %
     - +0.5 dB
     - +3.2 dB
   * - 3
     - 0.79
     - 0.051 %
     - +5.8 dB
     - +24.4 dB
   * - 4
     - 0.00
     - 2.5 %
     - +5.4 dB
     - +19.6 dB
   * - 5
     - 2.70
     - 3.0 %
     - +15.2 dB
     - +35.1 dB
   * - 6
     - 0.30
     - 36 %
     - +2.6 dB
     - +19.7 dB
   * - 7
     - 0.00
     - 41 %
     - +8.2 dB
     - +24.5 dB

Directions 3 and 5 carry the tap sum, the DC gain of the cancelling filter. A
move along them changes ``E`` by 0.05% and 3%, far below the scatter of ``E``
between states (24.5% at ``DWELL`` 8, table 4), yet raises the in-band
leakage by 6 to 35 dB. The sign decisions along such directions are coin
tosses, so the taps random-walk in them. The weighted energy constrains the
filter's response in bands 6 to 9, and eight taps leave its response near DC
free.

The runs of the search as built show the walk. Table 2 sets only the tap sum
and the first moment of the run's taps to those of the whole cancelling filter
and measures again.

.. list-table:: Table 2. Search as built, seed 11, tap sum and first moment against the nominal taps
   :header-rows: 1

   * - Round
     - Pole 0.10: sum, moment
     - In-band
     - In-band with both repaired
     - Gain 0.10: sum, moment
     - In-band
     - In-band with both repaired
   * - 20
     - -8, -96
     - -1.2 dB
     - -22.3 dB
     - +4, -76
     - +18.0 dB
     - +4.8 dB
   * - 60
     - +12, -76
     - -7.4 dB
     - -27.2 dB
     - +28, 0
     - +25.9 dB
     - +5.8 dB
   * - 100
     - +40, +48
     - +6.7 dB
     - -17.0 dB
     - +74, +230
     - +33.7 dB
     - +6.1 dB
   * - 120
     - +44, +92
     - +7.7 dB
     - -15.6 dB
     - +58, +206
     - +31.6 dB
     - +5.1 dB

The cancelling filter has a sum of +5.1 and a first moment of -92.2 for the
pole error, and 0 and 0 for the gain error. Two numbers account for the
wander of a pole error. For a gain error they account for 13 to 28 dB of it,
and the rest lies in higher moments that ``E`` misses as well.

Candidates and the reasons for the fix
--------------------------------------

Table 3 finds the tap set of least ``E`` within the directions that each
candidate searches, over three seeds, and how well ``E`` holds it
(smallest over largest eigenvalue of ``E`` in those directions).

.. list-table:: Table 3. Least ``E`` within each candidate's directions, seeds 3 to 5
   :header-rows: 1

   * - Candidate
     - Conditioning
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain 0.20
   * - as built (every tap)
     - 2.3e-8
     - -9.3 to +1.6 dB
     - -12.6 to -3.5 dB
     - +1.7 to +13.3 dB
     - +4.5 to +10.5 dB
   * - as built, weight on bands 6 and 7
     - 1.3e-8
     - -0.2 to +7.0 dB
     - -15.2 to +3.0 dB
     - +15.3 to +20.2 dB
     - +9.9 to +14.3 dB
   * - sum-preserving pairs
     - 1.7e-7
     - -12.9 to -10.2 dB
     - -10.6 to -10.0 dB
     - -13.0 to -4.4 dB
     - -17.6 to -8.6 dB
   * - pole and gain directions
     - 5.7e-2
     - -16.2 to -16.0 dB
     - -9.8 to -9.7 dB
     - -3.8 to -3.4 dB
     - -5.2 to -4.7 dB
   * - pole and gain, bands 6 and 7
     - 3.4e-2
     - -16.5 to -16.3 dB
     - -9.8 dB
     - -11.8 to -9.6 dB
     - -11.5 to -9.9 dB

*Band weighting alone.* Any weighting that keeps clear of the signal's bands
leaves the eight taps free near DC (conditioning near 1e-8), so the in-band
leakage of the least-E set moves by 6 to 18 dB from seed to seed. Bands 6
and 7 alone do worse than the reset weights.

*Perturbation that preserves the tap sum.* State ``2i`` adds ``+STEP`` to tap
``k`` and ``-STEP`` to tap ``k + 1``, and the move is the same pair. The DC
gain never changes, but the first moment is still free (conditioning 1.7e-7),
and the runs still drift (table 6).

*Directions of the mismatch.* The pole direction ``z^-1 (1 - z^-1)``, taps
(0, 1, -1), and the gain direction ``-z^-1 (1 - z^-1)^2 (2 - z^-1)``, taps
(0, -2, 5, -4, 1), are the derivatives of the cancelling taps at zero error,
in small integers. Both sum to zero, so no perturbation or move changes the
DC gain, and the gain direction also has no first moment. ``E`` holds the two
coefficients well (5.7e-2). A pole error of 0.10 needs a pole coefficient of
+102 and reaches -9.8 dB. That is about the floor left by the ``p^2`` term
of tap 2, which no zero-sum direction can supply.

For a gain error the pole coefficient of least ``E`` is +6.3 to +6.6 LSB where
0 cancels. Table 5 shows that this costs a gain error of 0.10 some 15 dB,
and a pole error at most 2.7 dB. The offset comes from the stage-2 noise,
whose shaping rises across bands 6 to 9 and pulls the taps low there (table
4). Weighting only bands 6 and 7 brings the offset to +2.1 to +3.0 and the
least-E leakage to about -10 dB. In the earlier record the leaked stage-1
noise in these two bands is at or above the signal's window leakage and the
stage-2 noise together (ratios 0.99 and 1.38).

.. list-table:: Table 4. Pole coefficient of least ``E``, gain error 0.10, seed 3, and scatter of ``E``
   :header-rows: 1

   * - Weights
     - With stage-2 noise
     - Without stage-2 noise
     - Scatter of ``E``, ``DWELL`` 8
     - Scatter of ``E``, ``DWELL`` 16
   * - bands 6 to 9
     - +6.6 (-3.4 dB)
     - +1.9 (-14.6 dB)
     - 24.5 %
     - 17.3 %
   * - bands 6 and 7
     - +2.8 (-9.6 dB)
     - +1.3 (-18.4 dB)
     - 29.7 %
     - 20.2 %

.. list-table:: Table 5. In-band leakage against the pole coefficient, offset from its cancelling value, seed 3
   :header-rows: 1

   * - Mismatch
     - -8
     - -4
     - -2
     - 0
     - +2
     - +4
     - +8
     - Tap 0 one LSB up, at the nominal taps
   * - pole error 0.05
     - -12.8
     - -14.4
     - -14.9
     - -15.0
     - -14.7
     - -14.1
     - -12.3
     - -0.4
   * - pole error 0.10
     - -9.1
     - -9.2
     - -9.2
     - -9.2
     - -9.2
     - -9.1
     - -8.9
     - -0.3
   * - gain error 0.10
     - -2.3
     - -8.2
     - -13.5
     - -19.8
     - -13.0
     - -7.8
     - -2.1
     - -2.2
   * - gain error 0.20
     - -6.8
     - -10.9
     - -12.9
     - -13.5
     - -12.3
     - -10.2
     - -6.3
     - -1.8

A gain error of 0.10 leaks so little in-band that one LSB of one tap moves its
leakage by 2 dB, and a pole coefficient 8 LSB off its value brings the
leakage back near that of the nominal taps. The sign search leaves the pole
coefficient wandering by a few moves around its value, so the fix also halves
the move (``MU`` 1) and doubles the frames per state (``DWELL`` 16), which
lowers the scatter of ``E`` from 29.7% to 20.2% at bands 6 and 7.

The fix is therefore: pairs alternate between the pole and the gain
direction (pair ``i`` of round ``r`` takes direction ``(4r + i) mod 2``), with
weight 1 on bands 6 and 7 (``WEIGHT1`` 0x1100, the others 0), ``DWELL`` 16,
``STEP`` 16 and ``MU`` 1.

.. list-table:: Table 6. Worst in-band leakage after 25% of the run, and mean at its end, seeds 11 to 13
   :header-rows: 1

   * - Search
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain 0.20
   * - as built
     - +17.9 (+4.3)
     - +13.2 (+6.5)
     - +34.2 (+27.0)
     - +33.4 (+29.3)
   * - as built, bands 6 and 7
     - +19.3 (+15.6)
     - +15.5 (+11.4)
     - +32.3 (+25.4)
     - +27.9 (+22.6)
   * - sum-preserving pairs
     - +1.5 (-1.1)
     - +0.8 (-4.0)
     - +16.3 (+10.0)
     - +10.5 (+2.9)
   * - pole and gain
     - -7.0 (-13.1)
     - -8.3 (-9.9)
     - +6.8 (+2.5)
     - +5.6 (-4.5)
   * - pole and gain, bands 6 and 7
     - -6.9 (-12.7)
     - -7.8 (-9.3)
     - +6.7 (-4.6)
     - +2.1 (-5.8)
   * - fix (also ``DWELL`` 16, ``MU`` 1)
     - -6.7 (-16.4)
     - -3.5 (-9.8)
     - +2.0 (-6.2)
     - -0.5 (-6.9)

Before and after
----------------

Table 7 gives, for each mismatch, the worst over six seeds (11 to 16) of the
in-band leakage of the base taps at points of the run, the worst after 25%
and after 50% of it, the mean in-band leakage of the perturbed states over
the second half (what the decimator receives during the search), and the
leakage in bands 6 to 9 at the end. The search as built runs 142 rounds in
the stream, the fix 90.

.. list-table:: Table 7. Search as built against the fix, worst over seeds 11 to 16, dB against the nominal taps
   :header-rows: 1

   * - Mismatch
     - Search
     - 10%
     - 25%
     - 50%
     - 75%
     - End
     - After 25%
     - After 50%
     - States
     - Bands 6 to 9
   * - pole 0.05
     - as built
     - +6.5
     - +11.0
     - +11.5
     - +13.6
     - +8.3
     - +17.9
     - +17.9
     - +13.7
     - -5.5
   * - pole 0.05
     - fix
     - -1.4
     - -4.3
     - -10.7
     - -11.9
     - -14.8
     - -4.3
     - -9.6
     - -9.8
     - -7.5
   * - pole 0.10
     - as built
     - +3.1
     - +3.0
     - +9.6
     - +12.2
     - +9.3
     - +13.2
     - +13.2
     - +11.3
     - -12.4
   * - pole 0.10
     - fix
     - -0.8
     - -2.7
     - -5.6
     - -8.5
     - -9.5
     - -2.8
     - -5.9
     - -7.7
     - -12.9
   * - gain 0.10
     - as built
     - +19.2
     - +31.3
     - +32.4
     - +32.8
     - +30.0
     - +34.8
     - +34.2
     - +32.6
     - -7.0
   * - gain 0.10
     - fix
     - +1.1
     - -1.0
     - -0.9
     - -2.2
     - -4.6
     - +2.0
     - +2.0
     - +2.6
     - -11.8
   * - gain 0.20
     - as built
     - +18.3
     - +25.2
     - +28.0
     - +33.2
     - +33.2
     - +33.4
     - +33.4
     - +32.3
     - -8.6
   * - gain 0.20
     - fix
     - -0.4
     - -1.0
     - -2.3
     - -4.0
     - -5.6
     - -0.5
     - -0.5
     - -1.0
     - -19.1

.. list-table:: Table 8. Worst in-band leakage after 25% of the run, by seed, as built and with the fix
   :header-rows: 1

   * - Seed
     - Pole 0.05
     - Pole 0.10
     - Gain 0.10
     - Gain 0.20
   * - 11
     - +16.2, -7.9
     - +9.4, -3.7
     - +34.2, +2.0
     - +27.5, -0.6
   * - 12
     - +12.5, -8.1
     - +7.8, -3.5
     - +28.3, -1.2
     - +33.4, -1.1
   * - 13
     - +17.9, -6.7
     - +13.2, -3.6
     - +25.7, -0.0
     - +28.3, -0.5
   * - 14
     - +11.6, -6.6
     - +10.1, -2.8
     - +29.2, -1.3
     - +27.3, -2.7
   * - 15
     - +15.4, -4.3
     - +6.9, -2.9
     - +34.8, -1.3
     - +30.9, -1.0
   * - 16
     - +14.2, -9.0
     - +9.3, -3.3
     - +30.1, -0.3
     - +26.8, -4.2

Some lines of the output::

   search along unit directions against the model as built, 20 rounds: 163 of 163 commits equal, base taps equal
   pole error 0.10, 129116 words a run (108 us of stream at 1.2 GHz), nominal taps leak -56.0 to -55.8 dB against the signal in bands 0 to 2
     as built  all            +3.1    +3.0    +9.6   +12.2    +9.3      +13.2     +13.2   +11.3   -12.4
     fix       all            -0.8    -2.7    -5.6    -8.5    -9.5       -2.8      -5.9    -7.7   -12.9
   worst point of the fix after 25% of the run: gain error 0.10, seed 11, at 55% of the run, pole coefficient +13, gain coefficient +34
   worst in-band leakage with the fix after 25% of the run: +2.0 dB, NOT below the nominal taps

With pole errors, the fix holds the in-band leakage below that of the nominal
taps at each point of table 7 and at every round after 25% of the run, in all
six seeds, and ends 9.5 to 17.0 dB below it. The search as built ends up to
9.3 dB above and peaks at +17.9 dB. With a gain error of 0.20 the fix is
likewise below the nominal taps in all six seeds (worst -0.4 dB at 10% of the
run, -0.5 dB after 25%), and ends 5.6 to 19.1 dB below. The worst leakage in
bands 6 to 9 at the end is lower with the fix than with the search as built
for every mismatch.

With a gain error of 0.10 the fix does not stay below the nominal taps in
one of six seeds. Seed 11 rises to +2.0 dB at 55% of the run, where the pole coefficient had
wandered to +13 while the gain coefficient was at +34 of its cancelling +51,
and seed 13 touches 0.0 dB. Every run ends 4.6 to 12.2 dB below the nominal
taps. In absolute terms the worst point is 74 dB below the signal in bands 0
to 2, where the search as built reaches 41 dB below it. During the search the
perturbed states of a gain error of 0.10 leak 1.4 to 2.6 dB more than the
nominal taps, where the search as built leaks 23.6 to 32.6 dB more. Table 5
points to the pole perturbation of 16 LSB as the cause, since an offset of 8
already brings that gain error near the nominal taps.

Not covered
-----------

No RTL was changed or simulated, and the fix exists in the model only. With
a gain error of 0.10 the fix rose above the nominal taps in one seed of six,
as above. Only the band-limited noise stimulus was run, and tones, the mixed
workload, large inputs and no input were not. Pole and gain errors were run
alone and at positive sizes only, without negative gain errors, combined
errors, excess loop delay, an error of one integrator alone or zero mismatch.
Only 8 taps were run. Each stream lasts 108 us, and longer runs, ``rx_en``
gaps, abandoned rounds, register writes during the search and the slip chosen
by each run's alignment trial were not checked. Every in-band figure is
measured with a floating-point filter bank on the first 32,768 words of its
stream. The searches of tables 2 and 6 to 8 run on the exact filter-bank
model, while tables 1 and 3 to 5 are analyses of ``E`` with the
floating-point filter bank on seeds 3 to 5.
