Run 13: make signoff from an empty build folder, without swap
=============================================================

Run 13 is one ``make signoff`` on an empty build folder (``build/`` a new,
empty folder), at commit 27920de (RTL of commit 31fb746), 8 threads, on a
machine of 15 cores and 47 GB with no swap configured (``swapon --show``
empty, ``free`` showing 0 swap), 2026-12-22. It is the first run of the
pass schedule that ``flow/droute.tcl`` now writes out pass by pass.
``make signoff`` was wrapped in ``/usr/bin/time -v``, and a shell loop
sampled ``free -m`` and the largest process every 20 seconds.

Result: **SIGNOFF FAIL for twa_top, 27 checks passed, failed: electrical**
(six pins 1.7 ps of slew over the limit at the slow corner, below). Every
own check and the views passed in the same run. The detailed router
peaked at 26.7 GB without swap.

Stage times
-----------

From the file times of the stage databases and the ``make`` log:

.. code-block:: text

   09:42  make signoff started on the empty folder
   10:13  4_cts.odb            (synthesis to clock trees: 31 min)
   10:19  5_1_shift.odb        (global route and its shift hold stage)
   11:09  5_2_route.odb        (detailed route: 50 min, pin access included)
   11:18  5_3_eco.odb          (ECO: 9 min)
   11:23  6_final.odb, then the GDS
   12:23  sign-off, own checks and views ended (sign-off: 60 min)
   total  2:41:07 wall, 511% CPU, maximum resident set 27,325,160 kB

Detailed route
--------------

The router is stepped pass by pass (``detailed_route -single_step_dr``,
``drt::detailed_route_step_drt``), with windows of 14 global-routing cells
while more than 6,000 violations are left and of 7 cells after that. Each
row is the pass's arguments (window size and offset, maze iterations, costs
of a violation, a marker and a fixed shape, marker decay, rip-up mode,
follow guides) and what the router's log printed at its end:

.. list-table::
   :header-rows: 1

   * - Pass
     - Arguments
     - Violations left, run 13
     - Run 12, stock schedule (7-cell windows)
   * - 0
     - 14 0 3 8 0 8 0.95 1 1
     - 29,547
     - 42,416
   * - 1
     - 14 -7 8 8 32 8 0.95 0 1
     - 500
     - 5,264
   * - 2
     - 7 -2 8 8 32 8 0.95 0 1
     - 19
     - 3,225
   * - 3
     - 7 -5 8 8 32 8 0.95 0 1
     - 3
     - 94
   * - 4
     - 7 0 8 8 32 16 0.95 0 1
     - 2
     - 11
   * - 5
     - 7 -1 8 16 64 16 0.95 0 1
     - 2
     - 11
   * - 6
     - 7 -3 8 16 64 16 0.95 0 1
     - 0
     - 0

Pass 0 took 22 min 57 s and pass 1 13 min 4 s; the router's own peak line
(DRT-0267) read 25,979 MB after pass 0 and 26,685 MB after pass 1, and
stayed there to the end. The memory samples read at most 26.9 GB used on
the machine during the detailed route (10:59:34, the router 26.3 GB), and
0 swap in every sample. Run 12's stock schedule had peaked at 47.8 GB in
its first two passes. The aim of 40 GB without swap is met with 13 GB to
spare, at 8 threads.

The antenna check after routing found nothing to repair, and the design
was routed (``design_is_routed``).

ECO
---

From ``build/flow/logs/eco.log``: the routed database read -12.59 ps of
setup slack at the slow corner (TNS -97.4 ps) and +25.39 ps of hold; the
setup rounds brought it to +1.17 ps. The slew repair by threshold swaps
found one driver over the limit, ``place33335`` (a placement buffer), and
swapped it to ``BUFx5_ASAP7_75t_SL``; its second round found the same
driver and nothing left to swap. The stage's closing report listed six
pins still over, and the stage did not stop on them:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ------------------------------------------------------------
   _267513_/A                            320.00  321.69   -1.69 (VIOLATED)
   _267638_/A                            320.00  321.69   -1.69 (VIOLATED)
   _267516_/A                            320.00  321.53   -1.53 (VIOLATED)
   _209461_/C                            320.00  321.30   -1.30 (VIOLATED)
   _267538_/A                            320.00  321.27   -1.27 (VIOLATED)
   _267829_/A                            320.00  320.35   -0.35 (VIOLATED)

Sign-off
--------

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1515 s
           fail slew/func/SS: 6 pins over; worst _267513_/A 0.3217 ns (at most 0.32), _267638_/A 0.3217 ns (at most 0.32)
           fail slew/shift/SS: 6 pins over; worst _267513_/A 0.3217 ns (at most 0.32), _267638_/A 0.3217 ns (at most 0.32)
   SIGNOFF FAIL twa_top (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A look at the final database (odb, after the run): ``_267513_`` and
``_267638_`` are AND3x1 cells on net ``net33319``, which has 120 pins, one
driver ``place33335`` (BUFx5, SLVT after the ECO) and 119 loads. The cause
is a net of 119 loads behind one buffer, left by the placement repair,
which Liberty and the SDC do not limit by fanout; run 12 passed on the same
placement (the stages up to global routing are unchanged), so its wires
kept the slew just under 0.32 ns and this route's did not. The ECO could
only swap the threshold, and its closing report does not fail the stage.
Neither was changed after this run. The fix is at its cause: a fanout
limit in the repair steps before routing, so that such a net is split, and
an ECO step that upsizes or splits what a swap cannot repair and stops on
a slew left over.

The other figures of the sign-off (``build/signoff/twa_top/report.json``):

.. code-block:: text

   func setup   +1.2 / +264.1 / +337.4 ps   (SS / TT / FF)
   func hold   +25.4 /  +15.7 /   +2.1 ps
   shift setup over +6.6 ns; shift hold +9.6 / +9.9 / +2.1 ps
   power 79.5 mW (workload, TT); IR drop 2.12% (14.8 mV) on the worse rail
   routing: 0 of 169,394 signal nets open, 0 violations, 0 shorts; drc: 258 rules ran

The clock check (own, ``flow/check_clocks.tcl``, in the same run): insertion
314.7 / 322.1 / 303.9 ps (core / div2 / div4, slow corner), skew 41.8 /
33.6 / 19.9 / 5.3 ps (core / div2 / div4 / ring, slow), crossing skew at
most 39.0 ps (div2 to core, slow) over every connected register pair, SLVT
share 4.0% of 167,914 standard cells. The crossing skew report is
``runs/r13-crossing-skew.rpt``. The scan shift flushed all eight chains on
the final netlist.

What this run did not show
--------------------------

- The stages up to global routing were not compared with run 12's by
  checksum in this run, since run 12's build folder is not on this machine;
  an earlier start of this run on another machine, stopped in detailed
  routing when that machine was shut down, had shown ``1_synth.v`` to
  ``5_1_shift.odb`` byte-equal to run 12's.
- The ECO's setup figure equals run 12's to the picosecond (+1.17 ps) on a
  different route; why was not looked into.
- The schedule is the project's own; the router's stock passes that work
  on guides and stubborn tiles are not reachable by stepping, and were not
  needed here.
