Run 4: clock trees on the run 3 placement
=========================================

The clock tree stages (``flow/cts.tcl``, ``flow/cts_repair.tcl``) were run
on the placed database of run 3 (RTL of commit 2fe749a) at 8 threads. The
tree builder gets the four root nets by name, so it builds exactly one tree on
each of ``core_clk``, ``div2_clk``, ``div4_clk`` and ``ring_clk``:

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 23695 sinks.
   [INFO CTS-0010]  Clock net "div2_clk" has 5038 sinks.
   [INFO CTS-0010]  Clock net "div4_clk" has 1071 sinks.
   [INFO CTS-0010]  Clock net "ring_clk" has 380 sinks.

Three attempts decided the stage.

LVT tree
--------

The first tree used LVT buffers (the flavour of the flops) and clusters of
20 sinks within 40 um. The core tree came out seven levels deep with 1,376
buffers, and its mean arrival at the slow corner was 416.1 ps, over the
350 ps target before any balancing:

.. code-block:: text

   clk_core mean arrival  416.1 ps at the slow corner
   clk_div2 mean arrival  325.0 ps at the slow corner
   clk_div4 mean arrival  311.6 ps at the slow corner

SLVT tree
---------

The tree buffers, the root buffer, the clock multiplexers and the divider
gates were given the SLVT flavour, and the clusters were widened to 30 sinks
within 50 um. The core tree then had six levels and 915 buffers, and a mean
arrival of 338.2 ps. The first balancing loop assumed 20 ps for each delay
buffer, but an RVT ``BUFx4`` in front of a tree root adds about 33 ps, so div2
and div4 overshot the core and the loop then delayed the core as well, to
405 ps. The loop was rewritten to add never more than the gap, RVT buffers
first and SLVT buffers for the rest, with each round correcting the step by
what it measured.

Balanced tree and repair
------------------------

.. code-block:: text

   arrivals after the trees:
     clk_core mean arrival  338.2 ps over 23695 registers
     clk_div2 mean arrival  256.3 ps over  5038 registers
     clk_div4 mean arrival  249.8 ps over  1071 registers
   round 1: clk_div2 81.9 ps early, 2 of BUFx4_ASAP7_75t_R added
   round 1: clk_div4 88.4 ps early, 2 of BUFx4_ASAP7_75t_R added
   round 2: clk_div2 14.4 ps early, 1 of BUFx4_ASAP7_75t_SL added
   round 2: clk_div4 22.7 ps early, 1 of BUFx4_ASAP7_75t_SL added
     clk_core mean arrival  338.2 ps over 23695 registers
     clk_div2 mean arrival  344.8 ps over  5038 registers
     clk_div4 mean arrival  336.1 ps over  1071 registers

The three synchronous clocks end within 8.7 ps of each other at the slow
corner. The first repair attempt found 4,663 hold violations, most of them at
the scan enable pins, because the flow's own input delay on ``scan_en`` counts
from the ideal edge. ``scan_en`` is held in both modes that sign-off times, so
the flow now gives it no hold check after the tree (``flow/open_tree.tcl``).
The repair then found 2,781 endpoints, 1,685 of which fail at the fast corner
timed alone; the rest come from the slow corner's latency that OpenSTA carries
into the fast corner's divided clocks when both corners are loaded. All were
repaired:

.. code-block:: text

   [INFO RSZ-0032] Inserted 10490 hold buffers.
   worst slack max -61.80
   worst slack min 4.44
   cells 170080, SLVT 4.0%
   utilization 57.7%
   clk_core worst setup slack -61.8 ps
        -61.8 ps, depth 35, from u_engine.u_pipeline.full_exchanges[0]$_SDFFE_PP0P_/QN to u_engine.command_claimed[3]$_SDFF_PP0_/D
   clk_div2 worst setup slack -14.4 ps
   clk_div4 worst setup slack 3.1 ps

Setup repair left 10 endpoints on core, all in the engine's queue-room
counters (``command_claimed``, ``proxy_claimed``, ``decision_claimed``), which
add the event's need to the count and compare the sum with the queue depth in
one core cycle, 35 levels. The change that removes this path is in the RTL:
register the claim and compare one cycle ahead with one entry of margin.

The project's clock check, run afterwards on this database with placement
parasitics and each corner timed alone, failed core insertion (399.4 ps at the
slow corner, set by the exchange-table SRAMs on leaf nets; 362.3 ps for the
flops) and passed div2 (390.0 ps), div4 (372.2 ps), the skew within each clock
(74.5 ps core at most) and the crossing skew (68.1 ps at most). Run 6 records
the change that followed. Sign-off timing was not run.
