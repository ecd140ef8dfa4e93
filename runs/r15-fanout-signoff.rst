Run 15: make signoff from an empty build folder with the fanout limit
=====================================================================

Run 15 is one ``make signoff`` on an empty build folder at commit 3668abf
(frozen RTL of commit 31fb746; the flow of run 13 with the fanout limit of
commit 02a1226), 8 threads, on a machine of 15 cores and 47 GB with no swap
(``swapon --show`` empty), 2026-12-22. ``make signoff`` was wrapped in
``/usr/bin/time -v``, and a shell loop sampled ``free -m`` and the largest
process every 20 seconds.

Result: **SIGNOFF FAIL for twa_top, 27 checks passed, failed: clocks**.
Three register clock pins read 60.646 ps of slew at the typical corner
against the specification's 60 ps, in both modes. The electrical check that
failed run 13 passed: no pin over the 0.32 ns slew limit. Every own check
and the views passed in the same run.

Stage times
-----------

From the file times of the stage databases and the ``make`` log:

.. code-block:: text

   16:19  make signoff started on the empty folder
   16:26  1_synth.v            (synthesis: 6 min 46 s)
   16:30  2_5_scan.odb         (floorplan to scan insertion: 4 min 17 s)
   16:42  3_place.odb          (placement: 12 min 9 s)
   16:56  4_cts.odb            (clock trees, shift tree, repair, hold: 13 min 33 s)
   17:03  5_1_shift.odb        (global route and its shift hold stage)
   17:56  5_2_route.odb        (detailed route: 53 min, pin access included)
   18:04  5_3_eco.odb          (ECO: 8 min)
   18:11  6_final.odb, 18:14 the GDS
   19:13  sign-off, own checks and views ended (sign-off: 58 min 26 s)
   total  2:54:13 wall, 496% CPU, maximum resident set 27,447,708 kB, 0 swaps

Detailed route
--------------

The stepped schedule of ``flow/droute.tcl``, as in run 13, left 30,226 /
493 / 17 / 2 / 2 / 2 / 0 violations after passes 0 to 6 (run 13: 29,547 /
500 / 19 / 3 / 2 / 2 / 0). Pass 0 took 25 min 30 s; the router's own peak
line (DRT-0267) read at most 26,804 MB.

Fanout limit
------------

The fanout limit of 32 split 963 nets at placement (1,404 buffers), the
same figures as run 14, and global route ended at +2.03 ps of setup (core)
and +15.21 ps of hold after its repair, with no overflow, as in run 14. The
ECO's first session read -0.53 ps of setup and no pin over the slew limit
on the extracted route; it made two setup swaps (+2.82 ps after), and the
fast session three hold swaps at SRAM inputs (-3.0, -2.8 and +0.3 ps
before). Five swaps in all.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL twa_top (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       14 of 16 items passed, 2581 s
           fail slew/func/TT: 60.646 ps (at most 60), u_wan_gearbox.wan_tx_count[1]$_SDFFE_PP0P_/CLK; 3 of 30348 pins over
           fail slew/shift/TT: 60.646 ps (at most 60), u_wan_gearbox.wan_tx_count[1]$_SDFFE_PP0P_/CLK; 3 of 30348 pins over

The three pins (``wan_tx_count[1]``, ``wan_rx_ready``, ``rx_lane_valid[1]``
of ``u_wan_gearbox``, 60.3 to 60.6 ps) are loads of
``clknet_leaf_35_div4_clk``, whose BUFx8 (SLVT already) drives 26 registers
in a column 3.2 um wide and 81.0 um tall along the east edge, the driver
near its bottom. The tree builder's clustering (diameter 50 um) left it so
right after the tree (``4_1_tree.odb``); no other of the 1,016 leaves spans
more than 49 um, and the next-highest clock slew of any register is
52.2 ps. A threshold swap cannot mend it: the driver is SLVT, and the
registers' clock pin capacitance differs by 3% between flavours. Commit
10bfbab cuts such a leaf in the tree stage (run 17).

Sign-off figures: func setup +2.8 / +217.6 / +299.0 ps and hold +22.2 /
+16.5 / +2.3 ps (SS / TT / FF); shift setup over +6.5 ns and hold +7.5 /
+8.6 / +2.3 ps; power 79.7 mW on the workload; static IR drop 2.13%
(14.9 mV); 169,311 placed cells, 57.9% utilization; wire 1,252,499 um;
0 router violations, 0 DRC. The clock check of the own checks read
insertion 314.8 / 321.9 / 308.8 ps (core / div2 / div4, slow), skew at most
41.1 ps, crossing skew at most 41.4 ps, SLVT 4.5% of 169,311 cells
(``runs/r15-crossing-skew.rpt``).
