ncal integration notes
======================

These notes are for the chip team that places the eight copies of ``ncal``.
Ports, registers and the sample stream are specified in the interface manual,
and function and margins in the specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Make target
     - File
   * - layout
     - ``make gds``
     - ``build/ncal/final.gds``
   * - routed database and DEF
     - ``make final``
     - ``build/ncal/final.odb``, ``build/ncal/final.def``
   * - scan-inserted netlist
     - ``make final``
     - ``build/ncal/final.v``
   * - parasitics
     - ``make final``
     - ``build/ncal/final.spef``
   * - constraints by mode
     - 
     - ``constraints/func.sdc``, ``constraints/shift.sdc`` and the shared
       ``constraints/clocks_ports.sdc``
   * - abstract and timing views
     - ``make views``
     - ``build/ncal/views/ncal.lef`` and ``ncal_SS.lib``, ``ncal_TT.lib``,
       ``ncal_FF.lib``

The timing views are written in one session a corner, so that each view keeps
its own corner's clock-to-output, from the functional constraints without the
input drivers, which the top times itself. The timing-model writer leaves out
path exceptions given with ``-through`` or ``-to``, so a view may be tighter than
the block. The views are written but not yet compared against a flat run of
the top.

Outline and pins
----------------

The die is 183.654 x 123.930 um with a core of 179.334 x 119.610 um, 2.16 um in
from each edge. Signals use M1 to M7. M8 and M9 carry power only, and the
block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``stg1_*`` in the upper half and ``stg2_*`` in the lower half, each bus
       in bit order with its forwarded clock among its lanes
   * - north
     - ``core_clk`` at the centre, ``core_rst_n``, ``rx_en``, ``reg_*``
   * - east
     - ``dec_data``, ``dec_valid``
   * - south, west part
     - ``scan_*``

The forwarded-clock buses must reach the west pins with the window that the
interface manual states. The receivers are fenced beside those pins and match
each data lane's delay to its clock's insertion inside the block.

Power and IR drop
-----------------

The block's supply pins are its M9 straps, 2 um wide and 6 um apart on each
rail, with VSS and VDD alternating. The static drop is judged with the supply
fed at assumed bump points on these straps. Each rail has bumps on a 50 um
grid, and the two grids are offset by 25 um in x and in y. In the block's
coordinates the VDD bumps stand at x = 25, 75, 125 and 175 um and the VSS bumps
at x = 0, 50, 100 and 150 um, at the heights in the table. Each bump is moved
in x to the nearest strap of its rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap x positions of the bumps (um)
     - Bump y positions (um)
   * - VDD
     - 24.16, 72.16, 126.16, 174.16
     - 25.0, 75.0
   * - VSS
     - 3.16, 51.16, 99.16, 147.16
     - 50.0, 100.0

The requirements allow 3% of the supply on each rail. Inside a chip the drop of
the chip's own grid adds to the block's, so the block takes the whole 3% only
where the chip grid's drop at the bumps is taken as zero. A chip whose own drop
at the bumps is not zero must give the block the remainder, and the block's
figure must then be read against that share. Each macro is counted at 2.5 mW.

Clocks and resets
-----------------

The four clocks are asynchronous. ``core_clk`` enters at the north edge centre
and its tree is balanced over registers and macro clock pins. Each forwarded
clock has a small tree inside its receiver fence. Every reset is asynchronous
in assertion and released through the block's own synchronisers. The minimum
reset lengths are in the specification's reset table.

Scan
----

Twelve chains run from ``scan_in[i]`` to ``scan_out[i]``: nine in ``core_clk``,
one in each forwarded clock and one in ``reg_clk``. Chains invert, because the
scan flops have only an inverted output. The tester shifts at 200 MHz with all
four clocks at 5.0 ns, ``scan_en`` and ``scan_mode`` high.
