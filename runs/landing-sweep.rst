Static drop over the landings of the chip's bump grid
=====================================================

Release 1.1 was signed off with one set of supply points: the chip's bump grid
at one landing, in R0. This record gives the block's static drop on both
rails at every landing of that grid, in R0 and MX, on release 1.1's routed
layout (``build/basis/basis.def`` of ``25df9c3``, the same file as in its
release run). The landing rule of the integration notes (section *Landing
rule*) is chosen from it.

Method
------

``make grid-sweep`` runs ``scripts/ir_sweep.py``.

- **Landings.** The chip's bumps stand on a 50 um grid for each rail, and the
  VSS grid is the VDD grid shifted by (25, 25) um. A landing is the offset
  (ox, oy) of the VDD grid from the copy's lower left corner, in the chip's
  coordinates, modulo 50 um. An R0 copy sees VDD points at
  (ox + 50i, oy + 50j) of its own coordinates. An MX copy sees them at
  (ox + 50i, 123.93 - oy - 50j).
- **Points.** A point feeds its rail if its row lies within the y extent of
  the rail's M9 straps (2.151 to 121.779 um) and its column lies on the die
  (0 to 183.654 um). It is then moved in x onto the centre line of the
  nearest M9 strap of its rail, and becomes a 2 x 2 um source on M9, as in
  the sign-off configurations. At (25, 25) in R0 these rules give exactly the
  points that releases 1.0 and 1.1 were signed off with.
- **Landings swept.** Every landing over one 50 x 50 um cell in 5 um steps,
  in R0 and in MX (100 each). On top of these come the landings at which a
  row of either rail crosses a strap end, or a column crosses a die edge.
  Each such landing is taken exactly at the edge and 0.01 um beyond it,
  against each 5 um step of the other coordinate (140 each). That makes 480
  landings, which need 680 distinct sets of points.
- **Inputs.** The inputs are those of sign-off's drop check:
  - each instance's power, from sign-off's power check of release 1.1
    (workload at TT, 61.25 mW, from ``signoff run signoff/ncal_basis.toml
    --only power`` with its own output folder; the table is identical to the
    one of the release run);
  - 2.5 mW added to each of the eight macros (81.25 mW in all);
  - 0.70 V;
  - the kit's resistances: the platform's RC file per micron times each
    layer's minimum width from the technology LEF. Layers that the file
    leaves out (M8, M9, V9) take the value of the highest layer that it
    gives. These are the values that sign-off's drop run lists.
- **Solver.** Each set of points is solved by ``scripts/ir_landing.tcl`` in
  OpenROAD, the tool that sign-off's drop check runs. Each session takes one
  thread and many sets. The worst pin is taken from the voltage file: the
  lowest voltage on VDD, the highest on VSS. The script fails if an instance
  of the layout has no power, if a session fails or leaves a set without a
  result, or if a session's total power differs from the table's.
  ``make grid-sweep-failure`` feeds it a table without one macro, and it
  fails with that message.

Agreement with sign-off at release 1.1's landing
-------------------------------------------------

At (25, 25) in R0 the script gives VDD 1.566% (10.96 mV) and VSS 2.605%
(18.24 mV). Sign-off's ``ir`` in release 1.1's release run gave 1.5657%
(11.0 mV) and 2.6054% (18.238 mV). The two agree to the last digit, because
the solver, the power of each instance and the resistances are the same.

The router's own drop analysis was also tried once on the same inputs, in a
session that make does not keep. It read
10.6 mV on VDD, with a mean drop of 5.3 mV against sign-off's 7.0 mV. So its
model of the grid differs, and the sweep does not use it.

How far the figures move with the workload window
-------------------------------------------------

The project's own power check (``make basis-checks``) measures another window
of the workload, with the layout's own parasitics. There, standard cells draw
49.40 mW against 43.57 mW in sign-off's window. The memories draw 15.55 mW by
their Liberty, against 17.68 mW, and copies B 8.62 mW against 14.63 mW. The
same sweep with that table (``make grid-sweep-own``, 84.95 mW) read 1.795%
VDD and 2.362% VSS at release 1.1's landing. That is +1.60 mV on VDD, whose
worst place is among the standard cells, and -1.70 mV on VSS, whose worst
place is the east memory.

Over the whole sweep, that window put 172 of 240 R0 landings and 177 of 240
MX landings above 2.0%, and 4 and 2 above 3.0%. The worst landings were
3.32% (R0) and 3.12% (MX), both on VDD. So the drop rests on the workload
window by about 10% either way, and the memories' power is an estimate in
any window (integration notes, section *Estimates*). This is listed as a
weakness of every drop figure here.

