ncal specification
==================

``ncal`` cancels first-stage quantization-noise leakage in a continuous-time
MASH ADC. It receives the stage-1 and stage-2 sample buses, subtracts an
adaptive FIR of the stage-2 stream from the delay-matched stage-1 stream and
sends the result to the decimator. A filter bank measures the band powers of
the result, and a search controller adjusts the FIR taps so that the weighted
out-of-band energy falls. The chip places eight copies, one beside each
modulator. The block is one flat level on ASAP7, timed at SS 0.63 V 100 C and
FF, with the SRAM macros at their typical view.

Ports and registers are specified in the interface manual.
This manual covers function, clocking, sizes and margins, floorplan and test.

Data flow
---------

The stream runs at one bus word (four samples) per clock in every domain and
never stalls.

.. code-block:: text

   stg1_data -> rx_capture -> rx_fifo --+                      +-> dec_data
                                        +-> combiner ----------+
   stg2_data -> rx_capture -> rx_fifo --+   (align starts        +-> filter_bank -> energy <-> 8 SRAMs
                                             both read sides)                         ^
                                                              search ------taps-------+
   reg_* <-> regbank (toggle handshake to core_clk)

Sample order
~~~~~~~~~~~~

A bus word holds four 4-bit two's-complement samples, sample ``i`` in bits
``[4i+3:4i]``, sample 0 the earliest. ``dec_data`` holds four 15-bit samples in
the same order. Sample index ``n = 4m + i`` refers to sample ``i`` of word ``m``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``stg1_fclk``, ``stg2_fclk``
     - 833.333 ps
     - capture register and FIFO write side of their stage
   * - ``core_clk``
     - 833.333 ps
     - always-on branch: FIFO read sides, ``align``, ``regbank``, ``rx_en``
       register, drain counter. Gated branch (``dp_clk``): combiner, filter
       bank, energy unit, search controller and the SRAM clock gates
   * - ``reg_clk``
     - 4.000 ns
     - register port half of the handshake

The four clocks are asynchronous to one another. The forwarded clocks and
``core_clk`` have the same frequency, so FIFO levels are constant apart from
synchroniser jitter, but their phases are unknown at every power-up.

Reset structure
~~~~~~~~~~~~~~~

Each reset port is active low, asserted asynchronously and released through a
``reset_sync`` of its own domain: two ``DFFASRHQNx1`` stages, followed by two
ordinary registers of the same clock. Every other register resets
synchronously from the last of these. The two ordinary stages make assertion
as well as release synchronous for the logic that uses the reset, so that
registers cleared on the same edge cannot see one another half-reset.

The register handshake is reset from both sides. Each half uses the OR of its
own domain's reset and the other domain's reset brought in through a further
``reset_sync`` clocked by its own clock.

Reset table
~~~~~~~~~~~

Lengths count cycles of a running clock while the reset port is low. A reset
shorter than its minimum may leave a half-cleared state.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it clears
     - Effect on the rest
     - Minimum length
   * - ``stg1_rst_n``
     - stage-1 capture and FIFO write side
     - read sides restart on the stage reset (seen in ``core_clk`` through a
       ``reset_sync``), the round in progress is abandoned, ``ERRORS.STG1_RESET``
       is set, the stream restarts and an alignment trial follows
     - 4 ``stg1_fclk`` and 6 ``core_clk`` cycles
   * - ``stg2_rst_n``
     - as stage 1, for stage 2
     - as stage 1, with ``ERRORS.STG2_RESET``
     - 4 ``stg2_fclk`` and 6 ``core_clk`` cycles
   * - ``core_rst_n``
     - every ``core_clk`` register: read sides, align, regbank and all
       configuration, taps, search, energy control, core half of the
       handshake. The reg half is reset through its synchroniser
     - write sides keep running. A register access in flight is dropped
       without ``reg_ack``. ``reg_req`` still high when both halves are out
       of reset starts a new access
     - 6 ``core_clk`` and 6 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - reg half of the handshake, and the core half through its
       synchroniser
     - configuration and the stream are unaffected. An access in flight is
       dropped without ``reg_ack``
     - 6 ``reg_clk`` and 6 ``core_clk`` cycles

The two stages are built alike. With equal forwarded-clock phases, a reset of
either stage alone, released at the same point of the clocks, restarts the
stream on the same ``core_clk`` edge.

The minimum of 6 cycles covers the four reset stages of the destination
domain plus one cycle for the asynchronous assertion and one of margin. While
either half of the handshake is in reset, ``reg_ack`` is low and no access
starts. While a stage is in reset its FIFO has no running writer, so the read
sides do not start.

Clock trees
~~~~~~~~~~~

Every port except the clocks has a ``BUFx2`` buffer beside its pin. The sixteen
memory clock gates are taken off ``dp_clk`` while the register trees are built
with a skew bound of 40 ps. Each gate is then hung on the branch net at which
the arrival at its macro comes nearest the mean arrival at the gated
registers. Trunk nets route on M5 to M7 at twice the minimum spacing and
minimum width, because ASAP7 allows no width between one and five tracks on
these layers. Each forwarded-clock tree lies inside its receiver fence. Each
data lane has two ``BUFx2`` delay cells inside the fence in front of its
capture register, which bring its pin-to-capture delay within 11 ps of its
clock's insertion.

Receivers and FIFOs
-------------------

``rx_capture`` is one register per data lane, clocked by the forwarded clock,
without reset. The lanes are delay-matched to the clock's insertion in the
layout, not in the RTL.

``rx_fifo`` holds 8 words of 16 bits in registers written by the forwarded
clock. The write pointer is a 4-bit binary count with a Gray copy. It
increments every cycle from the release of the stage reset and never checks
for full, because the source cannot stall. The Gray pointer crosses to
``core_clk`` through a two-stage synchroniser and is converted back to binary
(``wsync``).

The read side is on the always-on branch and has two states.

``idle``
   The read address follows ``wsync - 2`` in the same cycle, so the read on
   the edge that enters ``run`` takes word ``wsync - 2`` and judges ``L = 2``.
   The side is
   *ready* once ``wsync`` has changed in two cycles since it entered ``idle``
   and its stage is out of reset.

``run``
   Entered on ``start`` from ``align``. The read register ``rd_q`` takes
   ``mem[rptr]`` and the pointer increments every cycle, whatever ``rx_en``
   is. The side leaves ``run`` on ``restart`` from ``align``.

``align`` asserts ``start`` to both read sides in the same cycle when both are
ready, and asserts ``restart`` to both when either side reports an error or
either stage reset is seen. It pulses ``stream_start`` on every start.

Depth budget
~~~~~~~~~~~~

The read side judges the level ``L = wsync - rptr`` (mod 16) before each read.

