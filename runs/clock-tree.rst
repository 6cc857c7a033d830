Clock trees and the memory clock gates
======================================

The ``cts`` stage takes the sixteen memory clock gates (``u_rclk_gate`` and ``u_wclk_gate`` of each
``sram_64x64``) off ``dp_clk``, builds the register trees of all four clocks with a skew bound of
40 ps, and then hangs each gate back on the gated branch. The figures below come from the project's
clock-tree check on the placed database after the stage, with placement estimates of the wires.

First tree
----------

Each gate was hung on the net that feeds the nearest leaf buffer of the gated branch, on the idea
that the gate replaces one leaf buffer. The tree builder reported registers within 4.5 ps of each
other, but the macros came out last by a wide margin::

    core_clk 9927 pins (16 on macros), earliest 245.4 ps at u_stg1_fifo.overflow$_SDFF_PP0_/CLK,
        latest 324.5 ps at u_energy.g_bank[0].u_copy_b.u_macro/wclk
    clock_tree: PASS core_clk skew 79.0 ps (limit 80) at SS

An ``ICGx2`` and its wire to the macro pin take about 60 ps more than a leaf buffer with its
registers, so every macro input needed hold padding against the early registers that drive it.
Hold repair after the tree inserted 1,948 buffers at 842 endpoints.

Second tree
-----------

Each gate now climbs its branch from that first net, one buffer at a time, and keeps the net at which
the arrival at its macro comes nearest the mean arrival at the gated registers. The gates settled
on two nets two buffer levels below the root gate, where the registers lie six to seven levels
down.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - ``core_clk`` skew at SS
     - 79.0 ps
     - 45.2 ps
   * - ``core_clk`` skew at FF
     - 46.3 ps
     - 40.3 ps
   * - ``core_clk`` insertion at SS
     - 324.5 ps
     - 291.9 ps
   * - hold buffers after the tree
     - 1,948
     - 69

Later builds of the same netlist with port buffers gave 32.7 ps of skew and 244.3 ps of insertion
at SS on extracted wires. Their hold repair after the tree inserts about 1,260 buffers, nearly all
on scan inputs (``SI``), where a chain steps between flops of different leaf clusters.

Trunk rule
----------

The trunks were first given twice the width and twice the spacing on M5 to M7. The router wrote
3,856 um of 44 nets as taper at the minimum width, because ASAP7's width table on these layers has
no width between one track (24 nm on M5) and five. The rule now asks for double spacing alone, and
only 16 um near pins is written as taper. The trunk nets lie 98% on M5 to M7 after routing.

Not checked here
----------------

The tree was judged on placement estimates. The routed figures are in the sign-off runs of the
routed layout.
