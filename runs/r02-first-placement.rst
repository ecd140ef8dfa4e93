Run 2: first placement at full size
===================================

The RTL after run 1's changes was synthesized (154,821 cells, 29,052 um2 in
Yosys's count) and taken through the floorplan, macro, pin, power-grid, scan
and placement stages. The floorplan stage sized the core from the cell and
macro area for 53% utilization less the keep-out:

.. code-block:: text

   cell area 21512 um2 with scan flops, macro area 8788 um2
   core 230.04 x 252.72 um, aspect 1.099

The first placement attempt stopped in timing repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clocks.u_div2_gate.u_cell/ENA' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net phase\[0\]

The divider counter's ``phase[0]`` drives the enable of the div2 clock gate
and several hundred data-path loads. The floorplan stage had marked the clock
multiplexers, root buffer and gates dont_touch to keep them through the removal
of the synthesis buffers, and left them so. It now releases them right after
that removal, so that repair can buffer their nets, and the stages were run
again.

After placement, with scan flops, clock gates, 5% OCV and the uncertainties of
the specification at the slow corner, ideal clocks:

.. code-block:: text

   cells 159949, SLVT 3.1%
   utilization 56.0%
   clk_core worst setup slack -4.0 ps
   clk_div2 worst setup slack -4.3 ps
   clk_div4 worst setup slack 67.3 ps
   clk_ring worst setup slack 3910.2 ps
   total negative slack -52 ps at the slow corner

The worst core and div2 paths start at ``u_wan_rx.event_valid``, whose fanout
reaches the engine's E0 event register (32 levels). This is within the stage's
goal (no worse than -50 ps on core, -100 ps on div2, -200 ps on div4), so no RTL
change was made for timing. The layout picture showed the SRAM row in three
face-to-face pairs with 12 um channels, the login SRAM above the exchange
pair's channel and no cells in the keep-out.
