Run 6: clock entry and SRAM leaves, tree stage only
===================================================

The project's clock check on run 4's tree (``flow/check_clocks.tcl``, each
corner timed alone, placement parasitics) failed one item:

.. code-block:: text

   clk_core insertion (max)     399.4 ps slow, 278.7 fast, 320.3 typical   limit 350   FAIL
   clk_core, flops only         362.3 ps slow
   clk_div2 / clk_div4          390.0 / 372.2 ps slow                      limit 420   PASS
   skew core / div2 / div4      74.5 / 32.9 / 17.4 ps slow                 limit 80    PASS
   crossing core-div2 / div2-core  66.2 / 68.1 ps slow                     limit 80    PASS
   crossing core-div4 / div4-core  37.0 / 41.3 ps slow                     limit 80    PASS

The latest core registers were the two exchange-table SRAMs, each on a leaf
net about 58 um from its leaf buffer. The clock path of a core flop showed the
rest of the excess:

.. code-block:: text

   59.71 ^ u_clocks.u_core_mux.u_cell/Y (AO22x2_ASAP7_75t_SL)     slew 113 ps
  107.19 ^ wire38778/Y (BUFx12f_ASAP7_75t_SL)
  140.93 ^ u_clocks.u_core_root.u_cell/Y (BUFx16f_ASAP7_75t_SL)
  162.05 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_SL)

The tree builder had moved the root buffer and both divider gates from the
``clk_core`` entry to the middle of their sinks, and the clock net repair then
drove the 90 um from the multiplexer through a repeater. The stage was changed
in three ways (commit 953b4b1): the entry cells are fixed beside ``clk_core``,
each SRAM gets a leaf buffer of its own driven from the level above its nearest
leaf, and the balancing chains stand beside each tree's first buffer, so that
the strong root cell, not a delay buffer, drives the wire from the entry.

A first try hung the SRAMs directly on the level above their leaves. Four of
them shared one net there, and the fast-corner hold at their inputs fell to
-271 ps. A second try placed the balancing buffers at the root cells, where
each drove the long wire and added about 40 ps instead of 20, and the loop
overshot. Both were corrected before the figures below.

The tree stage of the corrected script on run 3's placement, in a scratch
build folder, gave:

.. code-block:: text

   arrivals after the trees:
     clk_core mean arrival  308.8 ps over 23695 registers
     clk_div2 mean arrival  260.1 ps over  5038 registers
     clk_div4 mean arrival  245.0 ps over  1071 registers
   round 1: clk_div2 48.6 ps early, 1 of BUFx4_ASAP7_75t_R added
   round 1: clk_div4 63.8 ps early, 1 of BUFx4_ASAP7_75t_R added
   round 2: clk_div4 14.8 ps early, 1 of BUFx4_ASAP7_75t_SL added
     clk_core mean arrival  308.8 ps over 23695 registers
     clk_div2 mean arrival  301.3 ps over  5038 registers
     clk_div4 mean arrival  302.9 ps over  1071 registers

The core mean arrival fell by 29.4 ps and the three clocks agree within
7.5 ps. The project's clock check on this tree database (placement
parasitics, each corner alone) passed every rule:

.. code-block:: text

   PASS insertion clk_core: latest arrival 347.6 ps at slow, 246.4 ps at fast, 281.3 ps at typical, at most 350
   PASS insertion clk_div2: latest arrival 338.6 ps at slow, 215.2 ps at fast, 259.0 ps at typical, at most 420
   PASS insertion clk_div4: latest arrival 327.8 ps at slow, 214.6 ps at fast, 254.4 ps at typical, at most 420
   PASS skew clk_core: 52.3 ps at slow, 45.4 ps at fast, 47.6 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div2: 43.9 ps at slow, 55.4 ps at fast, 49.4 ps at typical, at most 80
   PASS crossing skew clk_div2 to clk_core: 45.4 ps at slow, 54.8 ps at fast, 49.0 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div4: 22.1 ps at slow, 16.3 ps at fast, 13.1 ps at typical, at most 80
   PASS crossing skew clk_div4 to clk_core: 26.5 ps at slow, 19.2 ps at fast, 16.4 ps at typical, at most 80
   PASS SLVT share: 4.2% of 152393 standard cells, at most 32%

Core insertion now meets its target with 2.4 ps to spare at the slow corner,
against 399.4 ps on run 4's tree. The margin is thin, and extraction after
routing can move it either way. The timing repair after the tree was stopped
in its first pass, because detailed routing of run 5 then needed all of the
machine's memory, so the slack on this tree is not known. Routing in this
session used run 4's tree.