Table by landing
----------------

The tables below are written by ``scripts/ir_table.py`` from the sweep's
table (``build/grid/sweep/landings.csv``, sign-off's power, run of 07:07 on
2026-12-24 on ``ac99e82``'s scripts). Each cell gives VDD/VSS in percent of
0.70 V, in bold where the larger rail is above the 2.0% share. The landing
is the chip's offset (ox, oy) of the VDD grid. The CSV file also gives each
rail's points, its worst place and, for each landing, the larger rail. A
landing with ox from 10 to 20 leaves VSS three columns on the die, and one
with ox from 35 to 45 leaves VDD three. The block reads up to 3.52% (R0) and
3.33% (MX) there.

R0, VDD/VSS drop in percent, in bold above 2.0%:

.. list-table::
   :header-rows: 1

   * - oy \\ ox
     - 0
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - 35
     - 40
     - 45
   * - 0
     - **2.22/1.32**
     - **2.10/1.41**
     - **1.97/2.42**
     - **1.96/2.05**
     - 1.98/1.82
     - 1.99/1.78
     - **2.02/1.53**
     - **2.89/1.41**
     - **2.61/1.37**
     - **2.41/1.31**
   * - 5
     - **1.40/2.04**
     - **1.27/2.08**
     - **1.19/3.10**
     - **1.18/2.90**
     - **1.20/2.67**
     - **1.30/2.58**
     - **1.25/2.36**
     - **2.31/2.17**
     - **1.97/2.05**
     - **1.58/2.05**
   * - 10
     - 1.51/1.60
     - 1.37/1.66
     - **1.30/2.56**
     - **1.24/2.37**
     - **1.29/2.13**
     - **1.39/2.08**
     - 1.37/1.84
     - **2.32/1.63**
     - **2.02/1.59**
     - 1.72/1.57
   * - 15
     - 1.84/1.80
     - 1.69/1.83
     - **1.57/2.79**
     - **1.52/2.59**
     - **1.56/2.35**
     - **1.66/2.28**
     - **1.65/2.05**
     - **2.62/1.84**
     - **2.32/1.78**
     - **2.05/1.78**
   * - 20
     - 1.39/1.97
     - 1.27/1.91
     - **1.19/2.79**
     - **1.10/2.63**
     - **1.13/2.42**
     - **1.28/2.37**
     - **1.24/2.17**
     - **2.28/2.00**
     - 1.96/1.91
     - 1.61/1.92
   * - 25
     - **1.67/2.26**
     - **1.64/2.19**
     - **1.59/3.01**
     - **1.56/2.85**
     - **1.55/2.67**
     - **1.57/2.60**
     - **1.60/2.44**
     - **2.67/2.29**
     - **2.28/2.21**
     - **1.86/2.21**
   * - 30
     - 1.52/1.21
     - 1.34/1.29
     - **1.33/2.24**
     - 1.32/1.89
     - 1.34/1.65
     - 1.38/1.62
     - 1.33/1.36
     - **2.40/1.23**
     - **2.07/1.26**
     - 1.70/1.21
   * - 35
     - 1.74/1.14
     - 1.59/1.24
     - **1.52/2.17**
     - 1.53/1.82
     - 1.55/1.59
     - 1.56/1.56
     - 1.59/1.30
     - **2.52/1.16**
     - **2.20/1.20**
     - 1.95/1.15
   * - 40
     - **2.05/1.06**
     - 1.89/1.17
     - **1.78/2.08**
     - 1.79/1.73
     - 1.82/1.51
     - 1.83/1.49
     - 1.86/1.24
     - **2.77/1.10**
     - **2.48/1.12**
     - **2.25/1.07**
   * - 45
     - **2.82/1.13**
     - **2.71/1.23**
     - **2.57/2.19**
     - **2.51/1.82**
     - **2.48/1.60**
     - **2.50/1.57**
     - **2.54/1.32**
     - **3.52/1.20**
     - **3.25/1.18**
     - **3.05/1.12**

MX, VDD/VSS drop in percent, in bold above 2.0%:

.. list-table::
   :header-rows: 1

   * - oy \\ ox
     - 0
     - 5
     - 10
     - 15
     - 20
     - 25
     - 30
     - 35
     - 40
     - 45
   * - 0
     - **1.42/2.35**
     - **1.28/2.28**
     - **1.19/3.14**
     - **1.16/2.97**
     - **1.20/2.79**
     - **1.30/2.71**
     - **1.25/2.54**
     - **2.36/2.40**
     - **2.01/2.31**
     - **1.62/2.30**
   * - 5
     - 1.45/1.99
     - 1.32/1.93
     - **1.24/2.82**
     - **1.16/2.65**
     - **1.16/2.45**
     - **1.32/2.39**
     - **1.28/2.20**
     - **2.38/2.03**
     - **2.04/1.94**
     - 1.66/1.94
   * - 10
     - 1.37/1.72
     - 1.27/1.73
     - **1.19/2.60**
     - **1.10/2.42**
     - **1.12/2.21**
     - **1.27/2.15**
     - 1.23/1.95
     - **2.27/1.76**
     - 1.94/1.69
     - 1.59/1.69
   * - 15
     - 1.69/1.67
     - 1.53/1.74
     - **1.44/2.73**
     - **1.40/2.53**
     - **1.44/2.27**
     - **1.53/2.19**
     - 1.52/1.93
     - **2.47/1.69**
     - **2.18/1.67**
     - 1.90/1.64
   * - 20
     - 1.58/1.33
     - 1.42/1.42
     - **1.35/2.49**
     - **1.36/2.09**
     - 1.39/1.84
     - 1.46/1.79
     - 1.43/1.52
     - **2.39/1.42**
     - **2.08/1.36**
     - 1.78/1.32
   * - 25
     - **2.28/1.81**
     - **2.15/1.89**
     - **2.01/2.98**
     - **1.99/2.67**
     - **2.02/2.45**
     - **2.03/2.37**
     - **2.07/2.12**
     - **3.02/1.97**
     - **2.71/1.88**
     - **2.50/1.84**
   * - 30
     - **2.15/1.38**
     - 2.00/1.47
     - **1.85/2.41**
     - **1.86/2.11**
     - 1.89/1.90
     - 1.90/1.86
     - 1.94/1.63
     - **2.92/1.47**
     - **2.60/1.45**
     - **2.37/1.40**
   * - 35
     - **2.60/1.09**
     - **2.45/1.20**
     - **2.32/2.12**
     - **2.26/1.78**
     - **2.27/1.55**
     - **2.29/1.52**
     - **2.33/1.27**
     - **3.33/1.12**
     - **3.05/1.15**
     - **2.83/1.10**
   * - 40
     - **2.13/1.06**
     - 1.96/1.15
     - **1.83/2.02**
     - 1.83/1.69
     - 1.86/1.47
     - 1.88/1.44
     - 1.90/1.20
     - **2.90/1.09**
     - **2.60/1.10**
     - **2.35/1.05**
   * - 45
     - 1.55/1.28
     - 1.36/1.36
     - **1.35/2.33**
     - 1.34/1.97
     - 1.36/1.73
     - 1.40/1.69
     - 1.35/1.43
     - **2.44/1.30**
     - **2.10/1.33**
     - 1.73/1.28

Landings where a row or column crosses an edge, the worst of each crossing:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Crossing
     - Landings
     - Worst (ox, oy)
     - VDD/VSS (%)
     - Worst place
   * - MX
     - VDD column off the east die edge (x = 183.664)
     - 10
     - (33.664, 35)
     - **3.33/1.12**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VDD column off the west die edge (x = -0.010)
     - 10
     - (49.99, 35)
     - **2.64/1.09**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VDD column on the east die edge (x = 183.654)
     - 10
     - (33.654, 0)
     - **1.35/2.40**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VDD row off the north strap end (y = 121.789)
     - 10
     - (10, 2.141)
     - **1.51/2.84**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VDD row off the south strap end (y = 2.141)
     - 10
     - (35, 21.789)
     - **3.15/1.30**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VDD row on the north strap end (y = 121.779)
     - 10
     - (10, 2.151)
     - **1.43/2.84**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VDD row on the south strap end (y = 2.151)
     - 10
     - (35, 21.779)
     - **2.57/1.30**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS column off the east die edge (x = 183.664)
     - 10
     - (8.664, 0)
     - **1.18/3.17**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS column off the west die edge (x = -0.010)
     - 10
     - (24.99, 0)
     - **1.30/2.75**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS column on the east die edge (x = 183.654)
     - 10
     - (8.654, 35)
     - **2.39/1.18**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS row off the north strap end (y = 121.789)
     - 10
     - (35, 27.141)
     - **2.86/1.72**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS row off the south strap end (y = 2.141)
     - 10
     - (10, 46.789)
     - **1.90/3.15**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS row on the north strap end (y = 121.779)
     - 10
     - (35, 27.151)
     - **2.86/1.33**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - VSS row on the south strap end (y = 2.151)
     - 10
     - (35, 46.779)
     - **2.81/1.19**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VDD column off the east die edge (x = 183.664)
     - 10
     - (33.664, 45)
     - **3.52/1.20**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VDD column off the west die edge (x = -0.010)
     - 10
     - (49.99, 45)
     - **2.88/1.13**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VDD column on the east die edge (x = 183.654)
     - 10
     - (33.654, 45)
     - **2.54/1.20**
     - VDD: filler (59.51, 16.47)
   * - R0
     - VDD row off the north strap end (y = 121.789)
     - 10
     - (10, 21.789)
     - **1.51/2.84**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VDD row off the south strap end (y = 2.141)
     - 10
     - (35, 2.141)
     - **3.15/1.30**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VDD row on the north strap end (y = 121.779)
     - 10
     - (10, 21.779)
     - **1.43/2.84**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VDD row on the south strap end (y = 2.151)
     - 10
     - (35, 2.151)
     - **2.57/1.30**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VSS column off the east die edge (x = 183.664)
     - 10
     - (8.664, 5)
     - **1.19/3.15**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VSS column off the west die edge (x = -0.010)
     - 10
     - (24.99, 25)
     - **1.57/2.63**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VSS column on the east die edge (x = 183.654)
     - 10
     - (8.654, 45)
     - **2.64/1.21**
     - VDD: filler (160.22, 11.07)
   * - R0
     - VSS row off the north strap end (y = 121.789)
     - 10
     - (35, 46.789)
     - **2.86/1.72**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VSS row off the south strap end (y = 2.141)
     - 10
     - (10, 27.141)
     - **1.90/3.15**
     - VSS: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VSS row on the north strap end (y = 121.779)
     - 10
     - (35, 46.779)
     - **2.86/1.33**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - R0
     - VSS row on the south strap end (y = 2.151)
     - 10
     - (35, 27.151)
     - **2.81/1.19**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)

