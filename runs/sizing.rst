Word-length sizing of the filter bank
=====================================

The words of the filter bank and the energy memories were sized by
simulation, in the manner of the fixed-point sizing of *FPGA implementation of
robot models*, chapter 4. Random stimuli are run through a fixed-point model
of the filter bank and through a floating-point reference, one word is swept
while the others stay at the specification's widths, and the worst error over
all seeds is recorded for each width. A word has settled at the narrowest
width whose error is within 10% of the error at the widest width tried.

The run was made with::

   cd model && python3 -m ncal_model.sizing --seeds 400 --frames 16

It took 52 s for 400 seeds of 16 frames each.

Stimulus and error measure
--------------------------

Three seeds in four run the modulator of the model at a random stage-1
mismatch (0 to 0.2), a random input level (0 to 6 LSB) and a random input
(tone, noise in bands 0 to 3, or none), through nominal taps (the smallest
output) or zero taps (the largest). Every fourth seed is a full-scale tone
(±16383) at a random frequency, which sets the range of every word.

The band error is the RMS difference of bands 4 to 31 from the reference,
and the E error that of the weighted energy with weight 1 on bands 4 to 31.
Both are divided by the frame's mean band power over all 32 bands, or by the
noise floor of a calibrated modulator with no input (2.93e5 in units of
``(xw / 32)^2``) where the frame lies below it. Without the floor, frames of an
idle quantizer (all samples 0) gave relative errors of 25% at every width.

The sweep model is a radix-2 decimation-in-frequency FFT with the same
halving per stage as the RTL and a twiddle of ``T`` bits with ``T - 2``
fraction bits. It rounds after every butterfly and every nontrivial twiddle,
which is at least as often as the radix-2^2 pipeline does. At the starting
widths its band powers agree with the bit-exact filter-bank model to 0.16% of
the frame's total power on the smallest stimuli, and to better than 1e-5 on
full-scale tones.

Results
-------

Worst error over 400 seeds, with the other words at their starting widths.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Band error
     - E error
   * - window coefficient
     - 10 / 11 / **12** / 13
     - 8.2e-3 / 2.7e-3 / 2.1e-3 / 2.0e-3
     - 1.9e-3 / 6.6e-4 / 3.6e-4 / 3.6e-4
   * - FFT data
     - 18 / 19 / **20** / 21 / 23 / 28
     - 8.5e-3 / 4.0e-3 / 2.1e-3 / 1.0e-3 / 3.3e-4 / 3.3e-4
     - 1.5e-3 / 6.8e-4 / 3.6e-4 / 2.1e-4 / 1.1e-4 / 1.0e-4
   * - twiddle
     - 10 / 11 / 13 / **16**
     - 1.4e-2 / 3.3e-3 / 2.0e-3 / 2.1e-3
     - 3.0e-3 / 5.2e-4 / 3.5e-4 / 3.6e-4
   * - band power
     - 28 / 30 / 31 / **32** / 40
     - 2.9e-3 / 2.1e-3 / 2.1e-3 / 2.1e-3 / 2.1e-3
     - 1.7e-3 / 5.3e-4 / 4.0e-4 / 3.6e-4 / 3.4e-4

The energy sum and count carry no rounding. At ``DWELL`` 255, the register's
limit, a state accumulates at most 255 frames of ``2^32 - 1``, which needs
40 bits of sum, and its count needs 8 bits.

.. list-table::
   :header-rows: 1

   * - Word
     - Start
     - Settles at
     - Chosen
   * - window coefficient
     - 12
     - 12
     - 12
   * - FFT data
     - 20
     - 23
     - 20
   * - twiddle
     - 16
     - 13
     - 16
   * - band power
     - 32
     - 32
     - 32
   * - energy sum
     - 48
     - 40
     - 48
   * - frame count
     - 16
     - 8
     - 16

The FFT data word is the only one whose error keeps falling past the
starting width. At 20 bits it adds 3.6e-4 of the frame energy to E, against
1.1e-4 at 23 bits. Both are far below the scatter of E from one state to the
next, whose standard deviation the model puts at 12% of E for ``DWELL`` 4 and
3% for ``DWELL`` 64 (modulator mismatch 0.1, tone input, nominal taps), so the three bits (about 120 registers and wider adders and
multipliers in four lanes) would not change a single comparison. The width
stays at 20 until the specification decides otherwise. The twiddle could drop
to 13 bits, but the constants cost little and 16 bits keep ``+1`` exact. The
sum and count stay at 48 and 16 bits because they fill the 64-bit memory word
at no cost.

Not covered
-----------

The sweep varies one word at a time, so interactions between two narrow words
were not searched. The error of the real split's own rounding is included but
was not swept separately. The seeds are random, so a rare worst case outside
the four stimulus kinds can exceed the figures above.
