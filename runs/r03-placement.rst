Run 3: placement of the RTL with queue credits
==============================================

Between runs 2 and 3 the engine's event arbiter was changed to reserve room in
its output queues by credit counters, and east events were made to wait while
an exchange holds 120 parked frames (commit 2fe749a). The whole flow was run
again from synthesis with ``make place`` at 8 threads. Synthesis took about 13
minutes and placement about 24.

.. code-block:: text

   152123 2.94E+04 cells
   cell area 21961 um2 with scan flops, macro area 8788 um2
   core 231.66 x 254.88 um, aspect 1.100

After global placement and ``repair_design`` the worst path had moved into the
new credit logic:

.. code-block:: text

   -375.475 ... u_engine.decision_claimed\[4\]$_SDFF_PP0_/D

``repair_timing -setup`` in the placement stage brought it to the figures
below, all within the stage's goal:

.. code-block:: text

   cells 158319, SLVT 3.3%
   utilization 56.0%
   clk_core worst setup slack -33.6 ps
        -33.6 ps, depth 35, from u_fc_rx.u_events.entries[219]$_DFFE_PP_/QN to u_engine.command_claimed[3]$_SDFF_PP0_/D
   clk_div2 worst setup slack -6.5 ps
        -6.5 ps, depth 26, from u_fc_rx.u_events.entries[219]$_DFFE_PP_/QN to u_engine.u_pipeline.e0_event[134]$_DFF_P_/D
   clk_div4 worst setup slack 176.9 ps

The worst core path runs from the east event queue through the arbiter's
choice and the claimed-entry counters in one core cycle, 35 levels. Because the
arbiter takes an event only at a div2 edge, the room comparison could be
registered one core cycle ahead with one entry of margin. This was not done in
this run, since the path is within the goal; it is the first RTL change to make
if clock-tree latency or extraction costs more than the remaining margin.

The floorplan check passed every rule on this database (outline 232.74 x 255.96
um, height 1.10 times the width, no cell in the keep-out, the SRAM pairs with
12 um channels, 30,174 scan flops on eight chains). The placement picture in
``doc/figures/placed.png`` is this run's, scaled to 600 pixels.

Not run: the clock tree, routing, hold repair, extraction, and the sign-off
timing at the fast corner.

A rehearsal of the landing checks (``.ci/run`` in a fresh clone of commit
1fa9361, with an empty HOME and an empty build folder) took about 65 minutes
and gave the same placement to the cell and the picosecond (158,319 cells,
-33.6 ps on core), the floorplan check's pass and its failure on the SRAM in
the keep-out, and the same early sign-off result.
