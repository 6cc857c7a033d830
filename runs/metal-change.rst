Metal-only change of the register reply
=======================================

Release 1.4 is release 1.0 with the register reply left out of the link reset,
made by moving pins of gates that release 1.0's routed database already holds
(specification, section *Release 1.4: the register reply and the trial's abandon in metal*). The
change stage (``make metal``) starts from ``build/ncal/eco.odb``, writes that
database's netlist, finds the rewiring on it with ``flow/metal_change.py``,
moves the pins, routes the touched nets again and writes database, DEF,
netlist, SPEF and GDS into ``build/metal``. The rewiring is committed as
``eco/metal/rewiring.txt``, and ``make metal-rewiring`` holds it equal to what
the stage finds.

How the rewiring was found
--------------------------

The script finds ``u_regbank.ack_rdata[0]`` to ``[15]`` and
``u_regbank.ack_toggle`` by name and reads each register's data input gate.
It knows a gate by its Liberty function, reduced to sum-of-products terms, and
knows a register's own output by following its QN through inverters and
buffers, whatever their names. In the routed database 15 of the reply
registers are SDFHx4 and one SDFHx1, the feedback runs through repair
inverters (``net277``, ``net299`` and others) and the link reset's NOR2 is
SLVT, so none of these could be named in advance. The script found:

* in each reply bit's AND-OR gate, one term made of the bit's own output and
  one other net, the same net ``u_regbank._0856_`` in all sixteen: the select
* the select is driven by NOR2 ``u_regbank._1850_`` of the update condition
  ``u_regbank._0818_`` and ``u_regbank._0545_``, the inverse of the link reset
  ``_0870_``
* beside it AND2 ``u_regbank._1813_`` drives ``u_regbank._0819_``, the update
  condition ANDed with the link reset
* the select has 17 loads, the sixteen hold terms and pin B2 of AO32
  ``u_regbank._1851_``, which drives ``ack_toggle``. That gate's three-input
  term holds ``u_regbank._0819_`` and ``u_regbank._0291_`` (the synchronized
  request) twice, and its two-input term the toggle's own output ``net313``
  and the select.

The rewiring, as ``eco/metal/rewiring.txt`` gives it:

.. list-table::
   :header-rows: 1

   * - Gate
     - Pin
     - Net it leaves
     - Net it joins
   * - ``u_regbank._1850_`` (NOR2x1)
     - A
     - ``u_regbank._0818_``
     - ``u_regbank._0819_``
   * - ``u_regbank._1850_``
     - B
     - ``u_regbank._0545_``
     - ``u_regbank._0819_``
   * - ``u_regbank._1851_`` (AO32x1)
     - A1
     - ``u_regbank._0819_``
     - ``net313``
   * - ``u_regbank._1851_``
     - A2
     - ``u_regbank._0291_``
     - ``u_regbank._0856_``
   * - ``u_regbank._1851_``
     - A3
     - ``u_regbank._0291_``
     - ``_0870_``
   * - ``u_regbank._1851_``
     - B1
     - ``net313``
     - ``u_regbank._0819_``
   * - ``u_regbank._1851_``
     - B2
     - ``u_regbank._0856_``
     - ``u_regbank._0291_``

Before it moves a pin, the script simulates the whole netlist twice on 8,192
random values of every input and register: the rewired data input of each
reply bit must equal release 1.0's where ``_0870_`` is 1 and the bit's own
output where it is 0, the toggle's next state must not change, and no net but
the select and the sixteen data inputs may change. It reports 17 changed nets.
The same script on release 1.0's synthesis (``build/ncal/synth.v``) finds the
same gates and pins, with ``_0487_`` as the toggle's own output, and writes
the reference ``build/metal/synth_metal.v``. On the grade's routed database,
whose register bank is release 1.1's, it stops (``make metal-stop-failure``)::

    metal change: STOP u_regbank.ack_rdata\[0\]$_DFFE_PP_: D gate u_regbank._2822_ (AO331x1_ASAP7_75t_L) has 0 terms of the own Q and one select, expected 1

Routing
-------

The fourteen old and new nets of the seven pins are seven nets. Their wires
were destroyed between ``global_route -start_incremental`` and
``-end_incremental``, and ``detailed_route`` routed them on M2 to M7 with the
rest left in place. The router's first pass left one violation, which its
repair cleared by moving the wire of one neighbour, ``u_regbank._0823_``, in
shape but not in length, so sign-off counts 8 nets rerouted. The stage ends
with no cell added, removed, moved or resized among the 404,688 instances with
fill, taps and macros, and with no router violation. From its own log
(``build/metal/metal.changes.txt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Wire after (um)
   * - ``u_regbank._0818_``
     - 0.86
     - 0.77
   * - ``u_regbank._0819_``
     - 2.72
     - 3.31
   * - ``u_regbank._0545_``
     - 1.04
     - 0.54
   * - ``net313``
     - 0.22
     - 0.25
   * - ``u_regbank._0291_``
     - 0.59
     - 1.08
   * - ``u_regbank._0856_``
     - 13.05
     - 13.20
   * - ``_0870_``
     - 10.16
     - 12.15

The whole stage ran in under a minute at 8 threads. ``make
metal-mask-layers`` compares release 1.0's and release 1.4's GDS layer by
layer and finds six layers that differ, V1, M2, V2, M3, V3 and M4, all within
(108.8, 72.8) to (114.4, 77.6) um, and no base layer. The same comparison with
release 1.1's GDS fails on Gate, GCut, Active, LIG, LISD, V0 and the implants
(``make metal-mask-layers-failure``).

Timing of the rewired gates
---------------------------

``make metal-paths`` times the worst setup and hold paths through the two
gates' outputs and on the eight rerouted nets, in both releases with each
layout's own extraction. The select gains a level of logic (the AND2 ahead
of the NOR2), so the worst path through it lost 32.4 ps at SS. Every path
through the change keeps over 169 ps of setup and 34 ps of hold, far from the
block's worst paths, so no routing was mended. Functional mode, excerpt:

.. list-table::
   :header-rows: 1

   * - Through
     - Corner
     - Setup 1.0 (ps)
     - Setup 1.4 (ps)
     - Hold 1.0 (ps)
     - Hold 1.4 (ps)
   * - ``u_regbank._1850_/Y`` (select)
     - SS
     - 257.42
     - 225.06
     - 186.35
     - 181.38
   * - ``u_regbank._1851_/Y`` (toggle)
     - SS
     - 288.27
     - 256.21
     - 76.32
     - 81.16
   * - ``_0870_`` (link reset)
     - SS
     - 174.36
     - 169.47
     - 112.26
     - 115.17
   * - ``u_regbank._1850_/Y``
     - FF
     - 520.91
     - 503.34
     - 92.66
     - 91.09
   * - ``u_regbank._1851_/Y``
     - FF
     - 540.26
     - 521.55
     - 34.57
     - 36.99

Shift mode shows the same hold figures within 9 ps (the worst, 149.28 to
140.54 ps on ``u_regbank._0818_`` at SS) and over 4.3 ns of setup.

Proofs
------

``make metal-synthesis-equivalence`` proved the reference equal to the patched
RTL (EQUIVALENT, exit 0) in 47 minutes, against about one minute for release
1.1's reference. Both runs take the hints of their own RTL's synthesis. A run
with release 1.0's hints, whose netlist is the reference's but for seven pins,
had not ended after 20 minutes and was stopped. The failure case,
release 1.0's own synthesis against the patched RTL
(``make metal-synthesis-equivalence-failure``), ended NOT-EQUIVALENT (exit 1)
in 11 minutes with a difference at the output ``reg_rdata[0]`` (the prover's
lines are in the tools notes)::

    equivalence: FAIL as expected, the netlist differs from the RTL (/var/cache/ncal-build/ncal/synth.v)

Whole sign-off runs
-------------------

The first whole run of ``ncal_metal`` (``signoff run signoff/ncal_metal.toml
-j 7``, on the layout of ``177c96a``) passed 29 checks and failed only
``record``, since the configuration had no recorded figures yet. The second,
with ``--record`` on the same commit's layout built again, gave SIGNOFF PASS
with 29 checks and wrote the figures to ``runs/signoff.csv`` (25 minutes)::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed, 1469 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ncal_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (recorded)
     - Release 1.4 (recorded run)
   * - setup slack, both modes, SS and FF
     - +23.3 ps
     - +23.3 ps
   * - hold slack, both modes, SS and FF
     - +3.6 ps
     - +3.6 ps
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 8
   * - wire length
     - 291,778 um
     - 291,781 um
   * - static drop, VDD and VSS
     - 2.60% VSS at release 1.0's landing (on release 1.4's layout)
     - 1.703% and 1.569% at the worst landing of release 1.2's rule

