ncal interface
==============

This manual gives what is seen at the ports and registers of ``ncal``. Function
and timing inside the block are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``stg1_fclk``
     - in
     - 1
     - 
     - west, upper half
     - stage-1 forwarded clock, 1.2 GHz
   * - ``stg1_data``
     - in
     - 16
     - ``stg1_fclk``
     - west, upper half
     - stage-1 word, SDR on the rising edge, valid from 300 ps before to 300 ps
       after the forwarded edge at the pins
   * - ``stg1_rst_n``
     - in
     - 1
     - async
     - west, upper half
     - stage-1 reset, active low
   * - ``stg2_fclk``, ``stg2_data``, ``stg2_rst_n``
     - in
     - 1, 16, 1
     - ``stg2_fclk``
     - west, lower half
     - as stage 1
   * - ``core_clk``
     - in
     - 1
     - 
     - north
     - core clock, 1.2 GHz, sampling clock divided by 4
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rx_en``
     - in
     - 1
     - ``core_clk``
     - north
     - receive enable, 375 ps input delay
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - register port clock, 250 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset, active low
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 16
     - ``reg_clk``
     - north
     - request, write, address and write data, 2.0 ns input delay
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 16
     - ``reg_clk``
     - north
     - acknowledge and read data, 2.0 ns output delay
   * - ``dec_data``
     - out
     - 60
     - ``core_clk``
     - east
     - four 15-bit output samples, sample ``i`` in ``[15i+14:15i]``, 330 ps
       output delay
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - ``dec_data`` holds a valid word
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - south
     - scan shift enable and scan mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - per chain
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 12
     - per chain
     - south
     - chain outputs; the RTL ties them low, and in the netlist each
       carries the last register of its chain, in functional mode too

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.

Sample stream
-------------

The input words and ``dec_data`` carry four samples each, sample ``i`` the
``i``-th earliest. With ``rx_en`` high and the stream running, every
``core_clk`` cycle carries one valid output word (four samples a cycle, no
stalls). With ``rx_en`` low, ``dec_valid`` is 0 and ``dec_data`` is 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - latency from the FIFO read register to ``dec_data``
     - 6 ``core_clk`` cycles, plus ``ceil(DELAY/4)`` for stage 1 and ``SLIP``
       for stage 2, at most 8
   * - ``rx_en`` falling or rising to ``dec_valid`` following
     - 7 ``core_clk`` edges (one to register ``rx_en``, six through the
       pipeline)
   * - first valid word after all resets are released
     - within 20 ``core_clk`` cycles of the later of the two stage resets'
       release, once ``rx_en`` is high

The latency from the pins to ``dec_data`` also holds the FIFO delay, which is
set at each start of the stream and stays constant until the next. If word 0
of a stage arrives with the forwarded edge in the ``core_clk`` cycle after edge
``K``, word ``j`` of that stage leaves on ``dec_data`` after ``core_clk`` edge
``K + j + 11`` (at ``DELAY`` and ``SLIP`` of zero for the stage concerned).

Register port
-------------

Transfers use a four-phase handshake on ``reg_clk``.

