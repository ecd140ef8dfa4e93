Run 32: release 1.7's RTL and flow with the partial-grant rounds of the bench
==========================================================================

Commit 34c390f adds five rounds of partial grants in an open remote burst to
the bench's ``disk`` run (``tb/plan.rst``, Runs) and changes neither the RTL
nor the flow. Run 32 lays the head out again and runs the whole sign-off
with the new rounds on the RTL, the synthesized netlist and the final
netlist. It is ``make gds THREADS=12`` in an empty build folder at commit
4f35712, started at 10:19 on a machine of 15 cores and 47 GB without swap,
then ``make signoff THREADS=12`` in the same folder at commit 34c390f,
started at 13:05. The stages' inputs are the same at both commits, so the
second make went straight to the sign-off. For the first hour the bench
builds and mutant runs of the new rounds (3 threads each) ran beside the
flow.

Stages
------

Synthesis ended at 10:24, the scan stage at 10:31, placement at 10:47, the
trees at 10:53, the global route at 11:13, the shift hold stage at 11:21,
the detailed route at 12:33, the ECO at 12:52 and the GDS at 13:04. Up to the
shift hold stage at global route every figure that the stages print equals
run 31's (154,918 synthesized cells, setup -352.06 ps after placement,
+0.24 ps and hold +19.67 ps at global route, 1,585,284 um with no overflow).
The detailed route then took 8 passes (28,779 violations after the first,
then 26, 11, 9, 6, 6 and 0), as run 30's did, where run 31's took 7, and
the ECO printed run 30's figures:

.. code-block:: text

                                 run 31                    run 32
   detailed route                0 after 7 passes, 52 min  0 after 8 passes, 72 min 46 s
   router peak / resident set    26.4 / 27.08 GB           26.4 / 27.02 GB
   ECO slow, setup before/after  -32.48 / +9.22 ps         -30.41 / +9.06 ps
   ECO fast, hold before/after   -1.43 / +7.78 ps          -2.34 / +7.06 ps (76 swaps)
   ECO shift, hold before/after  +7.02 / +8.00 ps          +4.56 / +7.08 ps (2 swaps)
   ECO hold check, every swap    +8.00 ps                  +7.06 ps

The detailed route's wall time includes the hour in which the bench
builds ran beside it.

Sign-off
--------

The sign-off started at 13:05 and ended at about 14:22::

   SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

                                      run 31 (release 1.7)         run 32 (commit 34c390f)
   setup func SS / TT / FF            +9.225 / +255.7 / +324.2     +9.055 / +256.4 / +324.6 ps
   hold func SS / TT / FF             +34.1 / +18.0 / +7.998       +32.6 / +17.6 / +7.063 ps
   hold shift SS / TT / FF            +10.3 / +10.8 / +7.998       +10.0 / +10.6 / +7.076 ps
   IR drop                            1.99%                        1.99% (13.9 mV)
   power on the workload (TT)         79.695 mW                    79.699 mW
   standard cells / hold buffers      158,596 / 2,751              158,596 / 2,751
   synthesized cells (sign-off)       154,911                      154,911
   lines / branches covered           99.42% / 98.92%              99.42% / 98.92%
   mutants, all / control             28 of 30 / 20 of 20          28 of 30 / 20 of 20
   east / west bits per core cycle    126.60 / 126.88              126.60 / 126.88
   wirelength (sign-off)              1.25904e6 um                 1.25900e6 um

The worst hold at FF, 7.06 ps in both modes, is
``u_engine.u_pipeline.proxy_data[70]`` through two gates to
``u_engine.u_proxy_queue.storage[3][70]``, a crossing from div2 to core
(``r32-paths-func-fast.rpt``). It is above the specification's 0 and
0.94 ps under the flow's aim of 8 ps. The ECO's fast session walks its
endpoints below 8 ps once, and the hold check after every swap reads
7.06 ps, the same figure as run 30's. The worst setup path at SS is
``u_data_buffer.list_second[1]`` back to itself through 17 cells, at
+9.1 ps (``r32-paths-func-slow.rpt``).

In the sign-off's ``disk`` run on the RTL and its eight runs on the
synthesized and final netlists (three random starts and all ones each),
the five rounds gave no grant with rows for no frame, and one, one, one
and two frames with rows for one, one, two and three frames, the last two
below the largest number that fits (README, Open items).

Own checks in the same make: insertion delay 313.9 / 303.8 / 305.7 ps core
/ div2 / div4 (slow), skew 39.1 ps core, 25.2 div2, 22.1 div4, 6.4 ring
(slow), worst register pair of a crossing 39.7 ps (div2 to core, fast),
every connected pair timed, SLVT 4.3% of 158,596 standard cells; scan
shift of every chain on the final netlist passed; the four-state run, the
divider phase run and the fc_tx handshake check passed, and each failing
case failed as it should. The census counts 2,751 hold buffers: 763 and
1,677 of the shift hold stage at the slow and fast corners, 7 of the
tree's hold stage and 304 of the shift hold stage at global route. The
crossing skew report of this run was not kept in ``runs/``. The layout
picture and the congestion picture in ``doc/figures/`` stay those of
run 31.
