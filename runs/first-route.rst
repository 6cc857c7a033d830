First routed layouts
====================

The first routed layout went through ``cts``, ``route`` and ``final`` with the trees of the clock
tree record, and was judged by the sign-off command's ``slack``, ``electrical`` and ``clocks``
groups on its own extracted parasitics. Global routing ended without overflow, and detailed routing
took under ten seconds.

Port buffers
------------

Timing and the trees passed, but the electrical group failed::

    FAIL  electrical   12 of 13 items passed, 206 s
            fail port_buffers: 50 ports meet logic with no buffer or pad between: core_rst_n,
            reg_ack, reg_addr[0], reg_addr[1], reg_addr[2] and 45 more
    PASS  slack        42 of 42 items passed, 206 s
    PASS  clocks       28 of 28 items passed, 512 s

The placed database had no port buffers. The ``cts`` stage now buffers every input and output port
before the tree. The tool's default choice was ``BUFx3`` in SLVT, which raised the SLVT share from
4.0 to 8.5%, so the stage names ``BUFx2`` in LVT. The port buffers of the bus lanes join the
receiver fences, and the lane delay match then needs two delay cells a lane instead of three.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without port buffers
     - With port buffers
   * - setup slack, worst mode and corner
     - +28.4 ps
     - +33.2 ps
   * - hold slack, worst mode and corner
     - +2.1 ps
     - +5.5 ps
   * - ports without a buffer
     - 50
     - 0
   * - sign-off routing markers
     - not run
     - 0

Markers between the memories
----------------------------

The router leaves 9 markers of metal spacing on M1 to M3 in every build, three at each of the
three places where bank ``q`` copy B abuts bank ``q+1`` copy A::

    violation type: Metal Spacing
        srcs: inst:u_energy.g_bank\[0\].u_copy_b.u_macro inst:u_energy.g_bank\[1\].u_copy_a.u_macro
        bbox = (82.6640, 2.1600) - (82.6740, 30.1600) on Layer M1

The memory is 8.36 um wide, which is no whole number of sites, so snapping leaves a gap of 10 nm
between the two obstructions. The sign-off routing check does not count these markers, since they
lie between two macros' obstructions. A build from a copy of the floorplan that moves each bank
pair one site further west routed with no marker at all and passed the floorplan checks, so the
floorplan should leave that site free.

Hold padding
------------

After global routing the worst hold slack was +0.2 ps, and hold repair with a 5 ps margin
inserted 836 buffers. Most of them pad ends that already meet the margin but are near it, which the
repair does for coupling and variation. That padding is why sign-off reads +5.5 ps of hold. The
change stage uses a margin just under zero, so that it mends only ends that miss and leaves a
layout that meets hold unchanged. Run on this layout with a 5 ps margin, it had added 293 more
buffers.
