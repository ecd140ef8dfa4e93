Run 26: functional repairs of release 1.5, and the first layout run of the repaired RTL
======================================================================================

Release 1.5's RTL (commit ee8b554) had seven functional faults, each seen at
the ports of ``twa_top``. Commits 4df3633, 4fb9117 and e94cac1 mend them, and
the bench's new ``repairs`` run holds one scenario for each (commits 7de5897,
4df3633, 4fb9117, 63d91a3, a89dd0e, 6bbc5e6). Run 26, the layout run of the repaired
RTL, stopped twice before detailed routing and reached its sign-off at its
fourth start: SIGNOFF FAIL on one shift-mode hold path at FF, from a scan
input that the shift hold stage at global route had not timed. Run 27 has
the fix.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault
     - Cause
     - Mend
   * - Frames that a new remote burst covers stay held when its FCP_XFER_RDY
       is taken before the report of the release in flight
     - The transfer branch rewrote the grant slot's release record during the
       release and could issue a second chained release. The report parked
       the frames that the walk left without comparing them with the burst
       end now stored.
     - The report carries the burst end of its walk. An FCP_XFER_RDY taken
       during a release stores the new burst, restarts SEQ_CNT and sets
       ``burst_pending``. The report releases the frames left behind again,
       or else those parked meanwhile.
   * - The whole block stops with several proxied writes and short bursts
     - The scheduler holds a chained release's report until the engine takes
       it, and the arbiter took a report only with room in the 8-entry
       command queue.
     - A chained release keeps its command-queue entry counted until its
       report is taken, and the report's command uses it. Reports are taken
       with no room check.
   * - The rest of a frame cut by a core reset leaves as a frame
     - FC receive keeps no in-frame state, and WAN receive delimits frames by
       eof alone.
     - ``fc_rx`` and the gearbox's west port register drop beats and lanes
       until the first sof after reset.
   * - A tape write with early GOOD is lost when its FCP_XFER_RDY has a bad
       CRC
     - A bad-CRC FCP_XFER_RDY was dropped with no state change, and neither
       the host nor the remote could end the write.
     - It counts as an error of the write, as a bad CRC on the absorbed
       status does, so the stream defers (key 0x4). A released tape write
       whose host is still sending gets no early status after a lost
       FCP_XFER_RDY or FCP_RSP, so its host aborts it.
   * - East traffic stops until a core reset when a younger tape write holds
       120 frames
     - Every east event waited for the hold, and the younger write's data
       cannot be asked for before it is released.
     - Unreleased window commands take no part in the hold. One holds at
       most 119 frames, and further data frames are dropped and counted in
       OUT_OF_ORDER, so its host ends it with an ABTS.
   * - LOGIN_COMMAND 2 for a pair not in the table clears the pair that is
     - The valid bit was cleared at the index without a tag compare.
     - It is cleared only on a hit.
   * - A ring request caught by the start of a core reset gets no answer
     - The push at flit 3 was refused (or wiped) by the core reset's copy of
       the FIFO reset, after the slot had left empty at flit 0.
     - The node holds an error response for the next empty slot.

The interface document's West frames table, Tape streams, Register ring,
OUT_OF_ORDER row and two Limits entries state the mended behaviour, and the
specification the same where it gives these rules. The engine rate,
throughput and latency figures of the bench did not move (east 126.85, west
127.07 bits per cycle, 16 cycles, 1.0 event per div2 cycle).

Tests on the RTL of ee8b554
---------------------------

The bench of commit a89dd0e, built with the RTL of ee8b554 put back (every
other file as committed), fails each scenario run alone
(then ``+test=repair_NAME``, now ``+test=repairs +scenario=NAME``, seed 1).
The first failing lines:

.. code-block:: text

   repair_release_in_flight  [5295] CHECK FAILED left behind, next frame after the report: remote has the
                             write's data up to 2800 after 3000 cycles, expected up to 3200
                             (a pass-through frame still crosses, so only these writes hold their frames)
   repair_report_deadlock    [5017] CHECK FAILED report deadlock: no frame on any port for 2000 cycles,
                             8 writes open: fc_rx valid 1 ready 0, wan_rx valid 0 ready 1, wan_tx_valid 0,
                             fc_tx_valid 0
   repair_cut_frame          [203] CHECK FAILED fc_tx beat (sof 1 eof 0 mask 1111, first word 5ed0006a)
                             after the cut, before any sof on wan_rx
                             [1118] CHECK FAILED counter at 0024 is 1 after the rest of a cut frame, expected 0
   repair_tape_ready_crc     [1662] CHECK FAILED next write after the lost FCP_XFER_RDY: status 00, expected 02
                             [4198] CHECK FAILED STREAMS reads 1 after the stream ended, expected 0
   repair_hold_exit          [1471] CHECK FAILED fc_rx_ready low for 200 cycles after 126 frames of B
                             [3471] CHECK FAILED fc_rx took 0 of A's 4 data frames and not the ABTS for B
                             in 2000 cycles
   repair_login_invalidate   [2177] CHECK FAILED FCP_CMND of the login in the table reached the remote
                             with OX_ID 5a21, expected a proxy OX_ID of set 7b
   repair_ring_reset_edge    [548] CHECK FAILED no answer to read tag 01 within 40 ring cycles of the
                             core reset (8 of 8 cases)

