Run 20: the signed-off flow rebuilt on a new machine
====================================================

Run 20 is ``make signoff`` at commit f7bb974 (the flow of run 19), 8
threads, in a build folder that started empty, on a new machine of the
same kind (15 cores of an Intel Xeon at 2.0 GHz, 47 GB, no swap), with
sign-off version 1.6d. It was started to see whether the new machine and
the new sign-off version still give SIGNOFF PASS, and it was stopped in the
sign-off, 9 minutes in, once the ECO's hold repair to 8 ps (commit
bc92021) had been tried on its routed database, so that run 21 could use
the machine. Its sign-off had passed only the placement check by then.

What it shows
-------------

Every stage up to the ECO gave run 19's figures: global route after its
repair setup +2.03 ps and hold +15.20 ps with no overflow, the detailed
route 30,021 / 571 / 17 / 0 violations after passes 0 to 3, and the ECO
setup +8.53 ps at the slow corner, hold -4.51 ps at the fast corner before
its three swaps and +4.30 ps after every swap, as in runs 17 to 19. The
flow's result therefore does not depend on the machine. For later
comparisons the md5 sums of its routed database and ECO result are
``ebbee95773a3276e2ad4bcec13a74493`` (``5_2_route.odb``) and
``56e771be21d8eddec060ca69ce61e030`` (``5_3_eco.odb``).

The machine is slower than that of runs 18 and 19 by a factor of 1.4 to
1.9, stage by stage. The router's peak line (DRT-0267) read 26,815 MB, and
its largest resident set was 27,458,716 kB.

.. code-block:: text

   08:47  make signoff started (the landing checks' function part ran beside it until 08:57)
   09:01  1_synth.v            (synthesis: 13.9 min, run 19: 7.3)
   09:11  2_5_scan.odb         (floorplan to scan: 9.5 min, run 19: 5.9)
   09:31  3_place.odb          (placement: 20.2 min, run 19: 14.3)
   10:02  5_1_shift.odb        (tree to global route: 30.6 min)
   11:33  5_2_route.odb        (detailed route: 1:30:57, run 19: 50 min)
   11:53  5_3_eco.odb          (ECO: 20 min, run 19: 11)
   12:11  the GDS
   12:20  stopped in the sign-off (placement passed)

Placement on this machine
-------------------------

A trace of the placement log taken every 10 s shows where the stage's time
goes. Of the 14 minutes of timing-driven global placement, the first
timing-driven round (repair of 2,147 nets with 14,427 buffers and the
rebuffering after it, both on one thread) took 7.2 minutes and the second
2.7 minutes; the Nesterov iterations took about 4 minutes. More threads
would therefore shorten the landing checks' placement little.

What was not run
----------------

The sign-off of this run's GDS, the own checks and the views. Run 21
signed off the same routed database with the ECO of commit bc92021.
