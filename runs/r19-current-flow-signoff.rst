Run 19: the current flow from an empty folder
=============================================

Run 19 is ``make signoff`` at commit 323d193 (frozen RTL of commit
31fb746), 8 threads, on the machine of run 18 (15 cores, 47 GB, no swap),
2026-12-23, in a build folder that started empty, wrapped in
``/usr/bin/time -v``. Its flow adds three things to run 18's, none of
which was meant to change the layout:

- the placement stage can stop after global placement for the landing
  checks (``PLACE_GLOBAL_ONLY``), and the full stage's checks moved into
  a procedure (commit c77ca57);
- a fifth ECO session, ``flow/eco_hold.tcl``, times hold at the fast
  corner with every swap in place and stops the flow on a miss, and
  ``make eco-hold-bad`` shows that stop failing (commit c77ca57);
- ``make signoff`` runs the floorplan check on ``3_place.odb``, keeps the
  four-state and divider logs apart from their failing cases, and runs the
  views' constraint check again after the sign-off, so that it compares
  the delivered SDCs with the record of the same run (commit 323d193).

Result: **SIGNOFF PASS twa_top: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record.** ``make signoff`` exited 0:
every own check, each failing case and the views passed, and the views'
constraint check, run again after the sign-off, found both delivered SDCs
with the SHA-256 values that the sign-off recorded.

Reproduction
------------

``2_5_scan.odb``, ``3_place.odb``, ``4_1_tree.odb``, ``5_2_route.odb``,
``5_3_eco.odb`` and ``6_final.odb`` are the same files (md5) as run 18's,
and the GDS differs from run 18's only in the 249 date fields of its
BGNLIB and BGNSTR records. The stop added to the placement stage and the
new ECO session therefore changed no database. ``--record`` rewrote
``runs/signoff.csv`` with the same content, and the crossing skew report
equals ``runs/r17-crossing-skew.rpt`` below its header.

Stage times
-----------

.. code-block:: text

   00:36  make signoff started (run 18's sign-off still running beside it)
   00:44  1_synth.v            (synthesis: 7.3 min)
   00:49  2_5_scan.odb         (floorplan to scan: 5.9 min)
   01:04  3_place.odb          (placement: 14.3 min)
   01:19  4_cts.odb, 01:27 5_1_shift.odb
   02:17  5_2_route.odb        (detailed route: 50 min)
   02:25  ECO check session, 02:28 fast-corner hold session (2.4 min)
   02:28  5_3_eco.odb          (ECO: 11 min)
   02:34  6_final.odb, 02:38 the GDS
   03:36  sign-off, own checks and views ended; views' SDC check again
   make signoff: 2:59:35 wall, maximum resident set 27,440,688 kB, 0 swaps

Figures
-------

Detailed route: 30,021 / 571 / 17 / 0 violations after passes 0 to 3;
the router's peak line (DRT-0267) read 26,798 MB. The fast-corner hold
session read +4.30 ps with every swap in place, as the sign-off did at FF.
Its failing case read -25.70 ps at ``u_engine.u_xtab_way1.u_macro/addr_in[4]``
with a hold uncertainty of 40 ps and stopped, as it should.

Sign-off: the figures of runs 17 and 18, among them func setup +8.5 ps
(SS), hold +4.3 ps (FF), shift hold +8.7 ps (SS) and +4.3 ps (FF), worst
register clock slew 51.3 ps at TT and static IR drop 2.13% on VDD. The
floorplan check passed on ``3_place.odb``. The passing four-state and
divider-phase logs (``FOUR-STATE PASS``, ``DIVIDER PHASE PASS``) now stand
beside their failing cases' logs.

Run 18's sign-off shared the machine with this run's synthesis to global
route, so those stage times are those of a loaded machine. Nothing else
ran beside it.
