Scan chains by clock leaf
=========================

The clock-tree record showed hold repair inserting about 1,470 buffers after
the tree, most of them on scan inputs. The chains were stitched by location
after global placement, so a chain stepped between flops of different leaf
clusters at nearly every link, and each such step carried the skew between two
leaves as a hold requirement on a path of one clock-to-output delay.

The tree stage now stitches the chains again once the tree is built. Each
domain's flops are grouped by the leaf net on their clock pin. Clusters are
ranked by the x of their centre and dealt to the domain's chains in that order,
so that every chain keeps its domain and its balanced length, and a cluster is
split only at a chain boundary. Inside a chain the clusters run in a snake, up
the west half and down the east half by the y of their centre, and each
cluster is walked in the direction of the snake. No chain ends on a crossing
flop. The port buffers of ``scan_in`` and ``scan_out`` stay in place, and
buffers that fed only an old chain step are removed.

Each core chain now crosses about 60 leaf clusters in 1,100 flops, where it
used to cross one at almost every link. Hold buffers were counted in the
databases by name, and the loads at the end of each chain of hold buffers were
sorted by pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitched by location (``cfde1d8``)
     - Stitched by leaf (``3577daa``)
   * - hold buffers inserted by the tree stage
     - 1,468 (877 endpoints)
     - 937 (595 endpoints)
   * - hold-buffer chains after the tree, and their end pins
     - 865 chains, 872 end pins
     - 414 chains, 416 end pins
   * - of those end pins, scan inputs
     - 494
     - 48
   * - of those end pins, inverters that drive memory write data and addresses
     - 295
     - 292
   * - hold buffers in the routed database
     - 2,395
     - 1,499
   * - placed cells
     - 64,815
     - 63,606
   * - cell area
     - 9,663.0 um2
     - 9,570.0 um2
   * - wire length
     - 286,314 um
     - 291,778 um
   * - worst setup, SS (sign-off ``slack``)
     - +27.4 ps
     - +23.3 ps
   * - worst hold, FF (sign-off ``slack``)
     - +3.7 ps
     - +3.6 ps
   * - workload power, standard cells (``make check-idle-power``)
     - 48.49 mW
     - 48.40 mW
   * - idle power, standard cells
     - 2.29 mW (4.7%)
     - 2.24 mW (4.6%)

Figures for ``3577daa`` come from ``make gds`` at 8 threads, a sign-off run
with ``--only size,placement,routing,parasitics,slack,clocks,electrical`` (all
seven passed) and ``make checks`` on that layout. Figures for ``cfde1d8`` come
from the third whole sign-off run and the checks record.

The change pays in cells and area. The worst hold path did not move, because
it is not a chain step: it runs from the ``scan_in[9]`` port through its port
buffer to the first flop of chain 9, with the minimum input delay of zero taken
at the forwarded clock's mean register arrival. The hold chains in front of the
memory write pins are the macros' own hold requirement and are untouched. Scan
wires grew by about 5,500 um, and setup at SS lost 4 ps on a filter-bank
twiddle path that the re-stitch did not touch; the cause was not traced.

``make check-scan`` shifts a pattern through all 12 chains on the routed
netlist and passes (``scan_shift: PASS 12 chains shifted, 4098 bits compared at
scan_out``).
