Run 29: layout of the window hold rule with unpromised room
============================================================

Commit 65f8b63 changed the engine's drop rule for a window command that is
not released. Run 28's RTL dropped such a write's frame once its rows
exceeded the rows still promised to the write, so a host whose frames were
a little smaller than the login's frame size lost the last frame of each
chunk while the buffer had room. The engine now holds such a frame as long
as the free rows after it still cover every other write's promised rows
and both reserves (the grant control's ``short_rows``). The bench's
``hold_small`` scenario fails on the RTL before that commit and passes on
it (commit b141f3d).

The change reaches the engine's drop decision and the grant control, so
every stage from synthesis on is built again. Run 29 is ``make signoff`` at
commit ba14ce0 (RTL of commit 65f8b63, flow of commit 0da8097) in an empty
build folder, with 12 threads on a machine of 15 cores and 47 GB without
swap. Its first start, at 21:53 on the machine of run 28, reached the
shift hold stage at global route by 23:02 and was cut off with it when that
machine stopped. The second start began at 23:14 on a new machine of the
same kind, from an empty folder, with nothing else running.

Stages
------

Synthesis ended at 23:24, placement at 23:39, the trees at 23:43 and the
global route at 23:58. Detailed routing started at 00:13.

.. code-block:: text

                                              run 28 (RTL of 077aca4)   run 29 (RTL of 65f8b63)
   synthesized cells (synthesis report)       153,587                   154,733
   setup after placement, slow                -311.38 ps                -315.00 ps
   tree stage's hold buffers                  15                        3
   shift hold buffers, slow / fast            821 / 1,374               757 / 1,398
   global route wirelength                    1,571,945 um              1,574,032 um
   global route overflow                      none (M2 52.50%,          none (M2 52.81%,
                                              M3 54.95%)                M3 55.23%)
   setup at global route, before / after      -56.95 / 0.00 ps          -18.97 / +0.48 ps
   func hold at global route                  +7.93 ps                  +7.08 ps
   shift hold stage at global route, slow     3 flops                   3 flops, worst +15.65 ps
   shift hold stage at global route, fast     188 + 4 buffers,          203 flops in 3 rounds,
                                              worst +8.32 ps            -7.55 -> +7.53 ps

The run's stages up to the global route took 44 minutes, against about
70 on run 28's first start, which shared the machine with another run.

Detailed routing ended at 00:57 with 0 violations after 7 passes (30,186
after the first, 576 after the second, 24 after the third, then 1 until
the last), router peak 26.4 GB, largest resident set 27.0 GB, 44 minutes
at the stage's fixed 8 threads (run 28: 7 passes, 1 h 47 min on a machine
shared with another run, peak 26.5 GB).

.. code-block:: text

                                 run 28, second start    run 29
   ECO slow, setup before/after  -5.93 / +9.51 ps        -0.66 / +9.22 ps (2 swaps)
   ECO slow, hold                +23.68 ps               +26.24 ps
   ECO fast, hold before/after   +2.30 / +8.48 ps        +6.62 / +8.06 ps (13 swaps)
   ECO shift, hold before/after  +0.25 / +8.25 ps        +8.06 / +8.06 ps (0 swaps)
   shift reports, hold slow/fast +7.4 / +8.2 ps          +5.4 / +8.1 ps, 0 below 0

The fast session's misses below the 8 ps aim were D pins of the proxy
queue, the login table's write data and one scan input of the register
ring, each mended by a swap of its launching flop to RVT.

Sign-off
--------

The GDS was written at 01:22 and the sign-off ran from then to 02:23 with
12 jobs, beside the own checks and the views:

.. code-block:: text

   SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack     setup/func/SS    +9.217 ps  u_data_buffer.list_second[1] to list_second[4]
             hold/func/FF     +8.062 ps  u_east_sched.u_regen.tail_beat[80] to inserted[1]/SI
             hold/shift/SS    +5.413 ps  ring_in_start to u_ring_node.ring_out_start
             hold/shift/FF    +8.062 ps  as hold/func/FF
   ir        VDD 2.10% (14.7 mV), VSS 2.02% (14.1 mV), at most 3%
   power     79.46 mW on the workload at TT
   clocks    register clock slew 48.7 ps at TT (at most 60), port skew 20.9 ps at SS (at most 50)
   coverage  lines 99.41% (2,196 of 2,209), branches 98.90% (988 of 999)
   mutants   28 of 30 caught, control 20 of 20

The bench and the gate simulations of the synthesized and final netlists
ran every bench test, the ``repairs`` run with the ``hold_small`` scenario
among them. The own checks (clock check, scan shift, four-state, divider
phase, fc_tx handshake, the ECO's slew and hold stops) passed and their
failing cases failed. The census counts 157,816 standard cells, 2,366 of
them hold buffers, and 29,349 of 30,367 chain links within one clock leaf.

The worst shift hold, +5.4 ps at SS on a ring input, lies below the flow's
8 ps aim. Its capture clock arrives at 344.8 ps against the input budget's
reference of 291.0 ps, the error of the ring's scan clock delay that the
README lists. The ECO's shift session times only the fast corner, where
the path has more margin, so nothing repaired it. The sign-off's limit is
0 ps.

This is release 1.6 (commit f273782). The worktree was moved from commit
ba14ce0 to f273782 during the ECO; the two differ only in ``runs/``.
