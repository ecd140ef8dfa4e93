Runs 24 and 25: the hold buffer work signed off, release 1.5
=============================================================

Run 24 is ``make signoff`` at commit ef240a7, 8 threads, from an empty
build folder, on the machine of runs 22 and 23 (AMD EPYC, 15 cores, 47 GB,
no swap), 2026-12-24, started 01:24. It is the second attempt at the
release that takes the hold buffer waste out of the layout. Against run 23
(commit f7816f6) its flow has:

- the reorder fix of commit bc184e7 (no buffer shared with function moves);
- fast-corner hold margins of 12 ps in both modes (8 ps aim plus the
  worsening that 1 endpoint in 100 saw), in place of 16 ps;
- the leaf order's walk started at the domain's first scan input, not at the
  clock root, so that each domain's first chain begins near its port;
- a margin of 45 ps (was 30) on scan-input paths at global route, from
  run 23's scan_in[5] path, which read +34.7 ps there and -5.6 ps signed off;
- the ECO's setup swaps aimed at 9 ps (was 1 ps).

Run 24's flow-level shift report after the ECO read the shift mode's hold at
the fast corner at +5.36 ps (``fc_rx_data[89]`` to
``u_fc_rx.input_beat[96]``) and +7.80 ps at a second FC input, below the
8 ps aim, where the func-mode ECO session had left every endpoint at
8.03 ps or more. The two modes share the registers and trees below the
clock multiplexers, but the shift mode's port budgets count from another
reference register. Run 24 was stopped in its sign-off, and commit 433e19e
added a shift-mode ECO session at the fast corner (``flow/eco_shift.tcl``),
first run on a copy of run 24's ECO database: 2 swaps (the two port buffers,
LVT to RVT), +8.03 ps.

Run 25 is ``make signoff`` at commit 433e19e in run 24's build folder,
started 03:23. The stages are stamped by the content of their inputs, which
are the same at both commits up to the ECO's fast session, so it kept run
24's databases up to ``5_3_eco_edit.odb`` and its slow and fast swap lists,
and ran the shift ECO session, the ECO's check, hold and apply sessions,
finish, GDS, the sign-off, the own checks, the views and the layout
reports. No build of commit 433e19e from an empty folder has been made; the
stages that it would share with run 24 were built from an empty folder there.

Stages
------

.. code-block:: text

   stage (end time)                        runs 24/25                          run 23                        run 22 (release flow)
   placement (01:48)                       scan links 67,924 -> 41,483 um      the same                      -
   clock trees, leaf order (01:53)         29,317 of 30,330 links in a leaf    29,317, first register far    20,549 in the final layout
                                           first registers near scan_in        from scan_in[5]
   ring scan clock delay (01:56)           12 x BUFx2 SLVT, gap <= 31.1 ps     the same                      12 x BUFx2 SLVT
   shift hold, slow, margin 6 ps (01:57)   737 HB4xp67                         735                           -
   shift hold, fast, margin 12 ps (01:58)  1,599 HB4xp67                       8,200 (16 ps)                 9,757 BUFx2 (both corners, 15 ps)
   setup stage, slow, margin 6 ps (02:01)  0                                   0                             1,182 BUFx2 (15 ps)
   hold stage, fast, margin 12 ps (02:02)  1 HB4xp67                           4 (16 ps)                     4,501 BUFx2 (15 ps)
   global route (02:06)                    setup +4.20 ps, hold +12.58 ps      +1.45 / +21.31 ps             +2.03 / +15.20 ps
                                           (slow), no overflow, 1,552,694 um   no overflow, 1,569,566 um     no overflow, 1,585,860 um
   shift hold at global route (02:09)      2 SI pins from scan_in (slow),      1 + 8                         2 + 1
                                           23 SI pins and SRAM inputs (fast)
   detailed route (02:59)                  0 violations after 8 passes,        6 passes, 55:57, 27.1 GB      4 passes, 51:41, 27.4 GB
                                           49:22, 26.8 GB
   ECO, slow (03:02)                       route -2.04 ps, 6 setup swaps on    +2.04 ps, no swap             +8.53 ps, no swap
                                           4 cells, +10.74 ps
   ECO, fast (03:05)                       7 endpoints below 8 ps (worst       1 hold swap                   9 hold swaps
                                           +4.22), 6 hold swaps, +8.03 ps
   ECO, shift mode, fast (run 25, 03:26)   2 endpoints, 2 swaps, +8.03 ps      -                             -
   ECO check, slow (run 25, 03:29)         no swap, setup +10.74 ps            -                             -
   GDS (run 25, 03:42)