.. list-table::
   :header-rows: 1

   * - Term
     - Words
   * - level loaded at start
     - 2
   * - synchroniser jitter, since clocks are of equal frequency but unknown phase
     - ±1
   * - seen level in steady state
     - 1 to 3
   * - words written but not yet seen: two synchroniser stages and up to one
       cycle of phase
     - up to 3
   * - true level in steady state
     - at most 6 of 8

An underflow is flagged when ``L = 0`` or ``L >= 12`` (a negative level), and
an overflow when ``5 <= L <= 11``. At ``L = 4`` the true level is at most 7, so
the word under the read pointer is never being overwritten. At ``L >= 1`` the
word at the read pointer was written at least two ``core_clk`` cycles earlier.
Each error sets its ``ERRORS`` bit and restarts both read sides.

Because each read pointer is loaded from its own synchronised write pointer
minus two, in the same cycle, the streams leave the FIFOs aligned whatever
order the stage resets were released in, up to one word of phase uncertainty
that the alignment trial removes. A stage reset alone, or a core reset alone,
leads to the same start sequence.

Combiner
--------

Each output sample is

.. math::

   y[n] = \mathrm{sat}_{15}\Big(\big\lfloor \tfrac{2^{11}\, s_1[n-D] - \sum_{k=0}^{N-1} h_k\, s_2[n-4S-k] + 4}{8} \big\rfloor\Big)

