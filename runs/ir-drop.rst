Static IR drop
==============

The first whole sign-off run failed the static drop on both rails, with
81.4 mW on the workload at TT and each macro counted at 2.5 mW::

   FAIL  ir  0 of 2 items passed
     fail drop/VDD: 8.1934 % (at most 3), 57.4 mV at u_energy.g_bank[2].u_copy_b.u_macro (144.364, 16.08)
     fail drop/VSS: 9.055 % (at most 3), 63.4 mV at u_energy.g_bank[2].u_copy_b.u_macro (144.364, 16.08)

Cause
-----

The drop map of that run shows that the whole block was low, not only the
memories. The mean drop over the standard cells was 24 mV on VDD (3.4%), and
15 mV even midway between the bumps. Over the memories it rose to 37 to
57 mV. The memories draw 38 of the 81 mW along the south edge, and copy B of
each bank draws 6.2 mW (8.9 mA) from its 8.36 um width.

The share of each layer was found by repeating the analysis on the routed
layout with one group of layers set to almost no resistance.

.. list-table::
   :header-rows: 1

   * - Layers without resistance
     - Worst VDD drop (mV)
     - Mean VDD drop (mV)
   * - none
     - 57.4
     - 24.1
   * - M8, M9 and V8
     - 23.6
     - 4.0
   * - M7 and V7
     - 33.3
     - 16.2
   * - M5, M6, V5 and V6
     - 19.5
     - 14.7
   * - M1 to M4 and V1 to V4
     - 44.9
     - 23.5

The M8 and M9 straps, 1.6 um wide every 21.6 um on each rail, covered 7% of
the area, so each bump's 15 mA spread through a mesh of about 5 ohm a square.
That caused most of the drop everywhere. Over the memories the current also
crossed two 0.12 um M5 straps per memory and then ran up to 10 um along M6 to
the nearest M7 strap.

Fix
---

The grid was changed as follows:

- M8 and M9 straps are 2 um wide, the deck's maximum, with the 1 um spacing
  that wide metal needs, so each rail covers a third of the area.
- M7 straps stand every 2.7 um instead of 21.6. Signals used 9,000 um of M7
  before the change and 9,100 um after.
- Each memory has its own grid, which replaces the core straps over it: M5 of
  0.216 um every 1.08 um, M6 of 0.544 um every 1.6 um and M7 of 0.544 um every
  2.16 um, joined to its M4 pins and to M8.

Since the M9 straps moved, the bump points were computed again from the 50 um
grid of each rail. The new VSS set has no bump in the east column, because its
grid position (x = 200 um) lies off the die. This set is the harder one. On
the old grid, with its bumps found the same way, VSS read 10.35% against 9.06%
with the old points.

The grid was tried on the routed layout, rebuilt in place, with the first run's
instance powers and the new bump points.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD (mV)
     - VSS (mV)
   * - M8 and M9 at 2 um, M7 every 10.8 um, memory grid
     - 13.3
     - 22.0
   * - as above, M7 every 5.4 um
     - 12.3
     - 20.6
   * - as above, core M6 at 0.544 um
     - 12.0
     - 20.2
   * - M7 every 5.4 um, memory grid with M6 every 2.7 um and M7 every 4.32 um
     - 12.3
     - 21.4
   * - M7 every 5.4 um, M8 every 7.14 um so that a strap passes under each bump
     - 
     - 21.1
   * - M7 every 2.7 um (chosen)
     - 11.0
     - 18.3

Giving VSS two M9 straps for each VDD strap was also tried. It read 24.9 mV
on VSS and 191 mV on VDD, which points to a fault in that trial's grid rather
than in the idea, and it was not pursued.

Result
------

The layout was built again from the floorplan with the new grid, and the
sign-off checks that depend on it were run. Power on the workload was 81.2 mW::

   PASS  grid         7 of 7 items passed
   PASS  routing      5 of 5 items passed
   pass drop/VDD 1.5734 % (at most 3), 11 mV at clkbuf_5_5__f__0059_ (38.448, 102.87)
   pass drop/VSS 2.6173 % (at most 3), 18.3 mV at u_energy.g_bank[3].u_copy_b.u_macro (177.304, 16.08)
   PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop VDD
     - 8.19% (57.4 mV)
     - 1.57% (11.0 mV)
   * - IR drop VSS
     - 9.06% (63.4 mV)
     - 2.62% (18.3 mV)
   * - grid
     - pass
     - pass
   * - routing (violations, shorts, opens)
     - 0, 0, 0
     - 0, 0, 0
   * - signal wire length (um)
     - 276,097
     - 286,314
   * - DRC markers outside the stock rules
     - 0
     - 0
   * - stock DRC markers
     - 22,121 in 13 rules
     - 126,023 in 15 rules
   * - setup slack, sign-off, both modes, SS (ps)
     - 33.2
     - 27.4
   * - hold slack, sign-off, both modes, SS and FF (ps)
     - 5.5
     - 3.7
   * - setup slack, flow estimate at SS (ps)
     - 18.0 (later layout)
     - 20.2

The worst VSS drop now lies at the east memory, the farthest from the VSS
bumps, and leaves 0.38% of the limit. All 42 slack items passed in both modes
at SS, TT and FF. Note that both layouts before the change were made with
earlier versions of the clock-tree stage, so the slack figures differ in more
than the grid and do not measure its cost. The router used 10,200 um more
signal wire, mostly on M3 and M4.

Open points
-----------

The stock DRC markers grew mostly in V7.M8.AUX.2 (3,516 to 100,108), one for
each cut of the many new M7 to M8 arrays. The deck ran on 50 of 247 windows.
The rows for the drop in the sign-off pending list no longer fail and must be
removed, since the check now fails on them.