The worst paths of the block are release 1.0's, none of which passes through
the change. ``frozen`` found no change on base layers, ports, pins, pin
order, outline and clock tree, nor on M5 to M9 and V4 to V8.

Landing rule
------------

``make metal-grid-rule`` judged release 1.2's rule, VDD bumps at (6.5 + 50i,
36.965 + 50j) um within the placement step, on release 1.4's layout at 11
values of y in R0 and MX, with sign-off's power (80.36 mW and 2.5 mW a
macro)::

    ir_sweep: present landing R0 (25.0, 25.0): VDD 1.554% (10.88 mV), VSS 2.597% (18.18 mV)
    ir_sweep: rule (6.5, 36.965) +- (0.054, 0.27): 22 landings, worst VDD 1.703% (11.92 mV) at MX (6.446, 37.181), ...
    ir_sweep: rule (6.5, 36.965) +- (0.054, 0.27): 22 landings, worst VSS 1.569% (10.99 mV) at MX (6.446, 37.127), ...
    ir_sweep: rule: both rails at most 2.0% at every landing of the rule

The worst points are release 1.2's, which ``signoff/ncal_metal.toml`` feeds
(``make metal-grid-sources``). Under the project's own workload window on
release 1.4's layout (83.96 mW, ``make metal-grid-rule-own``) the same
landings read up to 1.844% on VDD and 1.716% on VSS, still within 2.0%, with
0.156% to spare on VDD::

    ir_sweep: rule (6.5, 36.965) +- (0.054, 0.27): 22 landings, worst VDD 1.844% (12.90 mV) at MX (6.446, 37.181), ...
    ir_sweep: rule (6.5, 36.965) +- (0.054, 0.27): 22 landings, worst VSS 1.716% (12.01 mV) at MX (6.446, 37.127), ...