with ``D`` the stage-1 delay match (``DELAY``, 0 to 7 samples), ``S`` the slip
(``SLIP``, 0 to 2 words, nominal 1), ``N = NTAPS`` and ``h_k`` the active
12-bit taps (two's complement, 11 fraction bits, so a tap lies in [-1, 1)).
The output has 8 fraction bits: one stage-1 sample step is 256 LSB.
Saturation clamps to [-16384, 16383]. Products are 16 bits and the tap sum is
20 bits, which cannot overflow for 16 taps (16 x 2048 x 8 = 2^18).

The slip acts on the stage-2 stream ahead of the FIR, so the delay of the
wanted signal through stage 1 never changes with the slip.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A word loaded into ``rd_q`` at edge ``t`` leaves on ``dec_data`` at edge
``t + 6`` (stage-1 samples at ``D = 0``, stage-2 samples at ``S = 0``). A
stage-1 delay of ``D`` samples adds ``ceil(D/4)`` words for the oldest lane,
and a slip adds ``S`` words, so the latency from the FIFO read register to
``dec_data`` is at most 6 + 2 = 8 cycles for either stream at every setting.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - ``t``
     - ``rd_q`` (FIFO read register, always-on)
   * - ``t+1``
     - stage-1 and stage-2 word history (6 stage-2 words, 3 stage-1 words),
       valid bit
   * - ``t+2``
     - products of the slipped stage-2 samples with the lane's tap copy, the
       tap-set tag, the delayed stage-1 sample
   * - ``t+3``
     - partial sums
   * - ``t+4``
     - tap sum
   * - ``t+5``
     - difference
   * - ``t+6``
     - rounded, saturated output ``dec_data``, ``dec_valid``, tag and valid to
       the filter bank

A word is valid when ``rx_en`` was high at the edge that loaded it into
``rd_q`` and both read sides are in ``run``. An invalid word leaves as
``dec_valid = 0`` with ``dec_data = 0``.

Tap copies and commit
~~~~~~~~~~~~~~~~~~~~~

``search`` holds the tap set to apply (taps, slip and a 3-bit tag) in its
commit register. A commit loads the set and pulses ``commit``. The combiner's
broadcast register loads the set when ``commit`` is high, at edge ``c + 1``.
The four lane copies are the second stage and take the broadcast register on
every edge, so all of them hold the set after edge ``c + 2``. A set committed
at edge ``c`` is used first for the word loaded into ``rd_q`` at edge
``c + 1``, in all four lanes. The active slip and tag are held once, beside the
copies, and change on the same edge. Each output word carries the tag of the
set that produced all of its samples.

Filter bank
-----------

Frames
~~~~~~

A frame is 64 consecutive output samples (16 words), and frames start every
32 samples (8 words), so each sample belongs to two frames. The frame phase
restarts at the first valid word after an invalid one, so the first frame
after a gap holds only words from after it. A frame ends at every eighth word of
the framing, valid or not, except the first after a restart, whose frame would
reach back before it. ``fb_tag`` is the tag of the frame's last word.
``fb_first`` is high 33 cycles after the frame's first word is on the
combiner's output. A frame is marked *clean* when all
16 words are valid and carry one tag, and the frame carries that tag.

Window and packing
~~~~~~~~~~~~~~~~~~

The window is 64 unsigned 12-bit coefficients
``w[n] = round(4095 sin^2(pi (n + 0.5) / 64))``. The windowed sample is
``xw[n] = round(y[n] w[n] / 2^7)`` (20 bits, round half up by adding 2^6
before the arithmetic shift). Even and odd samples form a 32-point complex
sequence ``z[m] = xw[2m] + j xw[2m+1]``. The first half of each frame is held in
an eight-word delay line, so that every frame is delivered in 8 cycles, four
complex points a cycle.

FFT
~~~

A 32-point complex FFT by decimation in frequency, four lanes wide and
feedforward, with radix 2^3 in the first three stages and radix 2^2 in the last
two, and a register after every butterfly and every twiddle multiplier. Every
one of the five butterfly stages halves its sum and difference and rounds half
up (add 1, then shift right by 1), which gives ``Z = DFT32(z)/32``. The
rotations by -j in stages 1, 2 and 4 are exact and are applied to the
difference before its stage rounds it. After stage 1 the points with
``k0 = 1`` are turned by ``W8`` where ``b2 = 1``. After stage 3 the points are
turned by ``W32^((2 b1 + b0)(k0 + 2 k1 + 4 k2))``, which is trivial in lane 0, so
three lanes multiply. A twiddle ``W = c - j s`` has 13 bits, with
``c = round(2^11 cos θ)`` and ``s = round(2^11 sin θ)``, and each product is
rounded half up by adding 2^10 before the arithmetic shift by 11. Delay
commutators of 4, 2 and 1 words stand before stages 2, 3 and 4. No part can
exceed 370,602 for any input, against the 20-bit limit of 524,287. Lanes 0 to
3 carry ``Z[r]``, ``Z[r+16]``, ``Z[r+8]`` and ``Z[r+24]``, with
``r = 0, 4, 2, 6, 1, 5, 3, 7`` over the eight cycles of a frame.

Real split and band power
~~~~~~~~~~~~~~~~~~~~~~~~~

The 64-point real spectrum follows from ``Z`` by

.. math::

   X[k] = \tfrac{1}{2}\big(Z[k] + Z^*[32-k]\big) - \tfrac{j}{2} W_{64}^{k}\big(Z[k] - Z^*[32-k]\big)

with ``Z[32] = Z[0]``. The reorder holds each half of a group in a two-word
delay and one hold register, and registers the inputs of the two split units.
A unit forms ``S = Z[k] + Z*[32-k]`` and ``D = Z[k] - Z*[32-k]`` in 21 bits and
``Q = -j W64^k D`` with the twiddles above. Per part,
``U = (S 2^11 + Q + 2^11) >> 12`` and ``V = (S 2^11 - Q + 2^11) >> 12`` give
``X[k] = U`` and ``X[32-k] = V*`` in 20 bits, with ``X = DFT64(xw)/32``. For the
pair (0, 16), unit A takes ``S = (Zr[0] + Zi[0] + Zr[16], Zi[16])`` and
``D = (Zi[16], Zr[0] + Zi[0] - Zr[16])`` at ``W64^0``, which gives ``U = X[0]``
and ``V = Z[16] = X*[16]``.

The band power is ``P = (Ur^2 + Ui^2) >> 6``, bits 37 to 6 of the sum of
squares. ``|X|`` is at most 524,237 for any input, rounding errors included, so
the sum stays below 2^38 and bits 39 and 38 are always zero. The power
therefore never saturates and needs no clamp. The largest power is
4,292,870,400, for a constant full-scale negative input.

Output order and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split units take the pairs in the order below, so four band powers leave
in each of eight consecutive cycles. Band ``b`` is stored in bank ``b div 8``
at slot ``b mod 8``. The table shows that every cycle's four bands fall in
four different banks. Each pair ``(k, 32-k)`` with ``0 < k < 8`` falls in banks
0 and 3, and each with ``8 < k < 16`` in banks 1 and 2. The pair ``(0, 16)``
falls in banks 0 and 2, and ``(8, 24)`` in banks 1 and 3. Every cycle takes one
pair of each kind. Over a frame each bank receives its eight slots once.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit A pair
     - Unit B pair
     - Banks
   * - 0
     - (0, 16)
     - (8, 24)
     - 0, 2, 1, 3
   * - 1
     - (4, 28)
     - (12, 20)
     - 0, 3, 1, 2
   * - 2
     - (2, 30)
     - (10, 22)
     - 0, 3, 1, 2
   * - 3
     - (6, 26)
     - (14, 18)
     - 0, 3, 1, 2
   * - 4
     - (3, 29)
     - (11, 21)
     - 0, 3, 1, 2
   * - 5
     - (5, 27)
     - (13, 19)
     - 0, 3, 1, 2
   * - 6
     - (1, 31)
     - (9, 23)
     - 0, 3, 1, 2
   * - 7
     - (7, 25)
     - (15, 17)
     - 0, 3, 1, 2

The order within each cycle is the filter bank's to choose. An RTL assertion
checks that no bank port is accessed twice in a cycle.

Energy memories
---------------

Eight ``fakeregfile_64x64`` macros form four banks, each with copies A and B.
The address in a bank is ``{state[2:0], slot[2:0]}``. An entry holds a 48-bit
saturating sum of band powers (bits 47:0) and a 16-bit saturating count of
frames (bits 63:48). One copy of each bank is live and the other frozen.

The live copy performs one read-add-write per bank per cycle: read address at
edge ``e``, data captured at ``e + 1``, sum formed at ``e + 2``, write at
``e + 3``. An entry recurs 8 cycles later, after its write, so no bypass is
needed. The first counted frame of a state writes ``{1, P}`` without a read.

A frame is counted when it is clean, its tag equals the tag of the current
state, and a state is active. When the current state has counted ``DWELL``
frames, ``energy`` pulses ``state_done`` in the cycle after the last write of
that frame. Frames of other tags are dropped, so no latency sum has to be
right for a frame made partly with old taps to be excluded.

The frozen copy's read port is shared by ``search`` (priority) and register
reads of entries.

Search
------

A round has eight states, taken as four pairs. Pair ``i`` of a round takes
a direction ``c``, a vector of ``NTAPS`` signed coefficients. State ``2i``
applies ``sat12(base[k] + STEP c[k])`` to every tap ``k`` and state ``2i + 1``
``sat12(base[k] - STEP c[k])``, where ``sat12`` saturates to 12 bits. Every
commit increments the tag (mod 8). A state ends on ``state_done``, and the next
state is committed on the following edge.

The directions depend on ``BASIS_EN``. With it set, pair ``i`` takes
direction ``(P + i) mod NDIR`` of the direction registers. With it clear,
pair ``i`` takes the unit vector of tap ``(P + i) mod NTAPS``, which is the
search of release 1.0 commit for commit, though a commit after an abandon
can come later (see *Products and next base taps*). The round pointer ``P`` starts at 0,
advances by 4 (mod ``NDIR`` or ``NTAPS``) when a round completes, and restarts
at 0 on every accepted write of ``BASIS`` or a direction register.

After state 7 the round ends: the copies swap, and during the next round the
controller reads the frozen copy (four banks in parallel, 64 cycles) and forms
for each state

.. math::

   E(s) = \sum_{b=0}^{31} \mathrm{WEIGHT}[b] \cdot \mathrm{sum}(b, s)

For each ``i`` it compares ``E(2i)`` with ``E(2i+1)`` and takes a sign
``s_i`` of -1 if ``E(2i) > E(2i+1)``, +1 if ``E(2i) < E(2i+1)``, and 0 if they
are equal or if the frame counts of the two states differ. The net move of
tap ``k`` is ``n[k] = sum_i s_i c_i[k]``, and the new base taps
``sat12(base[k] + MU n[k])`` are applied at the start of the round after the
one in which they were computed, so every state of a round sees the same base
taps. In per-tap mode ``n[k]`` is -1, 0 or +1, as in release 1.0. ``ROUNDS``
counts completed rounds.

A round or trial in progress is abandoned when ``rx_en`` falls, a read side
restarts, ``SEARCH_EN`` is cleared or ``core_rst_n`` is asserted. A trial is in
progress until it completes, and whether an ``rx_en`` gap that ends before its
evaluation starts abandons it is free. An abandoned round or trial leaves no
moves, does not swap the copies and commits the base taps with the stored
slip, on the third edge after the edge that registers ``rx_en`` low or stores
the ``CTRL`` write, and on the second after the read sides leave run. The next
round starts at state 0 with the same ``r``, at the edges given in *Products
and next base taps*. An abandoned trial runs again from its first state, on
the third edge after the edge that loads the first valid word, and at the
earliest three edges after the base set that the abandon commits.

A round counts as complete, and swaps, once its last state ends. An
``rx_en`` gap that lasts until the next round's first commit abandons that
round, and whether a shorter gap after the last ``state_done`` does is free.
A round's evaluation runs during the next round and is lost if that round is
abandoned, whether or not the evaluation has finished. ``EVAL`` then falls on
the edge after the abandon, and a waiting ``ENTRY0`` read goes ahead.
Inside a round or trial the next state commits on the edge after
``state_done``. At a round boundary the first state of the next round commits
seven edges after the last ``state_done`` (swap, start of the evaluation,
moves applied, two cycles to prepare the set), or one or two edges later when
an ``ENTRY0`` read reaches the frozen copy as the copies swap. A round's
evaluation reads 64 entries and ends 71 cycles after it starts. A trial's
reads 24 and ends after 31 cycles. The first state of a trial commits on the
third edge after the edge that loads the first valid word. After the trial's
last ``state_done`` the copies swap two edges later and the evaluation starts
two edges after that. The trial completes 36 edges after its last
``state_done``, on the edge after its evaluation ends. ``ACTIVE`` and
``TRIAL`` fall on that edge, and ``TRIAL_PENDING`` clears and ``SLIP`` takes
the chosen slip on the next. The base set with the chosen slip commits two
edges after the trial completes, and the first state of round 0 commits 42
edges after the trial's last ``state_done``. A trial's end shifts by one or
two edges, as a round boundary does, when an ``ENTRY0`` read meets the swap.

Search along directions
~~~~~~~~~~~~~~~~~~~~~~~

Minimising ``E`` does not identify the cancelling filter when every tap is
searched on its own. The weighted energy leaves the tap sum and the first
moment of the taps nearly free, so in per-tap mode ``E`` falls while the
in-band leakage wanders by up to +34 dB against the nominal taps (run record
*Calibration along mismatch directions on the model*). Release 1.1 therefore
searches along directions that follow the loop filter's mismatch. The reset
directions are those of a stage-1 pole error, ``z^-1 (1 - z^-1)``, and of a
gain error of the loop filter, ``-z^-1 (1 - z^-1)^2 (2 - z^-1)``, scaled to
small integers:

.. list-table:: Reset directions
   :header-rows: 1

   * - Direction
     - Taps 0 to 7
     - Coefficient for an error of 0.1
   * - 0, pole
     - 0, 1, -1, 0, 0, 0, 0, 0
     - about +100
   * - 1, gain
     - 0, -2, 5, -4, 1, 0, 0, 0
     - about +51

Both sum to zero, so the DC gain of the cancelling filter moves only when a
perturbation or a move saturates a tap. The search of the requirements is
kept: a fixed step, the weighted energy compared between the two states of a
pair, and a move by the sign of the difference. Unit directions give the
per-tap search exactly, and stay selectable by clearing ``BASIS_EN``.

The reset directions correct only a mismatch that lies in their span. Taps 0,
5, 6 and 7 never move, so the FIR adapts in two degrees of freedom. An excess
loop delay or an error of one integrator alone is not corrected, and on the
model an excess loop delay of 0.1 made the in-band leakage 14 to 20 dB worse
than the nominal taps. Software can write up to four directions of its own
to match another loop filter, with coefficients of -8 to 7 that should sum to
zero.

The reset weights put weight 1 on bands 6 and 7, where leaked stage-1 noise is
at least as strong as the signal's window sidelobes and the shaped stage-2
noise. Bands 8 and 9, weighted in release 1.0, carry stage-2 noise that
offsets the pole coefficient. The reset ``STEP`` of 8 keeps the perturbed
states close to the base taps (a pole perturbation of 16 alone leaked about
+3.8 dB at a gain error of 0.1), and ``DWELL`` of 64 makes one step change
``E`` by more than its scatter between states. ``MU`` of 1 moves each
coefficient one LSB a pair. These values were chosen on the model (run record
*Calibration along mismatch directions: second study on the model*).

The calibration target is that, for every mismatch within the reset
directions, both the base taps after a quarter of a run and the mean over the
perturbed states of a round leak less in-band than the nominal taps. The
reset values meet it for pole errors and for a combined pole and gain error.
Gain errors of 0.1 and 0.2 of either sign miss it in 8 of 18 judged runs, by
up to 1.6 dB, and a gain error of 0.1 with a tone or the workload in 11 of 12,
by up to 5.5 dB. On the seeds of the third study (31 to 36) the reset values
miss in 18 of 48 runs, by up to 2.7 dB, and by up to 4.4 dB with a tone or the
workload. ``E`` couples the pole and gain coefficients, so while the
gain coefficient is short of its value the pole coefficient follows it away
from zero. This miss is open.

A third attempt on the model added the gain direction one sample later
(0, 0, -2, 5, -4, 1) as a third direction, which with the gain direction
spans the first-order change of an excess loop delay, with weights 1, 3 and 1
on bands 5 to 7, ``STEP`` 4 and ``DWELL`` 128 (run record *Calibration along
three directions: third study on the model*). It lowered the in-band leakage
of an excess loop delay of 0.1 from 16 to 21 dB to 2 to 11 dB above the
nominal taps, but missed the target in 30 of 54 judged runs, against 18 of 48
for the reset values. Three directions share the four pairs of a round, so
each coefficient moves too slowly within a run, and no direction or weighting
that the registers can hold brings the coupling between the pole and gain
coefficients near zero. The reset values are therefore kept, and the
interface manual gives the three-direction setting for a modulator whose
excess loop delay matters more than its gain error.

Products and next base taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

One 8 x 4-bit signed multiplier forms the products ``STEP c[k]`` of the pair
that commits next, one tap a cycle, into a product register for each tap. A
pass over the ``NTAPS`` taps starts when that pair changes (at the commit of
a pair's second state, and after state 7 for pair 0 of the next round), when
a write changes ``STEP``, and on every accepted write of ``BASIS`` or a
direction register. A perturbed state is committed only once a pass that
started after the last change has ended, so no set mixes two products. The
prepared set is ``sat12(base[k] +/- product[k])`` in one 13-bit adder for each
tap.

After a change to a pair of another direction (another tap in per-tap mode)
at commit edge ``C`` the products are complete for a
commit at ``C + NTAPS + 3`` (11 edges at 8 taps, 19 at 16). The next commit
comes at least 53 edges after ``C`` (a state at ``DWELL`` 1), which leaves 42
edges at 8 taps and 34 at 16, so in a running search no commit ever waits.
A round starts at state 0 once ``SEARCH_EN`` is set, ``rx_en`` is registered
high, the stream runs and no trial is due. Its first state commits four edges
after the edge that stores the ``CTRL`` write or loads the first valid word,
whichever comes last, and at the earliest four edges after the base set that
an abandon commits.

A commit waits in three cases only. A write that changes ``STEP`` at edge
``W`` moves any commit that would fall from ``W + 1`` to ``W + NTAPS + 1`` to
``W + NTAPS + 2``, and that commit uses the new ``STEP``. After an abandon the
first state of the next round commits at the earliest ``NTAPS + 1`` edges
after the base set, in place of four, when the abandoned round's next pair
has another direction (another tap in per-tap mode) than its pair 0. After ``core_rst_n`` one
pass of ``NTAPS`` cycles precedes the first perturbed commit. A write that
leaves ``STEP`` unchanged starts no pass and delays nothing.

The net moves are formed one tap a cycle once a round's evaluation ends,
over two register stages, and are complete ``NTAPS + 2`` edges later. The
pass forms ``n[k]`` from the four stored signs and the evaluated round's
directions, then ``sat12(base[k] + MU n[k])``, with ``MU`` as stored at the
start of the evaluation. ``APPLY`` loads the result into the base taps, and
``FINISH`` waits for both the evaluation and the pass. A round lasts at least
432 cycles against 71 for the evaluation, so the wait never binds. An abandon,
a trial or a tap write discards the pending taps where release 1.0 discarded
its moves.

The DC gain of the cancelling filter is the tap sum. With directions that sum
to zero, it changes only when a perturbed tap or a moved tap saturates, which
needs a base tap within ``8 STEP`` of a limit or a move ``MU n[k]`` that
crosses one. On the model no committed state of the judged runs changed the
tap sum.

Alignment trial
~~~~~~~~~~~~~~~

Every start of the read sides sets ``trial_pending`` in the always-on branch.
Before rounds resume, and if ``TRIAL_EN`` is set, the controller runs three
states with the base taps unperturbed and slips 0, 1 and 2, stored at state
addresses 0, 1 and 2. It then swaps the copies, evaluates ``E`` for the three
states and keeps the slip of least energy (on a tie, slip 1, then the lower
slip). ``trial_pending`` clears when the trial completes. Pending moves are
discarded by a trial.

The taps reset to the nominal cancellation filter of the modulator (a tap set
of ``(1 - z^-1)^2 / 4``, that is 512, -1024, 512 and zeros), so the first trial
after reset already sees cancellation differ between slips. Clearing ``TRIAL_EN``
abandons a trial. ``trial_pending`` stays set until a trial completes, and a
pending trial pre-empts a round in progress. With all taps zero the three
states measure the stage-1 stream alone, so the chosen slip follows the
scatter between frames and the output does not depend on it. Only equal
energies tie, and a tie keeps slip 1.

Idle and clock gating
---------------------

With ``rx_en`` low, ``dec_valid`` is low and ``dec_data`` is zero, and the
forwarded clocks, receivers and FIFO sides keep running so that FIFO delays
and stream alignment survive the idle period.

``dp_clk`` is ``core_clk`` through one integrated clock gate. Its enable is
the OR of the registered ``rx_en``, a nonzero drain count, an active core
reset, and a pending register access to a gated unit. ``scan_en`` drives the
gate's test enable. The drain count is loaded with ``DRAIN = 64`` while
``rx_en`` is high and counts down while it is low. 64 cycles cover the
combiner (6), the filter bank, the energy pipeline (4) and the search
controller's abandon, so the output register is cleared, read-add-writes
finish and the round is abandoned before the gate closes.

Each SRAM's read and write clocks have gates of their own, enabled only in
cycles with a read or write of that macro.

Timing of ``rx_en``
~~~~~~~~~~~~~~~~~~~

``rx_en`` is registered on ``core_clk``. When it falls before edge ``t``, the
word loaded at ``t`` is invalid, and ``dec_valid`` is low from edge ``t + 6``.
When it rises before edge ``t``, the word loaded at ``t`` is the first valid
one, and ``dec_valid`` is high from edge ``t + 6``.

The combiner's history is on the gated branch, so after a gap longer than the
drain count, or after a start of the stream, the first
``max(SLIP + ceil((NTAPS - 1)/4), ceil(DELAY/4))`` valid words still hold
samples from before it. After a stage reset is asserted, ``dec_valid`` is low
at the latest from the 16th ``core_clk`` edge until the stream restarts, and
the reset may also set that stage's FIFO error bits. A start that the stage
reset meets before it reaches ``core_clk`` may still run for a few words
before the restart.

Word lengths
------------

The widths were settled by the sizing simulation in the model
(``model/ncal_model/sizing.py``), in the manner of the fixed-point sizing of
*FPGA implementation of robot models*, chapter 4: the worst-case stimulus is
run over many random seeds, and each word is widened until the error it adds
to the band powers stops changing. The window (12 bits), twiddle (13) and band
power (32) settle so. The FFT data settles only at 23 bits, and is kept at 20
because the error that it then adds, 3.6e-4 of the frame energy, lies far
below the 3 to 22 percent scatter of ``E`` between states. The energy sum
needs 40 bits and the count 8, and they stay at 48 and 16 because together
they fill the 64-bit memory word. The run record of the sizing simulation
gives the figures.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - sample in
     - 4
   * - tap
     - 12
   * - product, tap sum
     - 16, 20
   * - output sample
     - 15
   * - window coefficient
     - 12 (unsigned)
   * - FFT data (each part)
     - 20
   * - twiddle
     - 13
   * - band power
     - 32
   * - energy sum, frame count
     - 48, 16
   * - band weight
     - 4 (unsigned)
   * - direction coefficient
     - 4
   * - perturbation ``STEP c[k]``
     - 12
   * - net move coefficient ``n[k]``, net move ``MU n[k]``
     - 7, 14

Size
----

The tap count ``NTAPS`` is 8. At the planned 12 taps the first synthesis gave
63,895 cells, and each tap costs about 1,060 cells, so no count in the accepted
range of 8 to 16 reaches the requirements' planned size of about 50,000 placed
cells. Eight taps come nearest, and the filter bank alone then takes about
39,000 cells. The releases place 63,591 (1.0 and 1.4), 65,306 (1.1 and 1.2)
and 66,804 cells (1.3), 27% to 34% above the plan, which stands as a listed
miss. The run record of the first synthesis gives the counts by unit.

Floorplan
---------

The outline was fixed at RTL freeze and the layout flow takes it from its
settings as numbers, so that no later synthesis can move it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 183.654 x 123.930 um (22,760 um2)
   * - core
     - 179.334 x 119.610 um, 2.16 um in from each die edge, 1.5:1
   * - starting utilization at freeze
     - 52.0% (8,532.6 um2 of cells, 747.5 um2 of scan growth and 1,872.6 um2
       of macros over 21,450.0 um2)
   * - signal layers
     - M1 to M7
   * - supply layers
     - M8 and M9, straps 2 um wide on a 6 um pitch per rail pair

The starting utilization counts the synthesized cells with their scan twins
and the macros against the core. The floorplan check holds it to 52% within
one point (51.0% to 53.0%), holds the die and margin to the settings, and
fails outside either. A change that needs more than 53% needs a new outline
and a new freeze.

The four banks of register files stand along the south edge in the east three
quarters of the core, flush with its east edge. Each bank is a pair: copy A
mirrored with its pins to the east, copy B as drawn with its pins to the west,
both facing a channel of up to 16.2 um between them that holds the bank's
read-add-write logic. The ADC buses enter on the west edge, stage 1 above
stage 2, each with its forwarded clock between lanes 7 and 8, and each
receiver is fenced beside its pins. ``core_clk`` enters at the centre of the
north edge with ``rx_en`` and the register port, the decimator outputs leave
on the east edge and the scan ports stand in the west quarter of the south
edge.

Power grid and drop share
-------------------------

The requirements hold the static IR drop to 3% of the supply on each rail, with
2.5 mW counted for each memory. In the chip that drop has two parts in series.
The chip's part runs from the package through its bumps and its own top metal
to the block's M9 straps, where each bump lands. The block's part runs from
those landings through M9 to M1 to its cells. The two parts add, so the 3% is
shared out between them.

.. list-table::
   :header-rows: 1

   * - Share
     - Per rail
     - At 0.70 V
   * - the block, from its M9 straps to any cell
     - 2.0%
     - 14 mV
   * - the chip, from the package to the block's M9 straps
     - 1.0%
     - 7 mV

The split follows from what each part carries and what sets its resistance.
A copy draws about 116 mA a rail on the workload at TT (81.41 mW, release 1.1
sign-off), and the chip's part carries it through each rail's bumps on the
copy: under the landing rule of the integration notes (section Landing rule)
eight points on VDD, about 14.5 mA each, and twelve on VSS. Its resistance a point is that of a
bump and a short stack of the chip's top metal, which does not depend on where
the bump lands. 1.0% then allows the chip about 0.48 ohm a point (7 mV at
14.5 mA) for that path and the current that its grid spreads between the
copies. The block's part depends on how far its worst cell lies from a landing,
since the current spreads through the M8 and M9 mesh from a few points to the
whole area. That distance is set by the chip's floorplan, which is why the
block's share is judged at the worst landing that the landing rule allows and
not at one chosen landing. The block takes the larger part, 2.0%, because the
memories along the south edge draw about half of its power (each copy B about
9 mA) from a small area. The two rails' rows of points alternate 25 um apart,
so on one rail the nearest row always lies at least about 12 um from the
middle of the memories, and that rail's drop sets the block's figure.

The block's share is held by a goal of 2.0% on the sign-off drop figure of the
configuration ``ncal_grid``, which feeds each rail at the points of its worst
landing under the rule, while the limit itself stays 3%. The sweep of every
landing and the figures at the rule's landings are in the integration notes
and the run record of the landing sweep.

Scan
----

Every register but the reset synchronisers' ``DFFASRHQNx1`` stages is a scan
flip-flop (``SDFHx*``, QN only, so chains invert). Chains never mix clock
domains: nine in ``core_clk``, one in each forwarded clock and one in
``reg_clk``, twelve in all, with ``scan_in[11:0]`` and ``scan_out[11:0]`` on
the south edge. No chain ends on a synchroniser's first stage. Flops are
swapped after the floorplan and stitched by location after global placement.
Once the clock tree is built the chains are stitched again by clock leaf, so
that a chain steps between leaves about 60 times rather than at almost every
link, and each step between leaves carries their skew as a hold requirement.
In shift mode all four clocks run at 5.0 ns from the tester.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 8 are in
``core_clk``, chain 9 in ``stg1_fclk``, chain 10 in ``stg2_fclk`` and chain 11
in ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 7
     - ``core_clk``
     - 1,100
   * - 8
     - ``core_clk``
     - 1,095
   * - 9
     - ``stg1_fclk``
     - 154
   * - 10
     - ``stg2_fclk``
     - 154
   * - 11
     - ``reg_clk``
     - 51

The core chains are somewhat above the first estimate of 1,000 flops. One load
takes 1,100 shift cycles, 5.5 us at 200 MHz, and a pattern adds one capture
cycle. In release 1.1 the new flops of the search controller and the register
bank join the nine ``core_clk`` chains, which hold 1,141 flops each, so a load
takes 1,141 cycles (5.7 us). The tester shifts at 200 MHz. It places its drive
edges and strobes within 500 ps, and the board and probe take up to 1,000 ps
each way, so 1,500 ps of each 5,000 ps cycle lie outside the block at
``scan_in`` and ``scan_out``. In functional mode the chain ends are held to
half a core period.

Hand-off views
--------------

The views for the radio top are written from the last layout stage, one
session for each mode and corner, so that each view keeps its own corner's
clock-to-output. Each timing abstract, timed as the only cell of a top, must
give every port's worst setup and hold slack within 2 ps of the routed netlist
with its extracted parasitics under the same port constraints. The tables of
an abstract interpolate over slew and load, which moves a figure by under a
picosecond, while a view of the wrong corner is off by hundreds, and 2 ps is a
quarter of the hold uncertainty. The reset ports are exempt, because the
abstract holds their latency-free bound with the clock latency inside its
setup arcs. The constraints handed over must give the routed netlist exactly
the worst setup and hold slack of the project's constraints in each mode and
corner.

Units
-----

Every unit is one module in one file under ``rtl/``. Synchronous resets are
active low and come from a ``reset_sync``. ``clk`` is ``core_clk`` on the
always-on branch and ``dp_clk`` on the gated one. Multi-word buses pack word
``i`` at ``[W*i+W-1:W*i]``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Role
   * - ``ncal``
     - all
     - top: reset synchronisers, ``rx_en`` register, drain count, root gate
   * - ``reset_sync``
     - any
     - two ``DFFASRHQNx1`` stages, then two ordinary stages
   * - ``sync_2ff``
     - any
     - two-stage data synchroniser, parameter ``WIDTH``
   * - ``clock_gate``
     - any
     - wraps one ``ICGx*`` cell (``clk``, ``en``, ``test_en``, ``gclk``)
   * - ``sram_64x64``
     - ``dp_clk``
     - one ``fakeregfile_64x64`` with its read and write clock gates
   * - ``rx_capture``
     - ``stgN_fclk``
     - capture register
   * - ``rx_fifo``
     - ``stgN_fclk``, ``core_clk``
     - FIFO, both sides
   * - ``align``
     - ``core_clk``
     - start and restart of both read sides
   * - ``combiner``
     - ``dp_clk``
     - slip, FIR, subtraction, output register. Holds four ``tap_bank``
   * - ``tap_bank``
     - ``dp_clk``
     - one lane's copy of the active taps
   * - ``filter_bank``
     - ``dp_clk``
     - window, packing, FFT, reorder, real split, band power
   * - ``energy``
     - ``dp_clk``
     - frame counting, read-add-write, copy swap, frozen reads. Holds the
       eight ``sram_64x64``
   * - ``search``
     - ``dp_clk``
     - states, rounds, trial, evaluation, products, net moves, base taps,
       commit register
   * - ``reg_port``
     - ``reg_clk``
     - register port half of the handshake
   * - ``regbank``
     - ``core_clk``
     - core half of the handshake, configuration, direction and status
       registers. Drives the directions (4 x ``NTAPS`` x 4 bits),
       ``basis_enable``, ``direction_count`` (``NDIR`` - 1) and a one-cycle
       ``basis_write`` on every accepted write of ``BASIS`` or a direction
       register, which also holds the root gate open for a cycle

Combiner to filter bank
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``y_word``
     - 60
     - ``dec_data`` as registered at edge ``t + 6``
   * - ``y_valid``
     - 1
     - ``dec_valid``
   * - ``y_tag``
     - 3
     - tag of the tap set that produced the word

Search to combiner
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``commit``
     - 1
     - one-cycle strobe, the commit register was loaded at this edge
   * - ``commit_taps``
     - 12 NTAPS
     - tap ``k`` at ``[12k+11:12k]``
   * - ``commit_slip``
     - 2
     - slip, 0 to 2
   * - ``commit_tag``
     - 3
     - tag

The values are held until the next commit. The combiner's broadcast
register loads the set when ``commit`` is high, and the lane copies follow it
one edge later.

Filter bank to energy
~~~~~~~~~~~~~~~~~~~~~

A frame's band powers arrive in eight consecutive cycles with ``fb_valid``
high. ``fb_first`` marks the first of them. Frame flags are held over all
eight cycles.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fb_valid``
     - 1
     - this cycle carries four band powers, one per bank
   * - ``fb_first``
     - 1
     - first cycle of a frame
   * - ``fb_clean``
     - 1
     - every word of the frame was valid and carried one tag
   * - ``fb_tag``
     - 3
     - that tag
   * - ``fb_slot``
     - 4 x 3
     - bank ``q``'s slot at ``[3q+2:3q]``
   * - ``fb_power``
     - 4 x 32
     - bank ``q``'s band power at ``[32q+31:32q]``

The 1.3 GHz grade
-----------------

Release 1.3 is a 1.3 GHz grade of the block for the radio's faster ADC grade,
which samples at 5.2 GS/s. ``core_clk``, ``stg1_fclk`` and ``stg2_fclk`` run
at 1.3 GHz (769.231 ps), while ``reg_clk`` stays at 250 MHz (4.0 ns) and scan
shift at 200 MHz (5.0 ns). The grade has the function of release 1.1 as
release 1.2 signs it off, implemented from its own synthesis at the new
period.

The grade is cycle-exact to release 1.1 at every port. For the same inputs,
every output word, tap commit, round boundary, register reply and reset
response falls on the same ``core_clk`` edge, so software, the model and the
test cases are those of release 1.1. No register stage is added on a path
that the ports can see. The testbench checks every base tap and an evaluation
lead of 9 edges exactly, so a stage in the filter bank, the energy unit or the
search controller would move the tap commits. In the combiner a stage would
break the latency limit at the largest delay match and slip (section Pipeline
and latency). Paths are shortened instead by restructuring logic within its
stages, by moving logic across existing registers, and by SLVT cells, sizing
and placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.2
     - Release 1.3
   * - period of ``core_clk``, ``stg1_fclk`` and ``stg2_fclk``
     - 833.333 ps
     - 769.231 ps
   * - ADC data valid at the pins, before and after the forwarded edge
     - 300 ps
     - 267.9 ps
   * - ``rx_en`` input delay, ``dec_*`` output delay, register port delays
     - 375 ps, 330 ps, 2.0 ns
     - unchanged
   * - scan port delays in functional mode
     - 416.667 ps
     - 384.6 ps
   * - memory power counted per macro
     - 2.5 mW
     - 2.71 mW
   * - testbench phases of the forwarded clocks
     - 3 and 830 ps
     - 3 and 766 ps

The modulator's output transition region, 833.333 - 2 x 300 = 233.3 ps, is a
property of its drivers and is kept at the shorter period. The window at the
pins is therefore (769.231 - 233.3) / 2 = 267.9 ps either side of the
forwarded edge, which is an input delay of 267.9 ps minimum and 501.331 ps
maximum against the pin (0.2679 ns and 0.5013 ns in the grade's locked
limits). In shift mode the ADC buses keep this window. The delays of
``rx_en``, the decimator outputs and the register port are absolute figures
of the neighbouring blocks and do not scale, while the scan ports stay at half
a core period. The memories are accessed every cycle, so their power scales
with the clock to 2.5 x 1.3 / 1.2 = 2.708 mW, rounded up. The testbench
refuses a forwarded-clock phase above 767 ps at this period, so its two
``phases`` runs use 3 and 766 ps, again 3 ps from a ``core_clk`` edge.

Every other limit holds unchanged in the grade:

* clock uncertainty of 25 ps for setup and 8 ps for hold
* lane skew within 30 ps and forwarded-clock insertion within 150 ps
* ``core_clk`` skew within 80 ps and insertion within 350 ps
* idle standard-cell power at most 15% of workload power, both measured at
  1.3 GHz
* SLVT cells at most 35% of all cells
* latency from the FIFO read register to ``dec_data`` of at most 8
  ``core_clk`` cycles
* every read-add-write of the energy unit finished before its entry recurs
  8 cycles later
* four samples a cycle without stalls
* a 1.5:1 outline at 52% starting utilization
* static IR drop of at most 3% per rail, with the block's share of 2.0%
  (section Power grid and drop share) met at the worst landing that the
  grade's landing rule allows, in R0 and MX

The grade is built from release 1.1's sources. Its build folder
(``build/fast``) takes ``rtl/`` and ``tb/``, applies release 1.1's RTL and
bench patches and then the grade's own RTL patch (``eco/fast/rtl.patch``)
where it has one, so releases 1.0 to 1.2 keep building from the same commit. The constraints are in
``constraints/fast``, one file for each mode, and each sources
``constraints/clocks_ports.sdc`` as the other releases do. The layout settings
are in ``flow/settings_fast.tcl``, and the sign-off configuration is
``ncal_fast``, which includes the grade's locked limits. No bench file
changes. The locked testbench of release 1.1 runs at the grade's period
through its ``+period_ns`` plusarg, so the power figures and the bench's
windows are taken at 1.3 GHz.

Outline of the grade
~~~~~~~~~~~~~~~~~~~~

Release 1.1's synthesis alone fills 53.2% of release 1.0's core, so the grade
cannot keep that outline. Its outline is sized from its own first synthesis
with scan, as release 1.0's was, at 52% starting utilization and 1.5:1. The
core height is rounded up to a whole number of rows and the width to a whole
number of sites, and the die adds the 2.16 um margin on each side. The pins
keep their edges and order, with each forwarded clock in the middle of its
lanes, and the memories keep their arrangement along the south edge (section
Floorplan). A new outline meets the chip's bump grid at new landings, so the
grade takes a landing rule of its own, set from a landing sweep of its
layout. The outline is frozen at the grade's RTL freeze. The grade's rule
gives R0 and MX copies offsets of their own, so that both see the same supply
points in the block's own coordinates (integration notes, section *Landing
rule of the grade*).

The grade's RTL is frozen as release 1.1's RTL, with no patch of the grade's
own, since the trial met the period without one (run record *The 1.3 GHz
grade*). An RTL change from here on needs a reason from a report, a review or
a failing test. The outline derived from the grade's first synthesis is
frozen with it, and ``flow/settings_fast.tcl`` holds it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 187.380 um
     - 126.360 um
     - 23,677.3 um2
   * - core
     - 183.060 um
     - 122.040 um
     - 22,340.6 um2

The starting utilization is 51.9% (8,938.7 um2 of cells, 774.8 um2 of scan
growth and 1,872.6 um2 of memories). The sign-off configuration ``ncal_fast``
holds the die to 23,678 um2 with a goal on ``die_area_um2``.

The grade's core M5 straps stand 2.7 um apart, half of release 1.0's pitch,
and its grid is otherwise release 1.0's. A row that ends at a memory's halo
loses the core strap inside the halo, so at 5.4 um its rails reach M5 only at
the strap before it, up to 5.3 um back along 0.018 um rails. At 2.7 um no row
end lies more than 2.7 um from a strap of each rail. The grade's share of the
drop is then held by the memories' own grids rather than by row ends
(integration notes, section *Landing rule of the grade*).

Release 1.4: the register reply and the trial's abandon in metal
----------------------------------------------------------------

Release 1.4 is release 1.0 with two changes of behaviour, both of which
release 1.1 makes among its others (interface manual, section *Changes from
release 1.0*).

- The register reply (``ack_rdata`` in the register bank, the data that
  ``reg_rdata`` carries with ``reg_ack``) is left out of the link reset, so a
  read acknowledged after ``reg_rst_n`` or ``core_rst_n`` fell returns the
  register's data where release 1.0 can return 0.
- A ``TAP`` or ``SLIP`` write with ``SEARCH_EN`` at 0 that reaches the search
  controller between a trial's last ``state_done`` and its evaluation start, or
  on the edge on which a waiting trial leaves IDLE, abandons the trial, and the
  written set commits within the access. The trial's abandon term reads
  ``register_request`` in place of the write pulses, so the abandon comes one
  edge after the pulse in every case (interface manual, section *Release 1.4*).

The register map, the reset values and every other behaviour are release
1.0's.

The change is made in metal on release 1.0's routed database. Every cell, tap,
fill and decap cell keeps its master, place and orientation, so the base
layers are release 1.0's and only wires and vias change. The block holds no
spare cells, so the change must be found among the gates that release 1.0
already has.

In release 1.0's netlist each of the sixteen reply registers holds its value
through one term of its input gate, the register's own output ANDed with a
select that all sixteen share. The select is the NOR of the update condition
and the inverted link reset, so it is 1 only with the link out of reset and no
update. Beside it the netlist has the update condition ANDed with the link
reset. Both inputs of the NOR are moved onto that net, and the select becomes
its inverse, 1 in reset as well, so the reply holds through the link reset.
The other terms of each reply gate already carry the link reset, so they stay
0 in reset.

The select has a seventeenth load, the gate of the acknowledge toggle
(``ack_toggle``), which must keep its reset. Otherwise a toggle left at 1
through a ``core_rst_n`` pulse would make the core perform the held request
again, and at power-up the toggle would stay unknown. The toggle's gate is an
AND-OR of a three-input term, which held the gated update and the synchronized
request twice, and a two-input term, which held the toggle's own output and
the select. The two terms trade places: the three-input term takes the
toggle's own output, the select and the link reset, and the two-input term the
gated update and the request. The toggle's next state is then release 1.0's.

.. list-table::
   :header-rows: 1

   * - Gate
     - Pin
     - From
     - To
   * - select NOR2 (``u_regbank._1871_``)
     - A
     - update condition
     - gated update
   * - 
     - B
     - inverted link reset
     - gated update
   * - toggle AO32 (``u_regbank._1890_``)
     - A1
     - gated update
     - toggle's own output
   * - 
     - A2
     - synchronized request
     - select
   * - 
     - A3
     - synchronized request
     - link reset
   * - 
     - B1
     - toggle's own output
     - gated update
   * - 
     - B2
     - select
     - synchronized request
   * - abandon AO332 (``u_search._11561_``)
     - B2
     - write
     - ``register_request``
   * - 
     - B3
     - write
     - ``register_request``

The search controller's abandon gate is an AND-OR of three terms: trial mode
with the trial not wanted, trial mode with the write (``tap_write`` OR
``slip_commit``) on two pins, and round mode with the round not wanted. Both
write pins of the second term move onto the true output of
``register_request``, which the write pulse sets on its edge and the next
commit clears. The write's other loads (``register_request`` and
``prepared_once``) keep it.

