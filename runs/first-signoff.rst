First whole sign-off run
========================

The first whole ``signoff run signoff/ncal.toml --record -j 4`` ran on the
routed layout of 06:04 (setup slack +33 ps at SS after routing, from the flow
of the clock-tree and routing stages while they were being written; the flow
itself was committed later), with the RTL, bench and configuration of commit
``0500483`` less the crossing entries. It took 29.6 minutes.

::

   PASS  slack        42 of 42 items passed
   PASS  clocks       28 of 28 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2296 crossings with no [[crossing]] entry
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 8.1934 % (at most 3), 57.4 mV at u_energy.g_bank[2].u_copy_b.u_macro (144.364, 16.08)
           fail drop/VSS: 9.055 % (at most 3), 63.4 mV at u_energy.g_bank[2].u_copy_b.u_macro (144.364, 16.08)
   SIGNOFF FAIL ncal (not signed off): 25 passed; failed: structure, crossings, ir

Setup slack was +33.2 ps and hold slack +5.5 ps over both modes and
corners. Power on the workload was 81.4 mW at TT, with each macro counted at
2.5 mW.

Causes and fixes
----------------

``scan_mode`` is part of the test interface but no cell reads it, since the
chains are selected by ``scan_en`` alone. It is now listed as an allowed
unread input with that reason.

Every crossing was unlisted. The drafts that the run wrote name the Gray
pointers and handshake toggles as synchronisers, the FIFO words and the
handshake's held data as qualified by them, and the four resets as reset
crossings into each domain's synchroniser. Entries with their reasons now
stand in the configuration.

The drop peaks at a macro in the south-east. The macros' M4 supply pins reach
the grid only through the M5 straps that cross them, at a 5.4 um pitch of
0.12 um straps, so each 8.36 um macro is fed by one or two thin straps while it
draws 2.5 mW. The grid over the macros needs denser and wider straps down to
M5 and more vias there.