Result
------

**SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record.** The own checks, their failing cases, the views
with their checks and the layout reports passed in the same ``make
signoff``. Its ``--record`` rewrote ``runs/signoff.csv``, committed with
this record: cell area 25,181.1 to 24,299.3 um2, power 79.7288 to
79.3437 mW, setup +8.529 to +10.736 ps, hold +8.057 to +8.030 ps, wire
length 1,252,500 to 1,230,290 um, and excepted endpoints 286 to 288 with
the same 17 exceptions. Run 23's sign-off, with chains ordered the same
way, also counted 288; the two endpoints were not traced.

.. code-block:: text

   figure                                release (run 21/22)   run 25
   setup func SS / TT / FF (ps)          +8.5/+217/+299        +10.7/+207.9/+293.5
   hold func SS / TT / FF (ps)           +21.8/+17.2/+8.1      +24.0/+18.5/+8.0
   hold shift SS / TT / FF (ps)          +8.7/+8.8/+8.1        +13.3/+11.3/+8.0
   power on the workload (mW)            79.729                79.344
     internal / switching / leakage      61.445/15.938/1.146   61.183/15.816/1.144
   IR drop (worse rail)                  2.13%                 2.04%
   standard cells                        169,335               156,273
   hold buffers, all stages              15,443                2,362
   SLVT share                            4.50%                 4.88%
   insertion core/div2/div4, slow (ps)   314.9/321.7/301.6     311.8/320.1/298.2
   skew core/div2/div4/ring, slow (ps)   41.3/32.7/17.9/6.6    39.4/31.7/14.7/5.6
   worst crossing pair, any corner (ps)  40.8                  34.7
   detailed route                        4 passes, 27.4 GB     8 passes, 26.8 GB

Worst paths
-----------

From ``flow/path_report.tcl`` on the run's ``6_final.spef``, one corner a
session (``runs/r25-paths-*.rpt``):

- clk_core at SS, +10.7 ps: ``u_data_buffer.list_second[1]`` to its own D
  pin, 14 cells and 874 ps of data. Four buffers fan the register's output
  out to 28 and then 32 loads (297 ps), and an and-or chain of ten cells
  follows. The next five core endpoints are the same list registers and the
  read select into ``u_data_buffer.rd_next_row``, up to +15.4 ps.
- clk_div2 at SS, +13.9 ps: ``u_engine.u_pipeline.e1_match_previous[1]`` to
  ``u_grants.slots[8][30]``, 34 cells and 1,798 ps of data in the 2 ns
  period, through select nets buffered to fanouts of 17 to 32 at several
  levels. Eleven of the 20 worst endpoints are such grant slots.
- clk_div4 at SS, +56.8 ps; clk_ring, +3,580 ps.
- Hold at FF, +8.0 ps in both modes: ``u_engine.u_pipeline.proxy_data[79]``
  (div2) to ``u_engine.u_proxy_queue.storage[0][79]`` (core), one AOI21
  between them, left at the ECO's 8 ps. The shift mode's worst hold path at
  SS is ``ring_in_data[12]`` to ``u_ring_node.capture_tag_write``,
  +13.3 ps.

So setup is limited by logic depth and the fanout of a few registers in the
data buffer's list and the engine's grant table, not by the clock trees;
the ECO's threshold swaps brought the route's -2.04 ps up to +10.7 ps with
six swaps on four cells.

Census of run 25's final layout (``make census`` in the run):