Worst landings by orientation:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Landings
     - Above 2.0%
     - Above 3.0%
     - Worst (ox, oy)
     - VDD/VSS (%)
     - Worst place
   * - R0
     - 240
     - 170
     - 11
     - (33.664, 45)
     - **3.52/1.20**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)
   * - MX
     - 240
     - 165
     - 11
     - (33.664, 35)
     - **3.33/1.12**
     - VDD: u_energy.g_bank[3].u_copy_b.u_macro (177.30, 16.08)

The crossing table shows the case that DR-29 names. With a VSS row just
below the south strap end, VSS reads 3.15% (R0 at (10, 27.141)), against
2.63% to 2.79% at the 5 um landings around it. The worst landing of all
(3.52%) is a VDD column just off the east die edge: VDD then has three
columns, the east one at x = 132.16 um, so copy B of bank 3 (x = 177.3 um)
lies 45 um from the nearest column and 29 um from the nearest row.

The sweep has a finer structure than its 5 um steps show. Around the rule's
landing, a move of 0.054 um in y changed a rail by up to 0.17% (section
*Landing rule*). The drop there changes in steps, not smoothly. The cause
was not traced. The rule is therefore judged on eleven values of y across
the placement step, and not on the 5 um grid.

Landing rule
------------

The rule must keep four columns of both rails on the die, and MX must map the
landing onto itself or onto one as good. Both rails keep four columns only
for ox from 0 to 8.654 um or from 25 to 33.654 um. MX maps oy onto
123.93 - oy modulo 50, which is oy itself only at 11.965 and 36.965 um.  Any
other oy gives MX copies a different landing, which would need figures of
its own. No such pair was sought, since the two offsets above met the share. Six candidates were judged by
one-off runs of ``scripts/ir_sweep.py --rule`` with sign-off's power, each at every landing
within the placement step (0.054 um in x, 0.27 um in y; the first four at
three values of y, the last two at eleven):

