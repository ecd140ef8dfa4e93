Run 9: placement of the engine timing changes
=============================================

Run 7's sign-off left five setup misses at the slow corner in the func mode,
all in the engine and the buffers around it:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Miss
     - Path
     - Slack in run 7's sign-off
   * - 1
     - ``u_fc_rx.u_events.entries[219]`` (an R_CTL bit of the east event at the
       queue head) to ``u_engine.command_claimed[3]``, 37 levels
     - -70.3 ps
   * - 2
     - ``u_engine.u_pipeline.e1_match_previous`` to
       ``u_engine.u_pipeline.u_grants.slots``
     - -66.8 ps
   * - 3
     - ``u_fc_rx.u_events.entries`` to ``u_engine.u_pipeline.e0_event``, core
       to div2
     - -62.7 ps
   * - 4
     - into ``u_data_buffer.list_head``
     - -46.3 ps
   * - 5
     - ``u_fc_rx.u_events.entries`` to ``u_engine.proxy_claimed``
     - -27.9 ps

The RTL was changed in the steps below, none of which changes what is seen at
the ports. At each placement below and at the end of the branch the bench
passes with the figures of the frozen RTL (126.85 and 127.07 bits per core
cycle east and west, a transfer-ready latency of 16 core cycles and one
engine event per div2 cycle).

- FC receive queues each east event with its FCP_CMND, FCP_DATA and ABTS
  flags, and a west event claims a command by its ``at_eof`` bit, so the
  arbiter decodes no header. The arbiter's rotating priority uses masks that
  depend only on the last winner, and the event is selected by AND-OR.
- The engine adds a new claim and drops an old one a core cycle after the div2
  edge, and the queue rooms are registers. The cycle after a div2 edge never
  ends on one, so every arbitration sees the same count as before.
- The tag compare runs on the write-back entry, the previous entry and each
  read word at once, and the bypass choice selects the result.
- The engine and the data buffer take their own copies of ``phase[0]``.
- The free list keeps its second row in a register.
- The grant sizing runs for both ways, and the way selects the result.
- The claim counts and rooms are formed with and without the pop, and the
  pop selects.
- The write-back bypass select is registered per way.

Immediate assertions check what the changes rest on: the east flags and
``at_eof`` against the headers, no two div2 edges in consecutive core cycles,
the ``phase[0]`` copies against the counter, and the kept row against the
links. Each was seen to fail on a copy of the RTL with the matching fault.

Placement
---------

Each step was synthesized and placed with ``make THREADS=3
build/flow/3_place.odb``, and so was the frozen RTL as a baseline, because
run 7's figures come from an older synthesis script and a routed layout. The
figures are read from the placed database at the slow corner with ideal
clocks, after the stage's ``repair_timing``, by a query of the worst path
into each register group. The repair stops at zero slack, so a path that it
repaired shows little of its real margin.

.. list-table::
   :header-rows: 1

   * - Placement
     - RTL
     - Worst slack before repair
     - core / div2 / div4 after repair (ps)
     - Miss 1
     - Miss 2
     - Miss 3
     - Miss 4
     - Miss 5
   * - Base
     - commit cd4c495, the frozen RTL, in the same flow
     - -267.1 ps, 1,089 endpoints
     - -27.0 / -0.8 / +159.0
     - -27.0
     - +7.5
     - -0.8
     - +87.8
     - -13.8
   * - A
     - commit 5029db0: class flags, arbiter, claim registers, bypass compare
     - -172.7 ps, 651 endpoints
     - +1.3 / +44.8 / +210.5
     - +10.2 (``command_room`` +1.3)
     - +44.8
     - +90.2
     - +9.5
     - +191.6
   * - B
     - commit bc147e9: A, ``phase[0]`` copies, kept second row
     - -200.1 ps, 564 endpoints
     - -2.4 / +12.0 / +119.0
     - +36.6 (``command_room`` +14.0)
     - +69.9
     - +59.2
     - +169.6 (``list_second`` +56.4)
     - +310.0
   * - C
     - commit 7bd9016: B, grant sizing per way, pop select
     - -149.5 ps, 1,130 endpoints
     - -2.5 / +27.7 / +13.8
     - +179.2 (``command_room`` +160.2)
     - +28.8
     - +63.3
     - +154.1 (``list_second`` +92.5)
     - +227.3
   * - D
     - commit 9752ec5: C, registered bypass select
     - -234.5 ps, 978 endpoints
     - -3.0 / +2.6 / +140.6
     - +117.2 (``command_room`` +160.2)
     - +31.9
     - +117.5
     - +51.0 (``list_second`` +83.0)
     - +167.8