Checks and their failure cases
------------------------------

Each check that release 1.4 adds was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - the stage's structure (``make metal``)
     - the grade's routed database (``make metal-stop-failure``)
     - ``metal change: STOP ... has 0 terms of the own Q and one select``
   * - ``make metal-rewiring``
     - ``eco/metal/rewiring.txt`` with pin A3 left on ``u_regbank._0291_``
     - ``metal-rewiring: FAIL eco/metal/rewiring.txt differs from the stage's rewiring``
   * - ``make metal-synthesis-equivalence``
     - release 1.0's synthesis
     - NOT-EQUIVALENT (exit 1) at ``reg_rdata[0]``
   * - the reply cases
     - release 1.0's RTL, each reset alone (``make metal-reply-failure``)
     - ``BENCH FAIL register 0x13 reads 0x0000 in a read acknowledged at the first reg_clk edge after reg_rst_n fell``, and the same for ``core_rst_n``
   * - ``make metal-mask-layers``
     - release 1.1's GDS (``make metal-mask-layers-failure``)
     - ``mask_layers: FAIL base layers differ: Gate GCut Active LIG LISD V0 SDT SLVT LVT``
   * - ``make metal-lef-compare``
     - release 1.0's abstract with ``dec_valid`` moved 1 um
     - ``lef_compare: FAIL pin dec_valid moved``
   * - ``scripts/metal_paths.py``
     - a folder without logs
     - ``metal_paths: FAIL no logs in ...``
   * - the rule and the point check
     - release 1.0's landing, release 1.0's points, a power table without a
       macro (``make metal-grid-rule-failure``, ``metal-grid-sources-failure``,
       ``metal-grid-sweep-failure``)
     - each fails, as for release 1.2

What failed or went unchecked
-----------------------------

* The first attempt at sign-off's ``design`` failed with 13 bench runs, one
  over the limit of 12, because the reply cases were a run of their own. They
  now run at the end of the ``resets`` run, after a full reset.
* The proof of the reference takes 47 minutes, and its cause was not traced.
* The reply cases use one register, a local read, and one phase of
  ``reg_clk`` against ``core_clk`` for each seed. Gated reads (``SLIP``,
  ``ENTRY0``, ``TAP``) are not cut by a reset in them.
* The mask comparison cannot see a moved macro (the memories are empty in the
  GDS), a flipped symmetric cell or two like cells swapped. Sign-off's
  ``frozen`` covers those on the database. Layers that hold only texts are
  not compared.
* The block holds no spare cells, so a later metal-only change that needs new
  logic would not be possible.