With the mended RTL every scenario passes. The two rounds of
``repair_tape_ready_crc`` on a host-open write that loses its FCP_XFER_RDY or
FCP_RSP were also run alone on the old RTL, with the earlier rounds left out
of a scratch copy of the bench: the write got early GOOD (``[2245] CHECK
FAILED write 0170 got status 00 although its remote frame was lost``) and its
ABTS a local BA_RJT.

The sign-off's design, bench, coverage and mutants checks on the tree of
commit a89dd0e (``signoff run --only lock,design,bench,mutants,coverage -j
4``) passed:

.. code-block:: text

   figure                       release 1.5 (run 25)   tree of a89dd0e
   bench runs                   11, 3.1 s              12, 6.9 s (repairs 1.1 s)
   line coverage                99.44%                 99.41% (2,193 of 2,206)
   branch coverage              99.16%                 98.99% (983 of 993)
   mutants, all modules         29 of 30               28 of 30 (survivors 3 and 23)
   mutants, control logic       20 of 20               20 of 20

A scenario ran first as a run of its own, selected by the run's name, and
then again inside ``repairs``, so Verilator inlined each scenario's code
twice into the bench's initial process. That single function grew from 5.9
to 18.2 MB of C++, and the bench's build took 766 s in the checks above. A
scenario is now chosen by ``+scenario=NAME`` inside ``repairs``, which gave
11.2 MB and a build of 226 s with the twelve runs passing.

Mutant 3 is new. It holds bit 0 of the stream index at 0 in
``lost_tape_frame``, which changes the design only for an entry with no
stream, and then rewrites that entry with its own content (``tb/plan.rst``,
Mutants). It was argued equivalent by reading, not proved. The fc_tx
handshake check script did not pass the bench's include folder to Verilator
and stopped at the first include of the new scenarios; commit 6009f54 mends
it. Its build at -O1 then had not ended after 30 minutes on the final bench,
so commit 3c60a45 builds at -O0: the script passed the twelve runs in
3 min 47 s (FC_TX CHECKS PASS), and its failing case still fired the
assertion on the faulty fc_tx copy.

What the bench leaves out: the release-in-flight order is reached only with a
remote that asks for a burst before the last frame of the burst before has
arrived, because the report of a release now follows its last frame within a
few cycles; only pairs with different remote IDs are tried for the login
invalidation; and the full-buffer stop of several tape streams (below) has no
scenario.

Layout run
----------

Run 26 is ``make signoff`` at commit e94cac1 (the repaired RTL, flow of
433e19e), 8 threads, from an empty build folder, on a machine of 15 cores
and 47 GB without swap, started 2026-12-25 00:42. Its stages ran about twice
as long as run 24's, with bench and mutant checks beside it.

.. code-block:: text

   stage (end time)                       run 26                                run 24 (release 1.5)
   synthesis (01:01)                      154,184 cells in the synthesis report  -
   placement (01:55)                      setup +8.36 ps after repair            -
   clock trees (02:09)                    -                                     -
   shift hold, slow, margin 6 ps          848 hold buffers                      737
   shift hold, fast, margin 12 ps         1,751                                 1,599
   hold stage, fast, margin 12 ps         9                                     1
   global route (02:45)                   no overflow, M2 53.02%, M3 55.33%,    M2 52.42%, M3 54.30%,
                                          1,588,192 um; setup -29.38 ps,        1,552,694 um; -22.30 ps,
                                          +1.35 after repair; hold +24.38 ps    +4.20 after repair
   shift hold at global route, slow       passed
   shift hold at global route, fast       31 buffers (worst -9.9 ps at          23 buffers
   (02:54)                                u_xtab_way0 we_in), then
                                          GRT-0116 on the incremental route

The fast corner's shift hold stage put 31 buffers in front of SI pins and of
the exchange SRAMs' write-enable and write-data pins, and
``global_route -end_incremental`` ended with ``[ERROR GRT-0116] Global
routing finished with congestion``, where the full route of the same block
had no overflow. The incremental router has no overflow rounds. Commit
a89dd0e catches that end and routes the block again with the global route
stage's settings (``flow/groute_shift.tcl``). Run 26 was started again in
its folder at commit a89dd0e at 03:14; its stamps kept every stage up to the
global route and ran the shift hold stages again.