In the baseline the worst paths start at ``u_wan_rx.event_data[118]``, the
head of the west event queue, and run through the header decode, the
arbiter and the claim adders into ``command_claimed`` (33 levels), as in run
7. In A the worst core paths started at ``u_clocks.phase[0]``, whose tree
across the die took about 490 ps before the engine's claim counters and the
buffer's write slot. In B they started at the command queue's read pointer,
through the scheduler's ready into the claim adders. In C miss 2 started at
``wb_exchange``, whose active and way bits formed the bypass select in E1.

D is the RTL at the end of the branch. Its worst paths are no longer those of
run 7:

.. code-block:: text

   clk_core worst setup slack -3.0 ps
        -3.0 ps, depth 15, from u_fc_rx.u_skid.entries[6]$_DFFE_PP_/QN to u_fc_rx.u_skid.entries[142]$_DFFE_PP_/D
   clk_div2 worst setup slack 2.6 ps
         2.6 ps, depth 33, from u_engine.u_pipeline.e1_event[147]$_DFF_P_/QN to u_engine.u_pipeline.u_grants.ahead[3][9]$_DFFE_PP_/D
   clk_div4 worst setup slack 140.6 ps

Against the baseline, miss 1 gains 144 ps, miss 3 118 ps and miss 5 182 ps,
and the total negative slack after repair falls from -107 to -10 ps. Miss 4
now starts at the skid buffer of FC receive: the beat's sof decides the write
ready, the accept and the pop, which fan out through five buffers before the
head's multiplexer. That path is not new, and in B and C it kept more than
150 ps; the loop through the links, which was the baseline's worst path into
``list_head``, keeps 83.0 ps. Miss 2 gains about 24 ps and keeps about 30 ps
in every placement. E1 is one cone from the event and the
tag compare through the decisions into the grant slots and their queue order
(``u_grants.ahead``), 32 to 36 levels, and removing a stage from it moves the
worst path to another branch of the same cone.

The placements differ by tens of picoseconds from run to run on the same
paths (miss 3 is +90.2, +59.2, +63.3 and +117.5 ps over the four), so a
figure here is an estimate, not a margin. Run 7, built from run 3's
placement, ended 37 ps below run 3 on core and 91 ps below it on div2.

Commit dbe210d, which follows D, only reads the per-way words through named
wires so that Icarus elaborates them. It was not placed.

Not run: clock trees, routing, extraction and the sign-off timing, so none of
the five misses is shown removed on a routed layout, and no placement shows
the 80 ps margin that the routed layout would need on each of them.

The landed commit, which carries dbe210d and the synthesis that keeps every
register apart, was then taken through the landing checks' flow part
(``make place``, ``make early``, ``make check-floorplan`` and its failing
case) from an empty build folder. Synthesis gave 153,418 cells
(29,576 um2), placement 157,298 cells at 55.0% with worst setup slack -1.0,
+91.4 and +120.8 ps on core, div2 and div4 after repair, ``signoff run
--early`` passed lock, placement, exceptions, constrained and sdc, and the
floorplan check passed and rejected its failing case. The paths of that
placement were not read.
