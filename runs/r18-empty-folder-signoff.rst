Run 18: the signed-off flow from an empty folder
================================================

Run 18 is ``make signoff`` at commit c782277 (flow of commit 10bfbab,
frozen RTL of commit 31fb746), 8 threads, on a machine of 15 cores and
47 GB with no swap, 2026-12-22 and 23, in a build folder that started
empty. ``make signoff`` was wrapped in ``/usr/bin/time -v``. It is the
build that run 17 left open: run 17 reused run 15's synthesis to
placement.

Result: **SIGNOFF PASS twa_top: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record.** ``make signoff`` exited 0:
every own check, each failing case and the views passed.

Reproduction
------------

Every database that the flow wrote is the same file, byte for byte, as
run 17's (md5 of ``3_place.odb``, ``4_1_tree.odb``, ``5_2_route.odb``,
``5_3_eco.odb`` and ``6_final.odb``), and ``2_5_scan.odb`` is the same as
run 15's. The two GDS files differ only in 249 records, all of them the
date fields of BGNLIB and BGNSTR (read record by record), so the layout
is run 17's. Run 17's figures therefore stand for this build too, and the
sign-off read them again.

Stage times
-----------

.. code-block:: text

   22:24  make signoff started
   22:30  1_synth.v            (synthesis: 6.4 min)
   22:35  2_5_scan.odb         (floorplan to scan: 4.9 min)
   22:48  3_place.odb          (placement: 13.5 min)
   23:04  4_cts.odb, 23:11 5_1_shift.odb
   00:05  5_2_route.odb        (detailed route: 54 min)
   00:15  5_3_eco.odb          (ECO: 10 min)
   00:21  6_final.odb, 00:25 the GDS
   01:27  sign-off, own checks and views ended
   make signoff: 3:02:29 wall, maximum resident set 27,448,372 kB, 0 swaps

Other work shared the machine: a trial of the landing checks' stopped
placement stage (8 threads) beside the placement stage, a full placement
stage (8 threads) beside the tree stages, a clean-clone run of ``make
check`` beside the detailed route, and from 00:36 run 19's synthesis to
global route beside the sign-off. The stage times are those of a loaded
machine, and the results, read by md5, are not affected.

Figures
-------

Detailed route: 30,021 / 571 / 17 / 0 violations after passes 0 to 3; the
router's peak line (DRT-0267) read 26,805 MB. ECO: setup +8.53 ps and
hold +21.81 ps (slow) on the extracted route before any swap, no slew
violator; three hold swaps at the fast corner (-4.51 ps before them); no
pin over the slew limit after the ECO.

Sign-off, the same figures as run 17: func setup +8.5 / +217.3 / +298.9
ps and hold +21.8 / +17.2 / +4.3 ps (SS / TT / FF); shift setup over
+6.5 ns and hold +8.7 / +8.8 / +4.3 ps; worst register clock slew 51.3 ps
at TT (limit 60); power 79.7 mW on the workload; static IR drop 2.13%
(14.9 mV) on VDD and 2.04% on VSS; 0 routing violations, 0 DRC, LVS
passing; coverage 99.44% of lines and 99.16% of branches; mutants 29 of
30 and 20 of 20. ``--record`` wrote ``runs/signoff.csv`` with the same
content as run 17's. The crossing skew report equals run 17's
(``runs/r17-crossing-skew.rpt``) apart from the SPEF paths in its header.

This closes the open item of run 17: commit c782277, whose flow is that of
commit 10bfbab (tag ``v1.2``), builds from an empty folder without swap to
SIGNOFF PASS, with the router's peak at 26.8 GB and the whole run's
largest process at 27.4 GB.