.. list-table::
   :header-rows: 1

   * - Offset (ox, oy) in um
     - Worst VDD
     - Worst VSS
     - Larger
   * - (4.5, 11.965)
     - 1.350%
     - 2.148%
     - 2.148%
   * - (2, 11.965)
     - 1.441%
     - 2.163%
     - 2.163%
   * - (28, 36.965)
     - 1.680%
     - 1.739%
     - 1.739%
   * - (2.5, 36.965)
     - 1.889%
     - 1.570%
     - 1.889%
   * - (4.5, 36.965)
     - 1.744%
     - 1.604%
     - 1.744%
   * - (6.5, 36.965), chosen
     - 1.711%
     - 1.575%
     - 1.711%

At oy = 11.965 VDD has three rows near the memories, but VSS's nearest row
is 25 um farther, and VSS reads above the share. At oy = 36.965 it is the
other way round, with VSS on twelve points. At ox = 6.5 the east VSS column
falls on the strap over copy B of bank 3 (x = 177.16 um). With ox near 28
the east column of VDD is there instead, but VSS then reads more. The first
four rows were computed at three values of y only, so their worst figures may
lie a little low.

The chosen rule at eleven values of y (``make grid-rule``, table copied
from ``build/grid/rule/landings.csv``):

.. list-table::
   :header-rows: 1

   * - oy (um)
     - R0 VDD/VSS (%)
     - MX VDD/VSS (%)
   * - 36.695
     - 1.698/1.527
     - 1.650/1.382
   * - 36.749
     - 1.711/1.526
     - 1.650/1.384
   * - 36.803
     - 1.667/1.575
     - 1.675/1.388
   * - 36.857
     - 1.667/1.568
     - 1.677/1.388
   * - 36.911
     - 1.667/1.560
     - 1.679/1.388
   * - 36.965
     - 1.680/1.388
     - 1.680/1.388
   * - 37.019
     - 1.679/1.388
     - 1.667/1.560
   * - 37.073
     - 1.677/1.388
     - 1.667/1.568
   * - 37.127
     - 1.675/1.388
     - 1.667/1.575
   * - 37.181
     - 1.650/1.384
     - 1.711/1.526
   * - 37.235
     - 1.650/1.382
     - 1.698/1.527

