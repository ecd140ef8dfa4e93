Run 27: scan input hold at global route, and the layout of the repaired RTL
==========================================================================

Run 26's fourth start failed its sign-off on one shift-mode hold path at the
fast corner, from ``scan_in[2]`` through its input buffer to the SI pin of
chain 2's first flop (-4.9 ps). The shift hold stage at global route
(``flow/groute_shift.tcl``) gives a path from a scan input a margin of 45 ps
and should have buffered it, but it never saw the path.

Cause
-----

The stage read its endpoints from one query of every endpoint below the
port margin, capped at 1000 endpoints, and sorted out the ports' paths
(45 ps) from the flops' (10 ps) afterwards. Two probes on run 26's databases
at the fast corner, one on the global routes after the shift hold stage
(``5_1_shift.odb``) and one on the extracted wires after the ECO
(``5_3_eco.odb``), counted the endpoints and timed each scan input:

.. code-block:: text

   endpoints below 45 ps              53,547 (global route)   54,513 (extracted)
   endpoints below 10 ps              27 (global route)

   scan input   first flop                                  global route   extracted   change
   scan_in[0]   u_wan_rx.fifo_storage[4][68]                    +43.9         +41.3     -2.6
   scan_in[1]   u_wan_rx.fifo_storage[1][16]                    +25.2          +9.2    -16.0
   scan_in[2]   u_fc_rx.pending[122]                            +16.8          -4.9    -21.7
   scan_in[3]   u_east_sched.done_data[19]                      +49.7         +29.2    -20.5
   scan_in[4]   u_data_buffer.frame_words[226][0]               +56.6         +55.5     -1.1
   scan_in[5]   u_ring_node.u_request_fifo.storage[0][45]       +61.2         +36.2    -25.0
   scan_in[6]   u_engine.u_pipeline.e0_event[82]                +18.7         +19.9     +1.2
   scan_in[7]   u_wan_gearbox.tx_taken                          +65.6         +44.2    -21.4

Four scan inputs lay below the port margin and got no buffer. The drift of
up to 25 ps from the global routes to the extracted wires is within the
margin, so the margin stays at 45 ps.

Fix
---

The stage now times the scan inputs' endpoints on their own and the flops'
endpoints in a second query below 10 ps (commit ae8a745). Two attempts came
before it in this run's folder and are part of its history:

- Commit e669222 ran a query with ``-from`` the scan_in ports and the flops'
  query in one expression and read both sets of paths afterwards. OpenSTA
  frees a query's paths at the next query, and the stage crashed with
  signal 11 in ``sta::Path::vertex`` at its first read.
- Commit 4290dbb read each query's paths into a list as it ran. The query
  with ``-from`` the ports then took seconds in the first round, but had not
  ended after 17 minutes in the second, in ``Search::findFilteredArrivals``,
  after the first round's buffers had changed the timing graph. It was
  stopped.
- Commit ae8a745 finds the ports' endpoints through their fanout
  (``get_fanout -endpoints_only``) and times each with ``-to``, which needs
  no filtered arrivals. Both shift hold stages at global route then ran in
  9 minutes.

Run
---

Run 27 is ``make signoff`` in a build folder that ``make signoff`` at
commit a46c37a had filled from empty the same morning (started 05:13, 8
threads, machine of 15 cores and 47 GB without swap) up to the start of its
detailed route. Commit a46c37a has the same stage inputs as ae8a745 up to
the global route. That first make's figures up to there equal run 26's,
stage by stage (154,184 cells in the synthesis report, 848, 1,751 and 9 hold
buffers in the tree stage, 1,588,192 um of global route, setup -29.38 and
+1.35 ps after repair, hold +24.38 ps). Its detailed route was stopped on
the discovery above, and ``make signoff`` at commit ae8a745 then ran every
stage from the shift hold stage at global route on, started at 08:47.

.. code-block:: text

   shift hold at global route, slow   2 buffers (scan_in[2] at +40.7 ps, scan_in[1] at +20.1)
   shift hold at global route, fast   37 pins buffered in two rounds, among them scan_in[0], [1],
                                      [2] and [6]; incremental route GRT-0116, whole block routed
                                      again, no overflow, 1,588,480 um; worst shift hold +6.64 ps
   (run 26: 1 pin at the slow corner, scan_in[1]'s flop, and 33 at the fast one, no scan input)

Detailed routing started at 08:56 and ended at 10:55 with 0 violations
after 8 passes (29,941 after the first, 603 after the second; run 26: 7
passes), router peak 26.4 GB, largest resident set 27.0 GB, 1 h 59 min. The
ECO's slow session read setup -4.22 ps on the extracted wires (run 26:
-10.84) and +9.23 ps after 10 swaps, with hold at +18.85 ps. Its fast session was running at 11:05, when the
make was stopped.

The make was started again at 12:46 in the same folder, at commit 0a5909b,
whose stage inputs are those of ae8a745, and went on from the ECO's fast
session. That session made 39 swaps (worst hold +7.38 ps at the fast
corner). The shift reports on the ECO database gave hold +7.4 ps at the
fast corner with 0 endpoints below 0, and the GDS was written at 13:26. The
sign-off started at 13:26 and passed 26 of its groups:

.. code-block:: text

   PASS  lock         2 of 2      PASS  grid         7 of 7
   PASS  size         2 of 2      PASS  electrical  13 of 13
   PASS  design      14 of 14     PASS  parasitics   3 of 3
   PASS  structure    6 of 6      PASS  corners     11 of 11
   PASS  placement    4 of 4      PASS  slack       39 of 39
   PASS  equiv        6 of 6      PASS  power        4 of 4
   PASS  coverage     3 of 3      PASS  macros      11 of 11
   PASS  crossings    8 of 8      PASS  rtl          7 of 7
   PASS  bench       17 of 17     PASS  ir           2 of 2
   PASS  lvs          7 of 7      PASS  mutants      2 of 2
   PASS  gatesim     24 of 24     PASS  drc          3 of 3
   PASS  exceptions   3 of 3      PASS  clocks      16 of 16
   PASS  constrained 19 of 19     PASS  sdc         22 of 22

The worst hold path in the sign-off's shift report at FF has +7.4 ps
(``u_data_buffer`` to ``u_data_buffer``), and no scan input is among its
five worst paths, so the item that failed run 26 passes. The worst func
hold at FF is also +7.4 ps. The sign-off was in its routing check at
15:10, when the machine's free memory fell to 567 MB beside run 28's
detailed route and a bench build, and the run's process group was stopped
to keep that route alive. The routing check, the record, the own checks
and the views did not end, so run 27 has no verdict.

Not settled
-----------

- The repaired RTL still has no signed-off layout. Run 28 lays out the
  RTL with the window hold limit in rows as well, from an empty folder.
- The port margin of 45 ps rests on the drift measured above, up to 25 ps at
  the fast corner, and on runs 10 and 23 (19 and 40 ps at the slow corner).
  The new buffers on scan_in[0], [1], [2] and [6] were timed on extracted
  wires only as part of the sign-off's slack check above.
- The stage's query of the flops' endpoints below 10 ps keeps its cap of
  1000 endpoints; 27 lay below 10 ps on run 26's global routes.