1. The controller raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` (for a write) and holds them stable.
2. The block raises ``reg_ack`` when the access is complete. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high, and 0 otherwise.
3. The controller lowers ``reg_req`` at any time after ``reg_ack`` rises.
   ``reg_ack`` and ``reg_rdata`` hold until then.
4. The block lowers ``reg_ack`` within 12 ``reg_clk`` cycles. A new transfer
   may start in the next cycle.

``reg_rdata`` reads 0 while a write is acknowledged.

A transfer takes at most 12 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``
for local registers, and at most 40 for accesses that wait for the frozen copy
or the gated units (``SLIP``, ``ENTRY0``, ``TAP``).

The controller must hold ``reg_req`` until ``reg_ack`` unless it is itself
reset. While either half of the handshake is in reset ``reg_ack`` stays low
and the block ignores ``reg_req``. An access in flight when either reset is
asserted is dropped, and is neither acknowledged nor performed later. A
``reg_req`` that is still high when both halves leave reset starts a new
access, which is performed and acknowledged once.

A reset takes effect at the register-port half two ``reg_clk`` edges after its
pin falls. An access acknowledged before then is complete. An access not yet
acknowledged is dropped, but a write that had already reached the core half
may have been performed.

Register map
------------

Addresses not listed read 0, and writes to them are acknowledged and ignored.
Reserved bits read 0. Reset values hold after ``core_rst_n``. ``reg_rst_n``
alone changes no register.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E43
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0003
     - [0] ``SEARCH_EN``: rounds run. [1] ``TRIAL_EN``: an alignment trial
       follows every start of the stream
   * - 0x02
     - ``STATUS``
     - RO
     - 
     - [0] ``STREAM_RUN``: both read sides run. [1] ``RX_EN``: registered
       ``rx_en``. [2] ``TRIAL_PENDING``. [3] ``ACTIVE``: a trial or round is
       in progress. [6:4] ``STATE``: current state. After a round's last
       state_done it reads 7 until the next round's evaluation starts, then
       0. [7] ``TRIAL``: the state belongs to a trial. [8] ``EVAL``: the
       frozen copy is being evaluated. [9] ``LIVE_B``: copy B is live, 0
       after ``core_rst_n``
   * - 0x03
     - ``ERRORS``
     - RW1C
     - 0x0000
     - sticky, a 1 written clears the bit. [0] ``FIFO1_UNDER``. [1]
       ``FIFO1_OVER``. [2] ``FIFO2_UNDER``. [3] ``FIFO2_OVER``. [4]
       ``STG1_RESET``. [5] ``STG2_RESET``. [6] ``TAP_IGNORED``: a tap write
       was ignored because ``SEARCH_EN`` was set. [7] ``BASIS_IGNORED``: a
       write to ``BASIS`` or a direction register was ignored because
       ``SEARCH_EN`` was set. A stage reset that outlasts
       ``core_rst_n`` sets its bit, so after power-up the register can read
       0x0030
   * - 0x04
     - ``DELAY``
     - RW
     - 0x0004
     - [2:0] stage-1 delay match in samples
   * - 0x05
     - ``SLIP``
     - RW
     - 0x0001
     - [1:0] stage-2 slip in words, 0 to 2. A write of 3 stores 2. The
       alignment trial writes it. A write takes effect with a new tap set
   * - 0x06
     - ``DWELL``
     - RW
     - 0x0040
     - [7:0] counted frames per state. A write of 0 stores 1
   * - 0x07
     - ``STEP``
     - RW
     - 0x0008
     - [7:0] perturbation, in tap LSBs, multiplied by each coefficient of
       the pair's direction
   * - 0x08
     - ``MU``
     - RW
     - 0x0001
     - [7:0] tap move per pair, in tap LSBs, multiplied by each coefficient
       of the pair's direction
   * - 0x09
     - ``ROUNDS``
     - RO
     - 0x0000
     - [15:0] completed rounds, wrapping
   * - 0x0A
     - ``CONFIG``
     - RO
     - NTAPS
     - [4:0] ``NTAPS``
   * - 0x0B
     - ``ENTRY_SEL``
     - RW
     - 0x0000
     - [2:0] state, [7:3] band of the frozen entry to read
   * - 0x0C
     - ``ENTRY0``
     - RO
     - 
     - reading it copies the selected frozen entry into a holding register
       and returns sum [15:0]
   * - 0x0D
     - ``ENTRY1``
     - RO
     - 0x0000
     - holding register, sum [31:16]
   * - 0x0E
     - ``ENTRY2``
     - RO
     - 0x0000
     - holding register, sum [47:32]
   * - 0x0F
     - ``ENTRY3``
     - RO
     - 0x0000
     - holding register, frame count [15:0]
   * - 0x10 to 0x17
     - ``WEIGHT0`` to ``WEIGHT7``
     - RW
     - 0x1100 for ``WEIGHT1``, 0x0000 for the others (weight 1 on bands 6
       and 7)
     - band weights: register ``j`` holds band ``4j + i`` in bits
       ``[4i+3:4i]``
   * - 0x18
     - ``BASIS``
     - RW
     - 0x0005
     - [1:0] ``NDIR`` - 1, the number of directions in use. [2]
       ``BASIS_EN``: pairs perturb and move along the directions. With it
       clear, each pair takes one tap as in release 1.0
   * - 0x20 to 0x2F
     - ``TAP0`` to ``TAP15``
     - RW
     - 512, -1024, 512, then 0
     - [11:0] base tap ``k``, read sign-extended to 16 bits. Taps at and
       above ``NTAPS`` read 0, ignore writes and set no error
   * - 0x30 to 0x3F
     - ``DIR0_0`` to ``DIR3_3``
     - RW
     - 0x0F10 at 0x30, 0xC5E0 at 0x34, 0x0001 at 0x35, 0x0000 for the
       others
     - direction coefficients, signed 4 bits: register ``0x30 + 4j + m``
       holds tap ``4m + i`` of direction ``j`` in bits ``[4i+3:4i]``. Fields
       of taps at and above ``NTAPS`` read 0 and ignore writes. Direction 0
       resets to the pole direction (0, 1, -1) and direction 1 to the gain
       direction (0, -2, 5, -4, 1). Directions 2 and 3 reset to zero

The holding register keeps its entry until the next ``ENTRY0`` read loads
it, and only ``core_rst_n`` resets it. An ``ENTRY0`` read cut by
``reg_rst_n`` may or may not have loaded it (see Requests that meet). After
such a reset ``ENTRY1`` to ``ENTRY3`` can therefore hold stale data from the
entry read before, and software must read ``ENTRY0`` again before them.

``BASIS`` and the direction registers can be written only while
``SEARCH_EN`` is 0, so the directions never change within a search. Every
accepted write restarts the search at the first direction (in per-tap mode,
at tap 0). Coefficients of each direction should sum to zero, so that the DC
gain of the cancelling filter stays fixed. A direction of all zeros perturbs
nothing and moves nothing, so directions 2 and 3 must be written before
``NDIR`` is set to 3 or 4.

Where an excess loop delay of the modulator matters more than its gain error,
software can add the gain direction one sample later as direction 2. With
``SEARCH_EN`` at 0 it writes the values below, and then starts the search.
On the model this setting lowers the leakage of an excess loop delay of 0.1
from 16 to 21 dB to 2 to 11 dB above the nominal taps, and leaks more than
the reset values with gain errors (specification, *Search along directions*).

.. list-table::
   :header-rows: 1

   * - Register
     - Value
   * - 0x38, 0x39 (direction 2)
     - 0x5E00, 0x001C, the direction (0, 0, -2, 5, -4, 1)
   * - ``WEIGHT1``
     - 0x1310
   * - ``STEP``
     - 0x0004
   * - ``DWELL``
     - 0x0080
   * - ``BASIS``
     - 0x0006 (``NDIR`` 3, ``BASIS_EN`` 1)

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``BASIS``, the direction registers and
``ERRORS.BASIS_IGNORED``, and changes four reset values. Release 1.0 can
return 0 in ``reg_rdata`` for a read acknowledged after ``reg_rst_n`` or
``core_rst_n`` fell, and release 1.1 returns the data. Release 1.0 also loses
a ``TAP`` or ``SLIP`` write made with ``SEARCH_EN`` at 0 when its request
reaches the search controller after a trial's last state_done and before the
trial's evaluation starts, or on the edge on which a waiting trial starts. The
write is acknowledged and stored, but the trial is not abandoned, its chosen
slip overwrites a written ``SLIP``, a written tap reaches ``dec_data`` only
with the trial's states or its base set, and no trial follows until the next
start of the stream. Release 1.1 abandons the trial there and commits the
written set. Nothing else at the ports or in the timing of the register
port changes. Software written for
release 1.0 runs the search along the reset directions unless it first writes
``BASIS`` with ``BASIS_EN`` clear, after which the block behaves as release
1.0 with the settings written.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0 reset
     - Release 1.1 reset
   * - ``DWELL``
     - 0x0008
     - 0x0040
   * - ``STEP``
     - 0x0010
     - 0x0008
   * - ``MU``
     - 0x0002
     - 0x0001
   * - ``WEIGHT2``
     - 0x0011
     - 0x0000
   * - ``BASIS``
     - (none)
     - 0x0005

Release 1.4
~~~~~~~~~~~

Release 1.4 has release 1.0's registers and reset values, without ``BASIS``,
the direction registers and ``ERRORS.BASIS_IGNORED``. It changes two things:
the reply of a read acknowledged after a reset pin fell, and the trial's
abandon on a ``TAP`` or ``SLIP`` write (below). The
register-port half takes an acknowledge only at the first ``reg_clk`` edge
after ``reg_rst_n`` or ``core_rst_n`` falls, since the reset masks ``reg_ack``
from the second. Release 1.0 clears the reply at the third ``core_clk`` edge
after the fall, so where that edge comes before the first ``reg_clk`` edge the
read is acknowledged with 0.

.. list-table::
   :header-rows: 1

   * - Read acknowledged at the first ``reg_clk`` edge after
     - Release 1.0
     - Releases 1.1 to 1.4
   * - ``reg_rst_n`` alone fell
     - 0 if the third ``core_clk`` edge after the fall came before that
       ``reg_clk`` edge (certain when the pin fell 2.6 ns or more before
       it), else the register's data
     - the register's data
   * - ``core_rst_n`` alone fell
     - as for ``reg_rst_n``
     - the register's data

A write acknowledged there reads 0 in every release, as any write does. An
access not acknowledged at that edge is dropped as in release 1.0.

Release 1.4 also commits a ``TAP`` or ``SLIP`` write that meets a trial's end
or start, which release 1.0 loses (*Changes from release 1.0*). Its trial is
abandoned one edge after the write's request reaches the search controller,
where releases 1.0 and 1.1 abandon it on that edge. A trial state that commits
on that edge therefore still commits, before the written set. A request that
meets the edge on which the trial's evaluation ends finds the trial complete,
so the written set commits with the trial's chosen slip, which also replaces a
written ``SLIP``, and no trial follows. Every release does the same for a
request one edge later.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``TAP`` write while ``SEARCH_EN`` is 1
     - ignored, acknowledged, ``ERRORS.TAP_IGNORED`` set. Moves alone change
       the taps during calibration
   * - ``TAP`` or ``SLIP`` write while ``SEARCH_EN`` is 0
     - the base tap or slip changes, and a new tap set (with a new tag) is
       committed in the same access
   * - ``SLIP`` write while ``SEARCH_EN`` is 1
     - the stored slip changes and is used from the next state's commit. A
       trial that ends later overwrites it
   * - ``ENTRY0`` read while the controller evaluates the frozen copy
     - the controller has the read port first. The register read waits until
       the evaluation ends, then reads the same copy, which is still frozen.
       When the read reaches the frozen copy as the copies swap, the next
       evaluation and the next round's first commit come one or two edges
       later
   * - copies swap during a read of ``ENTRY0`` to ``ENTRY3``
     - the four words come from the holding register, loaded at the ``ENTRY0``
       read, so they always belong to one entry of one copy
   * - ``DWELL``, ``STEP``, ``MU``, ``WEIGHT`` written during a round
     - ``DWELL`` applies from the next state, ``MU`` and ``WEIGHT`` from the
       next evaluation. ``STEP`` applies to every perturbed state committed
       after the write's ``reg_ack``. A state committed between ``reg_req``
       and ``reg_ack`` may use either value, never a mix
   * - ``BASIS`` or a direction register written while ``SEARCH_EN`` is 1
     - ignored, acknowledged, ``ERRORS.BASIS_IGNORED`` set
   * - ``BASIS`` or a direction register written while ``SEARCH_EN`` is 0
     - the next round starts at the first direction. A round pending from
       before (``SEARCH_EN`` was cleared) is not resumed
   * - ``CTRL`` written as 0, then ``TAP`` writes, then ``CTRL`` 0x0003
     - the taps are loaded and the search restarts from them in the mode
       that ``BASIS`` holds, which ``CTRL`` never changes
   * - ``DELAY`` written while the stream runs
     - applies from the next word. The output is not re-timed, so up to one
       word may hold repeated or skipped stage-1 samples
   * - ``TAP`` or ``SLIP`` write while ``SEARCH_EN`` is 0 during a trial
     - the trial is abandoned, in its evaluation too. The written set, with
       the stored ``SLIP``, commits within the access, and the trial's first
       state commits three edges after it. Release 1.0 loses a write that
       reaches the search controller from the trial's last state_done until
       its evaluation starts, or as the trial starts (*Changes from release
       1.0*). Release 1.4 abandons the trial one edge later (*Release 1.4*)
   * - ``CTRL`` write that abandons the search, or ``TAP`` or ``SLIP`` write
       with ``SEARCH_EN`` 0, meeting a state_done
     - the order is free, and a state that the write pre-empts is not
       committed
   * - ``CTRL.TRIAL_EN`` cleared during a trial
     - the trial is abandoned and ``TRIAL_PENDING`` stays set until a trial
       completes
   * - ``CTRL.SEARCH_EN`` cleared during a round
     - the round is abandoned and the taps keep their base values, which are
       committed again
   * - ``ERRORS`` write-one-to-clear in the cycle an error sets the same bit
     - the bit stays set
   * - register access while ``rx_en`` is low and the gated clock is stopped
     - the access opens the clock gate until it completes, and is performed
       as during traffic
   * - ``core_rst_n`` or ``reg_rst_n`` during an access
     - an access acknowledged within two ``reg_clk`` edges of the pin's fall
       is complete. Any other access is dropped without ``reg_ack``. A held
       ``reg_req`` then starts a new access
   * - ``reg_rst_n`` during an ``ENTRY0`` read
     - ``ENTRY1`` to ``ENTRY3`` hold the cut read's entry if the frozen copy
       returned it by the third ``core_clk`` edge after the pin fell, where
       the reset clears the core half, even when ``reg_ack`` never rises for
       the read. Otherwise they keep the entry of the read before. A read
       acknowledged before the reset takes effect at the register-port half
       returns its entry in ``reg_rdata``, even when ``reg_ack`` rises after
       the pin fell. ``ENTRY_SEL`` is kept. Software must read ``ENTRY0``
       again and use ``ENTRY1`` to ``ENTRY3`` only after that read's
       ``reg_ack``
