Run 5: routing of run 4's trees
===============================

Global routing
--------------

``flow/groute.tcl`` routed run 4's database on M2 to M7 with the lower layers
held back (M2 0.35, M3 0.30, M4 to M7 0.20) in 3 minutes 12 seconds, with no
overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              993038        477849           48.12%             0 /  0 /  0
   M3             1589266        818710           51.51%             0 /  0 /  0
   M4             1334994        437331           32.76%             0 /  0 /  0
   M5             1401928        291004           20.76%             0 /  0 /  0
   M6             1096921         74252            6.77%             0 /  0 /  0
   M7             1189324         26636            2.24%             0 /  0 /  0
   Total          7605471       2125782           27.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1562533 um

On global-route parasitics the worst setup slack was -104.3 ps and the worst
hold slack -33.8 ps, at the input pins of the exchange-table SRAMs. Setup
repair on these parasitics ran 25 minutes without finishing its first pass
over 1,512 endpoints, and hold repair of 245 endpoints 15 minutes, because
each move routes again. Both were taken out of the stage and left to the ECO
stage, which works on extracted wires.

Detailed routing
----------------

The first detailed route (12 threads) reached 47 GB, the whole memory of the
machine, in its first pass, and ran on with swap space added by hand. The first
pass took 50 minutes and left 49,380 violations:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0      0    501      0    205      0
   EOL                  0      0   2618      0    571      0    218      0      6
   Metal Spacing      195      0   1159      0   3042      0    295      0     30
   Recheck             25      0   8577      0   5662      0   1295      0    185
   Short                0      1   4082    185   1135     28    419     10    182
   eolKeepOut           0      0  15681      0   1912      0   1053      0     36
   Total wire length = 1247357 um.

Most violations lie on M2 and M3, where the cells' pins are reached. The
second pass had done a tenth of its work after 4 minutes. It was stopped, and
detailed routing was run again with ``DROUTE_END_ITER=1``, meant to keep the
first pass's wires with their violations so that fill, the GDS and the
sign-off could run on a full layout in this session. The router reads the
option as its last pass counted from 0, so it repeated the first pass
(45 minutes 56 seconds, the same 49,380 violations, 47.8 GB at its peak with
swap in use) and went on into the second. That pass would have ended after
the session's landing, so no routed database, fill, GDS or sign-off run on a
layout exists from this session.

What follows from the run:

- The route does not fit the machine at 12 threads: the first pass alone
  needs all 47 GB. The next attempt needs fewer threads or a smaller design.
- The first pass leaves far more violations than a clean route converges from
  in a few passes, almost all on M2 (eolKeepOut 15,681, Recheck 8,577, Short
  4,082). M2 usage was 48% at global routing with a 0.35 reduction. The next
  attempt should reserve more of M2 and M3 at global routing, spread the cells
  of the densest areas, or both, and be judged at global routing and after the
  first pass before it runs on.
- The RTL change to the queue-room counters and run 6's tree, which meets
  insertion, should go into the same next build, so that the long route is
  run once on the design that is meant to be signed off.

Not run: the ECO stage, fill, GDS, views, the own checks on the final netlist
and layout, and the sign-off on a layout.
