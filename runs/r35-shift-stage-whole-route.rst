Run 35: the grant RTL of 8ef005b, with whole-block routes in the shift hold stage
================================================================================

Run 34 stopped in the fast corner's shift hold stage at global route, where
the incremental global router failed with GRT-0183 (heap underflow in the
3D maze route) on the net of a new buffer near the east edge
(``r34-grant-rtl-icarus.rst``). Run 35 lays out the same RTL (commit
8ef005b) with the stage changed by commit 0318152. It is ``make gds
THREADS=12`` in an empty build folder at commit 0318152, started at 21:57,
followed by ``make signoff THREADS=12`` in the same folder, on a machine of
15 cores and 47 GB without swap, in the worktree ``/work/rel11`` with its
build folder under ``/var/cache``. A probe of the stage ran beside it for
its first four minutes.

The router failure
------------------

A probe read the database that run 34's probe had written after the fast
corner's first round (run 34's ``5_1_shift_slow.odb`` with the round's 307
legalized buffers), in a session of its own with the global route stage's
layer settings, and routed the whole block: no overflow and no error
(1,597,698 um). The placement with the buffers is routable; what failed
was the incremental router, whose failure left a state in which the
whole-block route of the same session then stopped on GRT-0171 (run 34's
third start).

Commit 0318152 ends the session's incremental route before the first
buffer, with no net to route, and routes the whole block with the global
route stage's settings after each round's legalization, up to four
rounds, each round querying all endpoints on the new routes. On run 34's
``5_1_shift_slow.odb`` the changed stage, run on its own at the fast
corner, buffered 307, 44 and 5 endpoints in three rounds, found none in
the fourth, had no overflow after each route and ended at +7.40 ps of
shift hold (the worst endpoints are D pins of the proxy queue, which the
ECO repairs), in four minutes.

Stages
------