The change stage (``make metal``, ``flow/metal.tcl``) reads release 1.0's
routed database and writes its netlist, and ``flow/metal_change.py`` finds the
gates on it. It finds the reply registers, the toggle, ``register_request``
and the two write pulses by name, and every gate by tracing from them and
matching its Liberty function and pins, never its drive strength or the name of
a repair net. Where the structure differs from the one above it stops with a
message. It checks the rewiring by simulating the whole netlist from random
values before and after. The reply's next state must equal release 1.0's with
the link out of reset and hold with it in reset. The abandon may change only
where ``register_request`` and the write differ, and only nets in its fan-out
up to the registers may change with it. The moved pins' nets lose their
wires and are routed again on the signal layers by incremental global and
detailed routing, while the grid, the fill and every other net keep theirs.

The reference for equivalence is release 1.0's synthesis with the same
rewiring, proved equal to the patched RTL. The patches are in ``eco/metal``,
one line of the register bank, the abandon term of the search controller and
the reply cases of the testbench, and make applies them to a copy in
``build/metal``. The sign-off configuration is
``ncal_metal``, which includes the locked limits of the change with goals of
zero on added, removed, resized and moved cells. Release 1.4 is a copy of
the chip's block like any other, so it keeps the block's share of the drop
(section Power grid and drop share) at the worst landing that release 1.2's
landing rule allows on its own layout, in R0 and MX.