.. code-block:: text

     logic (synthesized)                                       108743
     registers and clock gates                                  30350
     clock tree buffers                                          1259
     hold buffers: shift hold stage, shift mode, slow corner      737
     hold buffers: shift hold stage, shift mode, fast corner     1599
     hold buffers: hold stage, func mode, fast corner               1
     hold buffers: global route, shift mode, slow corner            2
     hold buffers: global route, shift mode, fast corner           23
     other repair buffers and gate clones: placement            12059
     other repair buffers and gate clones: setup stage             54
     other repair buffers and gate clones: global route            40
     port buffers                                                1406
     all hold buffers                                            2362
     standard cells                                            156273
     SLVT share of standard cells                                4.88%

     links within one clock leaf                                29317 (of 30330)
     links within one leaf with a buffer                           21
     links across leaves with a buffer                            155
     buffers on links                                             179
     buffers from scan_in ports to the first registers             15

   Power by group in mW (sign-off's instance table, without power.macro_mw)
     group                      internal    switching      leakage        total
     clock tree                    5.488       10.165        0.034       15.686
     registers                    33.609        0.548        0.079       34.235
     hold buffers                  0.040        0.059        0.000        0.099
     other combinational           3.132        4.741        0.129        8.003
     SRAMs                        18.914        0.303        0.902       20.120
     all                          61.183       15.816        1.144       78.144

Targets
-------

.. code-block:: text

   target                                         release        run 25        verdict
   hold buffers, all stages and modes, <= 7,721   15,443         2,362         met (15% of the release's)
   standard cells < 169,335                       169,335        156,273       met
     fewer by >= buffers removed less added       -              13,062        met: 13,081 hold buffers removed,
                                                                               19 other cells added (setup stage +37,
                                                                               global route +4, placement -21, ports -1)
   power on the workload < 79.7 mW                79.729         79.344        met
   setup func SS >= +8.5 ps                       +8.5           +10.7         met
   hold FF >= +8 ps, func / shift                 +8.1 / +8.1    +8.0 / +8.0   met (+8.03 in both)
   router peak < 40 GB at 8 threads               27.4 GB        26.8 GB       met
   other README figures within their limits       yes            yes           met (sign-off, make check-clocks)

The power fell by 0.385 mW: the hold buffers' group went from 0.57 to
0.10 mW, and every other group moved by less than 0.1 mW.

What is not settled
-------------------

- Run 25 reused run 24's stages up to the ECO's fast session; commit
  433e19e has not been built from an empty folder to the end. A partial
  rebuild at commit 6b6db4f (the flow of 433e19e) from an empty folder,
  ``make build/flow/5_3_eco.odb``, started at 05:02 and was stopped at
  06:46 in detailed routing to land this record. Its scan stage and
  placement databases have run 24's md5. From the tree stage on the
  databases differ byte for byte, although the tree stage's DEF is
  identical to run 24's (``write_def`` of both, ``diff`` empty), and every
  log figure up to global route is the same: 737 and 1,599 shift hold
  cells, global route setup -22.30 ps before repair and +4.20 ps after,
  hold +12.58 ps, 1,552,694 um, 23 buffers at the fast shift stage. The
  detailed router's first pass then left 29,614 violations against run
  24's 29,499, so the route does not repeat exactly. Release 1.4's flow
  did repeat to the routed database's md5 (runs 20 and 22); what in the
  databases differs since the tree stage was not found.
- The excepted endpoint count rose by two with the same exceptions, as in
  run 23, so it comes with the new chain order; the endpoints were not
  traced.
- The ring's scan clock delay is still sized on the placement estimates
  over the core registers alone (``flow/shift_tree.tcl``); the shift hold
  stages and the sign-off time the registers behind the div2 and div4
  gates. On the final route the ring registers' mean arrival in the shift
  mode is 329.2 ps against 327.8 ps for the others at the slow corner, and
  198.8 against 214.0 ps at the fast one (``5_3_shift_timing_*.rpt``).
- The hold margins keep 4 to 5 ps of the drift in the ECO's care: run 24's
  fast session found 7 func-mode endpoints below 8 ps and the shift session
  2 more, all mended by threshold swaps.

Files: ``runs/r25-paths-func-slow.rpt``, ``runs/r25-paths-func-fast.rpt``,
``runs/r25-paths-shift-slow.rpt``, ``runs/r25-paths-shift-fast.rpt``
(``flow/path_report.tcl`` on the run's ``6_final.spef``),
``runs/r25-crossing-skew.rpt`` (``make check-clocks`` in the run), and
``doc/figures/groute_congestion.png`` (``flow/congestion_figure.tcl`` on
the run's ``5_1_groute.odb``, reduced to 64 colours).