The restart ran the slow corner's stage again (1 buffer, at
``u_wan_rx.fifo_storage[1][16]``) and the fast corner's (31 buffers at 30
pins, 4 of them SI pins and the rest the exchange SRAMs' write pins). The
incremental route again ended with GRT-0116, and the whole block was routed
again in 1 min 20 s with no overflow (1,588,458 um). On those routes one
pin that the stage does not buffer read below zero, and the stage stopped,
as it is written to:

.. code-block:: text

   below the margin, not an SI pin: u_ring_node.u_register_file.request_data_q[23]$_DFFE_PP_/D at -0.6 ps
   Error: groute_shift.tcl, 102 shift hold -0.2 ps at u_ring_node.u_register_file.request_data_q[23]$_DFFE_PP_/D after the buffers

   Startpoint: u_ring_node.u_request_fifo.storage[3][23]$_DFFE_PP_
   Endpoint: u_ring_node.u_register_file.request_data_q[23]$_DFFE_PP_
    196.60  196.60   clock network delay (propagated)     launch, ring registers
    255.33  255.33   clock network delay (propagated)     capture, core register
             -0.23   slack (VIOLATED)

This is the ring FIFO's word into the core's register file, a qualified
crossing in the func mode and a path of the one scan clock in the shift
mode. The ring registers' scan clock comes through the ring delay chain,
which is sized on the placement estimates (an open item of the README),
and here it arrived 59 ps ahead of this core register on the new global
routes of the clock nets. The stage leaves D pins to the ECO, which repairs
the shift mode's hold by threshold swaps, but stops on a negative one.
Commit 6bbc5e6 lets that stage buffer the D pins of the ring FIFO's words,
whose func-mode paths have only the ring crossing's 1 ns bound. Run 26 was
started a third time in its folder at that commit (03:28). The slow stage
put 1 buffer, the fast stage 33 (the FIFO word into ``request_data_q[23]``,
-0.6 ps, among them), the incremental route again ended with GRT-0116, the
block was routed again whole with no overflow (1,588,461 um), and the fast
corner's shift hold read +6.60 ps after the buffers. Detailed routing
started at 03:37 and was in its first pass when that start was stopped.

The fourth start, at commit a46c37a (whose stage inputs are those of
6bbc5e6), began at 05:14 the same day in the same folder, where the stamps
kept every stage up to the shift hold stage at global route. It ran to the
sign-off, beside run 27's first stages:

.. code-block:: text

   detailed route (05:14 to 06:49)   0 violations after 7 passes (29,595 after the first),
                                     router peak 26.6 GB, largest resident set 27.2 GB
   ECO, slow corner                  setup -10.84 ps extracted, +9.60 after 12 swaps
   ECO, fast corner                  hold 60 endpoints below 8 ps, worst -2.82; 39 swaps, +7.97
   ECO, shift mode, fast corner      worst hold -4.94 ps before and after its one swap
   shift report, fast corner         hold -4.9 ps, 1 endpoint below 0, at u_fc_rx.pending[122]/SI
   sign-off                          SIGNOFF FAIL, 27 checks passed, failed: slack (38 of 39 items,
                                     shift hold at FF -4.9 ps); setup +9.6 ps, power 79.463 mW

The failing path is the scan input of chain 2: ``scan_in[2]``, its input
buffer ``scan_in_buffer_23`` (``BUFx2_ASAP7_75t_R``, already the slowest
threshold) and the first flop's SI pin, 30.6 ps later in the tree than the
register from which the port budget counts. The ECO repairs hold by
threshold swaps only, and this path has no cell left to swap. The shift
hold stage at global route gives such paths a margin of 45 ps, but it read
them from one query of every endpoint below 45 ps capped at 1000 endpoints,
and over 53,000 lay below 45 ps there, so it never saw the scan inputs.
Run 27 (``runs/r27-scan-input-hold.rst``) has the probes and the fix. The
top ``make`` of this start was stopped during its sign-off; the sign-off,
the own checks and the views ran on, but the views' second constraint check
and the layout reports did not run.

What is not settled
-------------------

- Run 26 gives the repaired RTL no signed-off layout (run 27 follows).
- The setup slack at global route fell from +4.20 to +1.35 ps after repair
  with the repaired RTL, and the hold buffer counts rose by 111 (slow shift),
  152 (fast shift) and 8 (func). At the sign-off setup read +9.6 ps against
  release 1.5's +10.7, and the workload's power 79.463 mW against 79.344.
- Data held for unreleased window commands still counts against the buffer,
  which hosts that send frames far smaller than their login's frame size can
  fill on several tape streams at once. East traffic then stops until a core
  reset. The interface document's Limits say so, and it is not mended.
