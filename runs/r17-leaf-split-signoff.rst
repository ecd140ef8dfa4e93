Run 17: the leaf cut in the tree stage, SIGNOFF PASS
====================================================

Run 17 is ``make signoff`` at commit 10bfbab (frozen RTL of commit 31fb746),
8 threads, on the machine of run 15 (15 cores, 47 GB, no swap), 2026-12-22,
in a copy of run 15's build folder. The content stamps reused run 15's
synthesis, floorplan, scan and placement databases, which commit 10bfbab
does not touch; the tree stage and every stage after it ran again, as did
the sign-off, own checks and views. ``make signoff`` (after the tree stage,
which ran first on its own at 8 threads) was wrapped in
``/usr/bin/time -v``.

Result: **SIGNOFF PASS twa_top: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record.** ``make signoff`` exited 0:
every own check, each failing case (``make eco-slew-bad`` among them) and
the views passed.

Changes since run 15
--------------------

- ``flow/cts.tcl`` cuts any leaf wider than 50 um (commit 10bfbab): it cut
  ``clknet_leaf_35_div4_clk`` (3.2 x 81.0 um) in two and moved three
  registers to a new BUFx8 SLVT; mean arrivals after balancing 310.4 /
  314.6 / 304.7 ps (core / div2 / div4, slow).
- The ECO's slew repair and its stop on slew left over (commit 66fb498),
  and the shift hold stage's guard on the worst path of all groups
  (commit 8be2d61).

Stage times
-----------

.. code-block:: text

   19:12  tree stage started (alone), 19:20 4_1_tree.odb
   19:21  make signoff started
   19:32  4_cts.odb, 19:40 5_1_shift.odb
   20:37  5_2_route.odb        (detailed route: 57 min)
   20:46  5_3_eco.odb          (ECO: 9 min)
   20:52  6_final.odb, 20:56 the GDS
   21:52  sign-off, own checks and views ended
   make signoff: 2:30:37 wall, maximum resident set 27,440,384 kB, 0 swaps

Figures
-------

Global route after its repair: setup +2.03 ps, hold +15.20 ps, no
overflow. Detailed route: 30,021 / 571 / 17 / 0 violations after passes
0 to 3; the router's peak line (DRT-0267) read 26,797 MB. ECO: setup
+8.5 ps and no slew violator on the extracted route before any swap; three
hold swaps at the fast corner (-4.5 to +4.3 ps); no pin over the slew
limit after the ECO.

Sign-off: func setup +8.5 / +217.3 / +298.9 ps and hold +21.8 / +17.2 /
+4.3 ps (SS / TT / FF); shift setup over +6.5 ns and hold +8.7 / +8.8 /
+4.3 ps; worst register clock slew 51.3 ps at TT (limit 60; run 15 60.6);
power 79.7 mW on the workload; static IR drop 2.13% (14.9 mV); 169,335
placed cells, 57.9% utilization; wire 1,252,500 um; 0 router violations,
0 DRC. Bench, coverage (99.44% lines, 99.16% branches) and mutants (29 of
30) as in run 15.

Own clock check: insertion 314.9 / 321.7 / 301.6 ps (core / div2 / div4,
slow); skew at most 41.3 ps; crossing skew at most 40.8 ps
(``runs/r17-crossing-skew.rpt``); SLVT 4.5% of 169,335 cells.

What this run does not show: it started from run 15's placement, not from
an empty folder. Run 15 built those stages from an empty folder at commit
3668abf, and commit 10bfbab changes no input of them, so an empty-folder
build of 10bfbab runs the same placement stages; that build itself was not
run.
