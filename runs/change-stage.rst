Change stage
============

The change stage (``make eco``) now reads the routed and filled database
``final.odb`` and writes its own files: ``eco.odb``, ``eco.def``, ``eco.v``,
``eco.spef`` and, through ``make gds``, ``eco.gds``. It extracts its own
parasitics with the flow's extraction rules and reads nothing from a sign-off
run's output folder, so its result follows from committed files alone. Before
this change it rewrote ``final.odb`` in place and timed on the sign-off run's
parasitics when they were newer than the database.

The stage repairs slew, setup (margin 0) and hold (margin -0.01 ns, so that
only ends that miss are mended). When the repairs change no cell, the stage
says so and passes the routed database through with its wires, and the
extraction that it timed on becomes ``eco.spef``. When they do change cells,
fill is taken out, the new cells are legalized, nets whose pins changed lose
their wires and are routed again, and fill goes back in.

Run on the layout of commit ``3577daa`` (``make gds``, 8 threads), with scan
chains stitched by clock leaf:

.. code-block:: text

   [INFO RCX-0045] Extract 70745 nets, 638450 pieces of metal, 197119 ccs
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   change stage: no cell changed, so the routed database passes through with its wires
   core_clk  WNS     15.9 ps  TNS        0.0 ps  failing     0

``eco.def`` and ``eco.v`` are byte for byte equal to ``final.def`` and
``final.v``. The stage took about 20 s. The sign-off configuration, the
project's checks, the hand-off views and the layout picture take the change
stage's files.

The flow's own timing reads 15.9 ps of setup slack at SS where the sign-off
run on the same layout reads 23.3 ps. The difference was not traced. The stage was not run on a layout that misses timing in this
round, so its routing path (legalization, rerouting of touched nets and fill)
was last exercised by the earlier form of the stage.