Up to the global route every figure that the stages print equals run
34's: synthesis 156,194 cells, placement ended at 22:18 (161,457 cells,
utilization 56.0%), the tree stages at 22:31 (20 slew violations repaired
with 52 buffers, setup +40.3 ps after the tree stage's repair), the global
route at 22:37 with no overflow (M2 52.94%, M3 55.65%, 1,595,326 um before
its repairs), which repaired 378 slew violations with 758 buffers (run
33: 28 with 55; not traced), setup +1.04 ps and hold +10.50 ps.

The shift hold stage at global route buffered 2 flops at the slow corner
in one round (worst shift hold +13.33 ps before, +22.40 ps after) and, at
the fast corner, 321, 6 and 3 endpoints in three rounds, 325 flops
(+4.15 ps before, +8.52 ps after), with no overflow after any of the four
whole-block routes. It ended at 22:42.

.. code-block:: text

                                 run 33                    run 35
   detailed route                0 after 8 passes, 41 min  0 after 5 passes, 43 min 38 s
   violations after each pass    29,727, 486, 15, 3, 3,    30,939, 540, 13, 1, 0
                                 1, 1, 0
   router peak / resident set    26.48 / 27.12 GB          26.56 / 27.20 GB
   wirelength (router)           not read                  1,270,106 um
   ECO slow, setup before/after  -10.14 / +9.42 ps         -24.31 / +10.55 ps (7 swaps)
   ECO fast, hold before/after   -0.93 / +7.06 ps          +2.59 / +8.33 ps (6 swaps)
   ECO shift, hold before/after  +4.93 / +7.06 ps          +7.24 / +8.33 ps (1 swap)
   ECO check at SS, every swap   setup +9.42, hold +32.69  setup +10.55, hold +21.29 ps, 0 swaps

The detailed route ended at 23:26, the ECO at 23:37 and the GDS at 23:45.

Sign-off
--------

``make signoff THREADS=12`` in the same folder started at 23:45 and went
straight to the sign-off and the own checks, since every stage was up to
date. It ended at 00:38 with every part passed::

   SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

                                      run 31 (release 1.7)         run 35 (release 1.8)
   setup func SS / TT / FF            +9.225 / +255.7 / +324.2     +10.551 / +199.2 / +283.6 ps
   hold func SS / TT / FF             +34.1 / +18.0 / +7.998       +24.5 / +17.3 / +8.331 ps
   hold shift SS / TT / FF            +10.3 / +10.8 / +7.998       +2.0 / +6.9 / +8.331 ps
   IR drop VDD / VSS                  1.99% / 1.98%                2.03% (14.2 mV) / 1.87% (13.1 mV)
   power on the workload (TT)         79.695 mW                    79.797 mW
   standard cells / hold buffers      158,596 / 2,751              159,154 / 2,761 (census)
   synthesized cells (sign-off)       154,911                      156,187
   SLVT share                         4.3%                         4.7%
   register clock slew at TT          47.3 ps                      49.4 ps
   lines / branches covered           99.42% / 98.92%              99.42% / 98.92% (2,223 / 1,005)
   mutants, all / control             28 of 30 / 20 of 20          29 of 30 / 20 of 20
   east / west bits per core cycle    126.60 / 126.88              126.60 / 126.88
   excepted endpoints                 not read                     286
   wirelength (sign-off)              1.25904e6 um                 1.27011e6 um

The worst hold at FF, +8.331 ps in both modes, is
``u_fc_rx.u_events.entries[207]`` to the SI pin of ``u_fc_rx.pending[215]``,
a scan link; the ECO's hold check after every swap read the same +8.33 ps,
above the flow's aim of 8 ps. The worst shift hold at SS, +2.0 ps, is again
run 33's path: ``u_ring_node.u_response_fifo.write_gray[1]``, clocked from
the core tree (291 ps), to the first stage of its pointer synchronizer,
clocked from the ring tree behind the 13-buffer scan delay chain (359 ps).
The ECO's shift session times the fast corner only, where this path is
above 8 ps, so nothing repairs it to the aim at SS. The worst setup path at
SS is ``u_data_buffer.list_second[1]`` to ``list_second[7]`` through 14
cells at +10.6 ps, and the grant control's div2 paths from
``u_grants.last_index[2]`` to ``u_grants.slots`` follow at +17.6 ps
(31 cells; run 33: +10.8 ps). The sign-off's ``disk`` runs on the RTL, its
coverage run and its eight runs on the synthesized and final netlists
(three random starts and all ones each) passed with the exact grant checks
of the six next-grant rounds.

Own checks in the same make: insertion 313.6 / 329.5 / 315.5 ps core /
div2 / div4 at the slow corner, skew 38.8 ps core, 42.3 div2, 38.1 div4,
8.3 ring (slow), worst register pair of a crossing 49.0 ps (core to div2,
slow), every connected pair timed (``r35-crossing-skew.rpt``); scan shift
of every chain on the final netlist passed; the four-state run, the
divider phase run and the fc_tx handshake check passed, and each failing
case failed as it should; the views and their three checks passed, and the
delivered SDCs have the SHA-256 values that the sign-off recorded. The
census counts 2,761 hold buffers: 756 and 1,674 of the shift hold stage at
the slow and fast corners, 1 of the tree's hold stage, and 2 and 328 of the
shift hold stage at global route at the slow and fast corners (that
stage's fast log lists 330 buffers; the difference of two was not
traced). Eight signal nets cross the
keep-out on M5 and M6 and none below M5 (read from ``6_final.def`` with a
script outside the tree).

The worst paths are in ``r35-paths-func-slow.rpt``,
``r35-paths-func-fast.rpt``, ``r35-paths-shift-slow.rpt`` and
``r35-paths-shift-fast.rpt`` (``make paths`` after the sign-off).

Not traced: the global route's slew repair found 378 violations and
inserted 758 buffers here and in run 34 (run 33: 28 and 55); the IR drop
and the setup at TT and FF moved from release 1.7's without a traced cause.