Every x within the step gives the same straps (ox = 6.446 to 6.554). MX at
36.965 + d equals R0 at 36.965 - d, as the rule intends. VSS changes by
0.17% between 36.911 and 36.965, a move of 0.054 um. Both rails stay below
the 2.0% share at every computed landing, so no grid change was tried. The
split of the drop by layer group, which a grid change would start from, was
not made. The worst allowed landing of each rail (VDD 1.711%, VSS 1.575%)
feeds ``signoff/ncal_grid.toml``.

Sign-off of release 1.2
-----------------------

``signoff run signoff/ncal_grid.toml --record -j 7`` on ``213248c`` (release
1.1's layout, each rail fed at its worst allowed landing) gave **SIGNOFF
PASS** with 29 checks passed, and wrote the configuration's figures to
``runs/signoff.csv``. Excerpt::

   PASS  ir           2 of 2 items passed
     drop/VDD 1.7109 % (at most 3), 12 mV at clkbuf_5_0__f__0059_ (59.616, 16.47)
     drop/VSS 1.5749 % (at most 3), 11 mV at clkbuf_5_0__f__0059_ (59.616, 16.2)
   PASS  goals        3 of 3 items passed
     ir_drop_pct 1.7109 (at most 2)
   SIGNOFF PASS ncal_grid: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``ir_drop_pct`` figure is the larger rail (VDD), so the goal judges the
larger one. Sign-off's figures equal those of ``make grid-rule`` at the same
points. Every other figure equals release 1.1's, since the files are the
same. ``make grid-goal-failure`` fed the same configuration at release 1.1's
landing, and the goal failed as it must (``ir_drop_pct 2.6054 (at most 2)``,
power, ir and goals only).

Open points
-----------

- The drop rests on the workload window. Another window of the same workload
  moved it by about 10% either way (section *How far the figures move with
  the workload window*). The memories' power is an estimate.
- Within one placement step the drop changes in steps of up to 0.17%, which
  the 5 um sweep does not resolve. The rule was judged at eleven values of y.
  A landing between them may read slightly above the worst computed figure.
  The cause of the steps was not traced.
- The placement step is taken as the block's site and row (0.054 um and
  0.27 um). A chip with a coarser placement grid must place the copies more
  finely, or have the rule judged over its own step.
- Of the candidate offsets, four were judged at three values of y only.
  Offsets that give MX copies a different landing of their own were not
  sought.
- No split of the drop by layer group was made, since no grid change was
  needed.
- Release 1.2 has no frozen table against release 1.1's database, because
  its files are release 1.1's own and sign-off refuses a start equal to the
  final layout. It keeps release 1.1's table against release 1.0.

Release run
-----------

``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran in a clean clone of
``e2a1b84`` with an empty build folder. It gave **SIGNOFF PASS** for ``ncal``
(29 checks), ``ncal_basis`` (30) and ``ncal_grid`` (30, the record check
included), and make exited 0 after 135 minutes. In ``ncal_grid`` the drop was
1.7109% on VDD and 1.5749% on VSS, as above. ``make grid-rule`` and ``make
grid-sources`` gave the same worst landings and points. Both failure checks
failed as they must. CI passed in a fresh clone of ``e2a1b84`` with an empty
HOME (7 passed, 15 minutes).
