Run 30: layout of the row counting that counts each row once
============================================================

Commit 9d6e9e1 changed the rows that the grant control's tests read.
Release 1.6 compared the buffer's free count with the rows still promised
to granted writes. The free count falls as ``fc_rx`` writes a frame, but a
write's promise falls only when the engine decides its frame, so the rows
of a granted write's frames that were taken and not yet decided counted
twice. A window frame beyond its own promise was then dropped when another
granted write's data followed it closely. The tests now read the rows that
the engine's decisions leave free: ``fc_rx`` counts each frame's rows into
its event, the data buffer counts the rows returned, and the grant control
adds up the rows of decided frames. The bench's ``hold_follow`` scenario
fails on the RTL of release 1.6 and passes on this RTL (commit 38bdfc8).

The change reaches ``fc_rx``, the event arbiter, the data buffer and the
engine, so every stage from synthesis on is built again. Run 30 is
``make signoff THREADS=12`` in an empty build folder on a machine of 15
cores and 47 GB without swap. Its first start, at 14:18 at commit
9d6e9e1, shared the machine with the bench, the mutants and a simulation
build for the first hour. It was stopped at 15:18 by the shift hold
stage's check at the fast corner at global route (below). The second
start, at 16:01 at commit 9846f64, which changes only that stage's script,
went on from that stage in the same folder. The worktree was moved to
commit 38bdfc8 (bench, plan, specification and README only) during the
detailed route.

Stages
------

Synthesis ended at 14:29, placement at 14:51, the trees at 15:09 and the
global route at 15:13.

.. code-block:: text

                                              run 29 (RTL of 65f8b63)   run 30 (RTL of 9d6e9e1)
   synthesized cells (synthesis report)       154,733                   154,918
   setup after placement, slow                -315.00 ps                -352.06 ps
   tree stage's hold buffers                  3                         7
   shift hold buffers, slow / fast            757 / 1,398               763 / 1,679
   global route wirelength                    1,574,032 um              1,585,284 um
   global route overflow                      none (M2 52.81%,          none (M2 52.96%,
                                              M3 55.23%)                M3 55.43%)
   setup at global route, before / after      -18.97 / +0.48 ps         -36.45 / +0.24 ps
   func hold at global route                  +7.08 ps                  +19.67 ps
   shift hold stage at global route, slow     3 flops, worst +15.65 ps  3 flops, worst +19.99 ps
   shift hold stage at global route, fast     203 flops in 3 rounds,    274 flops in two passes,
                                              -7.55 -> +7.53 ps         -23.37 -> +9.63 ps

The fast corner's shift hold stage opened at -23.4 ps on the address pins
of the two exchange SRAMs, fed from the write-back set register through
the address multiplexer, and buffered them in three rounds. Its
incremental route then ended congested (GRT-0116), so the whole block was
routed again, as on run 26. On the new routes ``addr_in[1]`` of
``u_xtab_way1``, which no round had listed, read -6.1 ps, and the stage's
check stopped the first start. Commit 9846f64 makes the rounds and the
route a pass, and after a whole-block route a second pass queries the
endpoints again. In the second start the first pass again ended in a
whole-block route (279 buffers in three rounds), and the second pass put
22 buffers in front of 20 endpoints below their margins in two rounds,
both SRAMs' ``addr_in[1]`` (-6.1 and -5.5 ps) among them. Its incremental
route ended without congestion, at +9.63 ps.

Detailed routing ended at 17:09 with 0 violations after 8 passes (28,779
after the first, 438 after the second, 26 after the third, then 11, 9, 6,
6 and 0), router peak 26.4 GB, largest resident set 27.1 GB, 1 h 2 min at
the stage's fixed 8 threads. It shared the machine with the bench for 6
minutes.

.. code-block:: text

                                 run 29                    run 30
   ECO slow, setup before/after  -0.66 / +9.22 ps          -30.41 / +9.06 ps (28 swaps)
   ECO slow, hold                +26.24 ps                 +22.09 ps
   ECO fast, hold before/after   +6.62 / +8.06 ps          -2.34 / +7.06 ps (83 swaps)
   ECO shift, hold before/after  +8.06 / +8.06 ps          +4.56 / +7.08 ps (2 swaps)
   ECO check, slow setup         not read                  +9.05 ps

The slow session's worst endpoints were the data buffer's ``list_second``
register, as on run 29. The fast session's misses were D pins of the proxy
queue fed from ``u_pipeline.proxy_data``, mended by swaps of their
launching flops, and its last endpoints stayed at +7.06 ps, below the
8 ps aim.

Sign-off
--------

The sign-off (``signoff run --record`` with 12 jobs, beside the own
checks) started at 17:38 on the GDS of commit 38bdfc8's worktree. By
18:50 it had passed lock, size, placement, structure, design, equiv, bench
(17 of 17), crossings, coverage, electrical, parasitics, slack (39 of 39),
corners, grid, lvs, gatesim (24 of 24), power, macros, mutants, drc (3 of
3), rtl, ir, exceptions, constrained, clocks and sdc, 26 groups, and found
frozen, rebuilt and antenna not applicable; none had failed. The routing
group and the last groups were still running when the machine stopped, at
about 18:50, which ended every run; the build folder, under /var/cache,
did not survive on the machine that replaced it. Run 30 has no verdict.

Own checks seen in the log before the stop: insertion delay 303.8 ps div2
and 305.7 ps div4 at the slow corner; skew 39.1 ps core, 25.2 div2, 22.1
div4 and 6.4 ring (slow); worst register pair of a crossing 39.7 ps; SLVT
4.3% of 158,596 standard cells. The clock check's failing case
(``check-clocks-bad``) failed, as it should.

The next run, run 31, builds commit 38bdfc8 again from an empty folder on
the new machine (``runs/r31-row-count-once-rebuild.rst``).
