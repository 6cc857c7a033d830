Search and alignment trial on the model
=======================================

The reference model was run from an uncalibrated start to see whether the
search lowers the weighted out-of-band energy at the reset settings, and
whether the alignment trial finds the slip. The stimulus is the model's
two-stage modulator with a stage-1 pole error of 0.1 (NTF zeros at 0.9
instead of 1), first-order shaping in stage 2, a tone of 4 LSB in band 2.3,
and the nominal taps 512, -1024, 512 at the start. The taps that cancel this
modulator are 512, -922, 415. The filter bank is the bit-exact model, with
the latencies assumed in ``model/ncal_model/latency.py``.

The run was made with::

   cd model && python3 -m ncal_model.calibration --rounds 400

It took 140 s.

Search
------

OOB is the weighted energy per frame, averaged over a round's eight states and
over blocks of 20 rounds, relative to the first block. The in-band leakage is
the stage-1 noise left in bands 1 to 3 by the final taps, against that left by
the nominal taps. The ideal taps lower it by 13 dB.

.. list-table::
   :header-rows: 1

   * - Settings
     - Rounds
     - Words
     - OOB, last block
     - In-band leakage
   * - reset values (``DWELL`` 4, ``STEP`` 8, ``MU`` 2, weight 1 on bands 4 to 31)
     - 400
     - 256,280
     - 0.953
     - +12.6 dB
   * - ``DWELL`` 64, ``STEP`` 32
     - 200
     - 897,720
     - 0.803
     - +14.5 dB
   * - ``DWELL`` 64, ``STEP`` 32, weight 1 on bands 4 to 7 only
     - 200
     - 897,720
     - 0.998
     - +0.1 dB

At the reset values the search does lower the weighted energy, but by only
5% in 400 rounds, and the taps walk at random. E scatters by 12% (standard
deviation) from one state to the next at ``DWELL`` 4, while a step of 8 is
estimated from the noise levels to change E by about 1%, so most comparisons
are decided by the scatter.
No number of rounds for convergence can be given at these settings. The
``calibrate``, ``dwell1`` and ``workload`` cases therefore check the search's
mechanics against the model within a tolerance, and not a fall in energy.

With ``DWELL`` 64 and ``STEP`` 32 the decisions become reliable and the energy
falls steadily, by 20% in 200 rounds and still falling. The taps do not move
towards cancellation, though. They shrink (426, -902, 398 after 200 rounds),
because most of the weighted energy is stage-2 noise shaped by
``(1 - z^-1)^3 / 4``, which is strongest in the upper bands, and smaller taps
pass less of it. The minimum of the weighted energy is then not the
cancelling tap set, and the in-band leakage rises. Weighting only the bands
just above the signal band avoids the stage-2 noise, but there the tone's
window leakage dominates, and the search sees no gradient at all.

Alignment trial
---------------

The trial was run with stage 2 shifted by one word each way. It picked the
right slip in all three cases.

.. list-table::
   :header-rows: 1

   * - Stage 2
     - E at slip 0
     - E at slip 1
     - E at slip 2
     - Slip kept
   * - one word early
     - 4.43e6
     - 2.93e6
     - 4.08e5
     - 2
   * - aligned
     - 3.74e6
     - 4.50e5
     - 3.40e6
     - 1
   * - one word late
     - 3.70e5
     - 3.42e6
     - 3.14e6
     - 0

Not covered
-----------

Only one mismatch kind (pole error) and one seed were run for each setting.
The search timing rests on assumed latencies, which shift which frames a state
measures but not the statistics above. Rounds abandoned on ``rx_en``, restarts
and register writes during a round are not modelled.
