# Bowenite-TWA

Bowenite-TWA is the tape and write acceleration proxy of a SAN extension switch
chip. One block, `twa_top`, sits between the FC port logic of two 64GFC ports and
the FCIP tunnel engine. It answers FCP writes locally with a proxied
transfer-ready, holds the write data in a 16 KB buffer until the remote target
asks for it, and for tape streams returns good status before the remote drive
does, keeping each stream in order and turning a remote error into a deferred
error. It is built flat in ASAP7 at 1.0 GHz with seven SRAM macros, a divided
div2 and div4 clock, an asynchronous register ring and a scan shift mode.

![Routed twa_top](doc/figures/route.png) ![Global-route congestion of twa_top](doc/figures/groute_congestion.png)

The left picture is the routed and filled design of run 35
(`runs/r35-shift-stage-whole-route.rst`), release 1.8, built by `make gds`
and `make signoff` from an empty folder at commit 0318152, as the finish
stage draws it, scaled to 600 pixels by `make figure`. The SRAM row stands
along the south edge in three face-to-face pairs, the login SRAM above the
exchange pair, and the keep-out fills the south-east corner. The right
picture is the same run's global-route congestion
(`flow/congestion_figure.tcl` on `5_1_groute.odb`), with the SRAMs
outlined in white. The global route has no overflow (M2 52.94% and M3
55.65% used); the SRAMs and the keep-out, whose lower layers are blocked,
show as full. The worst paths of that run are in
`runs/r35-paths-func-slow.rpt` (20 worst setup endpoints at SS and the
worst path of each clock), `runs/r35-paths-func-fast.rpt` and
`runs/r35-paths-shift-fast.rpt` (worst hold at FF), and its record says
what limits them.

## Status

Release 1.8 is signed off. Run 35, `make gds THREADS=12` from an empty
build folder at commit 0318152 and then `make signoff THREADS=12` in it,
on a machine of 15 cores and 47 GB without swap, gave **SIGNOFF PASS for
`twa_top`: 28 checks passed** (frozen, antenna, rebuilt, levels, faults
and record not applicable), and every own check, failing case, view and
layout report passed in the same run
(`runs/r35-shift-stage-whole-route.rst`).

Release 1.8 lays out the grant control of commit 1f12f5d, in the form of
commit 8ef005b that Icarus 13 elaborates. At the decision of a data frame
that ends its chunk and asks for the next one, the whole-chunk test and the
whole-frame test add back the promise that this frame gives up, so its rows
count once, as used, as the interface document (Grants) requires. The
window hold rule is unchanged. The bench's `disk` run requires the exact
grant in six rounds, with rows for 0, 1, 1, 2 and 3 frames and for a whole
chunk behind a held `wan_tx` (`tb/plan.rst`, Runs); it fails on the RTL of
release 1.7, and the sign-off ran it on the RTL and on the synthesized and
final netlists. Since commit 799370e the tree stage's and the global
route's slew repairs lift the func constraints' case on `scan_in`, so that
the nets from the scan inputs to the chain heads are repaired. Since commit
0318152 the shift hold stage at global route routes the whole block after
each round of buffers, in place of the incremental router, which had
failed on run 34's placement (GRT-0183; `runs/r34-grant-rtl-icarus.rst`).
No ECO script or metal patch of an earlier layout was needed, so none
stays in the tree for this release.

Against release 1.7, release 1.8 has 159,154 standard cells instead of
158,596, 2,761 hold buffers instead of 2,751, and draws 79.80 mW instead of
79.70 mW on the workload, with setup at +10.6 ps (SS) and hold at +8.3 ps
at FF in both modes (release 1.7: 7.998 ps), which meets the flow's aim of
8 ps. Its shift-mode hold at SS is +2.0 ps (release 1.7: +10.3 ps), on a
ring register's path to its pointer synchronizer, which the ECO does not
time at SS (open items). Its IR drop is 2.03% (release 1.7: 1.99%). Every
figure below is release 1.8's unless marked otherwise.

Runs 33 (commit 799370e) and 34 (commit 8ef005b) came before it. Run 33
signed off the same logic (SIGNOFF PASS, 28 checks), but its own four-state
run stopped, since Icarus 13 aborts on one line of that RTL
(`runs/r33-grant-promise-return.rst`). Run 34 stopped in the shift hold
stage at global route. Run 32 laid release 1.7 out again at commit
34c390f: SIGNOFF PASS, 28 checks (`runs/r32-partial-grant-bench.rst`).

## Releases

Each release is named by the commit whose flow built its layout; the tags
are a convenience that a clone may not carry.

| Release | Commit | Run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | 47d4255 | 10 | not signed off: SIGNOFF FAIL (routing, DRC and LVS on an ECO database that had lost the router's patches; shift hold -11.4 ps at two scan inputs) | the first complete layout: timing closed before routing, a converged route, a threshold-voltage ECO |
| 1.1 | c734532 | 12 | SIGNOFF PASS | shift-mode hold buffers at scan inputs before detailed routing; the ECO writes its database before extraction |
| 1.2 | 10bfbab (tag v1.2) | 17 | SIGNOFF PASS (runs 18 and 19 rebuilt it from an empty folder) | fanout limit of 32, wide clock leaves cut in the tree stage, detailed route below 40 GB |
| 1.3 | 323d193 (tag v1.3) | 19 | SIGNOFF PASS | failing cases' logs kept apart, the views' SDCs held to the sign-off record |
| 1.4 | bc92021 (tag v1.4) | 21 (rebuilt as run 22) | SIGNOFF PASS | the ECO repairs hold to 8 ps |
| 1.5 | 433e19e | 25 (stages up to the ECO from run 24, commit ef240a7) | SIGNOFF PASS | scan chains ordered by clock leaf, shift-mode hold repaired per corner with the gated registers, hold margins from the measured drift, a shift-mode ECO session; 2,362 hold buffers in place of 15,443 |
| 1.6 | f273782 (tag v1.6) | 29 (from an empty folder) | SIGNOFF PASS | eight functional repairs of the RTL (commits 4df3633 to 65f8b63), the data inputs' fanout timed in the shift hold stage at global route |
| 1.7 | 38bdfc8 (tag v1.7) | 31 (from an empty folder) | SIGNOFF PASS | the grant control counts each buffer row once (commit 9d6e9e1); the shift hold stage buffers again after a whole-block global route (commit 9846f64) |
| 1.8 | 0318152 (tag v1.8) | 35 (from an empty folder) | SIGNOFF PASS | the grant tests count the deciding frame's rows once (commits 1f12f5d, 8ef005b); slew repair of the scan inputs' nets (commit 799370e); whole-block routes in the shift hold stage at global route (commit 0318152) |

Run 33 (commit 799370e) passed its sign-off but not its own four-state
run, and run 34 (commit 8ef005b) stopped at global route (Status). Run 30 (commit 9d6e9e1, second start at commit 9846f64) passed 26 groups
of its sign-off, none failed, and had no verdict when its machine stopped
(`runs/r30-row-count-once.rst`). Run 26 (commit e94cac1, the repaired RTL, from an empty folder, restarted
three times in its folder up to commit a46c37a) is not a release: SIGNOFF
FAIL on shift-mode hold at FF (-4.9 ps at a scan input), every other check
passed (`runs/r26-functional-repairs.rst`). Run 27 (commit ae8a745) was
stopped in its sign-off after 26 groups had passed and has no verdict
(`runs/r27-scan-input-hold.rst`). Run 28 (commits 077aca4 to 622dd31) passed
23 groups of its sign-off and had no verdict when its machine stopped
(`runs/r28-window-hold-rows.rst`). Run 23 (commit f7816f6) is not a release: SIGNOFF FAIL. Run 24 (commit
ef240a7) was stopped in its sign-off, since its shift-mode hold at FF read
+5.36 ps in the flow's own report, below the 8 ps aim.

The ECO repairs hold to 8 ps at FF in both modes, since the chip times its
four instances flat and hold inside an ASAP7 block has read 4 to 6 ps worse
there than in the block alone, and setup to 9 ps at SS by threshold swaps.
In release 1.8 the worst hold at FF reads +8.3 ps in the sign-off, in
both modes, from `u_fc_rx.u_events.entries[207]` to the SI pin of
`u_fc_rx.pending[215]`; the ECO's fast session swapped 6 cells and its
check after every swap read +8.33 ps. Setup keeps a thin margin of
+10.6 ps (func, SS). The ECO does not time the shift mode at SS, where the
ring's `u_response_fifo.write_gray[1]` reads +2.0 ps at the first stage of
its pointer synchronizer (open items).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Sign-off: func setup +10.6 / +199.2 / +283.6 ps and hold +24.5 / +17.3 / +8.3 ps (SS / TT / FF); shift setup over +6.4 ns and hold +2.0 / +6.9 / +8.3 ps (release 1.7: setup +9.2 ps, hold 7.998 ps at FF, shift hold +10.3 ps at SS) | run 35, sign-off |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | 313.6 / 329.5 / 315.5 ps at the slow corner, 220.1 / 221.9 / 211.4 at the fast one, 252.2 / 260.2 / 247.8 typical | run 35, `flow/check_clocks.tcl` |
| Skew within each clock | at most 80 ps | 38.8 ps core, 42.3 div2, 38.1 div4, 8.3 ring (slow corner; at most 39.4 at the other corners); register clock slew at most 49.4 ps at TT (limit 60) | run 35, `flow/check_clocks.tcl`, sign-off |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | worst register pair 49.0 / 31.5 / 37.6 ps core to div2, 25.8 / 34.0 / 28.9 div2 to core, 34.0 / 23.8 / 24.9 core to div4, 20.5 / 20.2 / 16.7 div4 to core (slow / fast / typical), every connected pair timed | run 35, `runs/r35-crossing-skew.rpt` |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 310.8 / 307.2 / 305.6 ps core / div2 / div4 after the trees (slow), 5.2 ps apart | run 35, tree stage |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/`; the clock check fails any connected pair left untimed | constraints, run 12 |
| SLVT share | at most 32% of cells | 4.7% of 159,154 standard cells | run 35, `flow/check_clocks.tcl` |
| Static IR drop | at most 3% per rail | 2.03% (14.2 mV) on the worse rail (VDD), 1.87% (13.1 mV) on VSS, fed at 90 bump points a rail (estimate: typical-only SRAM views) | run 35, sign-off |
| Placed cells | about 155,000 (estimate), limit 310,000, `TAPE_STREAMS` 8 to 24 | 159,154 standard cells in the final layout (taps, fillers and decaps left out), 2,761 of them hold buffers; 156,187 synthesized as the sign-off counts them, `TAPE_STREAMS` = 8 | run 35, sign-off, `make census` |
| Outline | 232.74 x 255.96 um, fixed at the freeze (die area 59,500 to 59,650 um2) | 232.74 x 255.96 um, 59,572 um2, 53.2% starting utilization with scan flops | run 12 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow (M2 52.94%, M3 55.65%); detailed route: 0 violations after 5 passes; sign-off routing, DRC and LVS pass | run 35 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros, M1 to M4 blocked; the LEF leaves it free below M5, and the layout has nothing below M5 in it | run 12, `flow/check_floorplan.tcl`, `make views` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,467 scan flops on 8 chains, one domain each, ordered by clock leaf (29,441 of 30,459 links within one leaf); every chain flushed on the final netlist | run 35, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.60 | bench `+test=workload`, run 35's sign-off |
| West throughput | at least 126 bits per core cycle | 126.88 | bench `+test=workload`, run 35's sign-off |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate`, run 35's sign-off |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency`, run 35's sign-off |
| Coverage | 90% of lines and branches | 99.42% of lines (2,223 of 2,236), 98.92% of branches (1,005 of 1,016) | run 35, sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 (release 1.7: 28 of 30) | run 35, sign-off |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run, run 35's `make signoff` |
| Control outputs known after reset, four-state | none unknown | none unknown (`make four-state`) | Icarus run, run 35's `make signoff` |
| Detailed router memory | below 40 GB without swap (flow aim) | 26.56 GB peak at 8 threads (router's log), 27.20 GB maximum resident set of the routing stage (`/usr/bin/time -v`), no swap on the machine; 0 violations after 5 stepped passes, 43 min 38 s (release 1.7, run 31: 26.4 GB peak, 7 passes, 52 minutes; run 12, stock schedule: 47.8 GB with swap) | run 35 |
| Landing checks | `make check`, aim 20 minutes | passed in 18 min 45 s by `.ci/run` on a clean clone of commit 24519b8 with an empty HOME, the machine otherwise idle (aim met); 17 min 47 s for commit 86edefd on the same machine, 18 min 20 s for commit 6b79eb1 at the lowest priority beside run 34's flow, 23 min 2 s for commit 34c390f on an idle machine (aim missed there; 24 min 53 s for commit 826ee9d, 29 min 22 s for commit d9c17e2 and 23 min 18 s for commit eb84a3e on earlier machines of the same kind) | `.ci/run`, 2026-12-28 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, in run 35 (release 1.8), and before it in runs 17 to 19, 21, 25, 29 and 31 (releases 1.2 to 1.7); power 79.80 mW on the workload (run 15, from an empty folder: SIGNOFF FAIL on clock slew; runs 23 and 26: SIGNOFF FAIL; run 30: no verdict) | run 35; run 32 (commit 34c390f): SIGNOFF PASS, 28 checks; run 33 (commit 799370e): SIGNOFF PASS, 28 checks, own four-state run stopped (not a release); run 34: stopped at global route |

The figures marked run 35 come from `make gds THREADS=12` from an empty
build folder at commit 0318152 (RTL of commit 8ef005b, flow of commit
0318152) and `make signoff THREADS=12` in the same folder, on a machine of
15 cores and 47 GB without swap; the detailed router runs at its fixed 8
threads. The figures marked run 12 come from the build of the
RTL of commit 31fb746 by the flow of commits 1f4ab9e to c734532, with run
10's stages up to global routing; the outline and keep-out have not changed
since.

## Open items

`signoff/pending` is empty: no limit is waived. What stays open:

- hosts that send frames smaller than their login's frame size can fill the
  256-row buffer with the data of released writes, and `fc_rx_ready` then
  stays low until the remote asks for that data (interface document,
  Limits). A window command that is not released holds at most 119 frames,
  and a frame beyond the rows still promised to it only while the free rows
  after it cover every other write's promised rows and both reserves. Its
  further frames are dropped and counted in OUT_OF_ORDER, so its host must
  abort it. The bench checks this rule only in the directed `repairs`
  scenarios (`tb/plan.rst`, Limits of the bench), and the saturating branch
  of the grant control's shortfall, which promised rows within the buffer
  never reach, stays uncovered;
- the incremental global router's failure on run 34's placement
  (GRT-0183, heap underflow in the 3D maze route, on the net of a new
  buffer near the east edge) was not traced inside the router. The shift
  hold stage at global route no longer uses the incremental router: since
  commit 0318152 it routes the whole block after each round, which routed
  the same placement and buffers with no overflow and no error in a
  session of its own. Each such route moves every wire, so a round can
  find new endpoints below their margins: on run 35's fast corner the
  rounds buffered 321, 6 and 3 endpoints, and a whole-block route takes
  about half a minute a round;
- on run 35 (as on run 34, whose stages up to the global route printed the
  same figures) the global route's slew repair found 378 violations and
  inserted 758 buffers, where run 33's found 28 and inserted 55; the cause
  was not traced. Synthesis prints 1,516 "used but has no driver" warnings
  on `u_release_queue`'s memory read mux (runs 33 to 35; earlier releases
  were not checked), and the sign-off's equivalence and gate-level runs
  pass;
- a frame cut by a sof before its eof is a framing error that the block
  does not repair (interface document, Beats on the FC side). Reading the RTL, its rows
  are taken from the data buffer's free list and never return, as in every
  release. Since release 1.7 the grant tests read the rows that the
  engine's decisions leave free, and such a frame is never decided, so its
  rows count there as free while the buffer holds them. This was found by
  reading, and no bench run drives such a frame;
- the bench reaches an FCP_XFER_RDY taken ahead of the report of the release
  in flight only with a remote that asks for a burst before the last frame of
  the burst before has arrived (`tb/plan.rst`, Limits of the bench), since
  with the release report taken without a queue check the report comes first
  for a remote that waits;

- the hold buffer and power work of release 1.5
  (`runs/r22-release-baseline.rst`, `runs/r23-scan-order-attempt1.rst`,
  `runs/r25-hold-buffer-release.rst`) holds in release 1.8, which was
  built from an empty folder to the end: 2,761 hold buffers (at most
  7,721), 159,154 standard cells, 79.80 mW and setup at SS +10.6 ps (at
  least +8.5). Hold at FF is +8.3 ps in both modes in release 1.8, but
  7.998 ps in release 1.7 and 7.06 ps in runs 32 and 33, under the flow's
  aim of 8 ps: the ECO's fast session walks its list of endpoints below
  8 ps once, and a path that later swaps push under the aim is not
  visited again. Release 1.8's IR drop (2.03%) and its setup at TT and FF
  (+199.2 and +283.6 ps, release 1.7: +255.7 and +324.2) moved without a
  traced cause. The flow does not repeat to the byte from the tree stage
  on: runs 31 and 32, both from an empty folder, repeated every figure of
  run 30 up to the shift hold stage at global route. Run 31's detailed
  route then took 7 passes, and run 32's took 8, as run 30's did, with
  the ECO printing run 30's figures; run 35 repeated every figure that
  run 34's stages printed up to the global route. The sign-off's count of
  excepted endpoints with the same 17 exceptions since run 23 (286 in run
  35, 288 in runs 32 and 33) was not traced;
- the ECO repairs slew only by threshold swaps: the driver, and since
  commit 66fb498 the cell ahead of an SLVT buffer or inverter. It cannot
  resize or split a driver, which needs a detailed route of the changed
  nets. It stops on any pin left over the slew limit (`make
  eco-slew-bad` shows the stop failing at a limit of 150 ps), and since
  commit c77ca57 a last session times hold at the fast corner with every
  swap in place and stops on a miss (`make eco-hold-bad`);
- the landing checks' time against the aim of 20 minutes, met by a clean
  clone of commit 24519b8 in 18 min 45 s and of commit 86edefd in
  17 min 47 s on an idle machine, and missed
  before. Since commit
  c77ca57 the flow part stops after global placement and runs the early
  sign-off beside it, which saved little: a clean clone of commit eb84a3e
  passed `make check` in 23 min 18 s by `.ci/run` on an otherwise idle
  machine (23 min 25 s for commit 1aece4d before the change). A clean
  clone of commit 34c390f took 23 min 2 s on the present machine, the
  flow part ending last, and one of commit 6b79eb1 18 min 20 s at the
  lowest priority beside run 34's flow, and one of commit 826ee9d 24 min 53 s on the
  machine before. On an earlier machine of the same kind, a clean
  clone of commit d9c17e2 took 29 min 22 s, of which the flow part took about 7.5 min of synthesis,
  5.5 min from floorplan to scan and 13 min of the stopped placement stage
  (times of its logs), against 7.0, 5.1 and 10.9 min on the machine
  before. The flow part is the longest, since the timing-driven global
  placement, with its two repair rounds, is most of the placement stage
  (run 20's trace: the two single-threaded repair rounds took 9.9 of its
  14 minutes, the Nesterov iterations about 4);
- the ring's scan clock delay (`flow/shift_tree.tcl`) is still sized on
  the placement estimates from the core registers' mean arrival, without
  the registers behind the div2 and div4 clock gates (the kit's ICG arcs
  are conditional on the test enable). Since release 1.5 the shift-mode
  hold repairs, the ECO and the sign-off time those registers, one corner a
  session, so this is left to the sizing alone: on run 31's route the ring
  registers' mean arrival in the shift mode is 330.0 ps against 320.7 ps
  for all the others at the slow corner, and 199.8 against 212.9 ps at the
  fast one (`flow/shift_report.tcl`'s reports). Run 16 (`runs/r16-shift-tree-probe.rst`) gave the stage the
  libraries whose gates pass the clock: the chain stayed at 12 buffers, but
  the fast corner's shift hold at global route then read -11.9 ps at a
  synchronizer's first stage, which that flow's shift stage did not buffer,
  so the change was not taken. The ring inputs' paths carry the same
  error: on run 28 their hold in the shift mode at FF fell by up to 28 ps
  from the global routes to the extracted wires (`runs/r28-window-hold-rows.rst`),
  where seven lay between +4.9 and +7.6 ps, above the sign-off's 0 but
  below the flow's aim of 8 ps. On run 29 the worst shift hold at SS was
  +5.4 ps from `ring_in_start` to `u_ring_node.ring_out_start`
  (`runs/r29-window-hold-room.rst`). On run 31 it is +10.3 ps from
  `ring_in_data[15]` to `u_ring_node.capture_data_high[15]` (sign-off),
  but the ECO's shift session times the fast corner only, so nothing
  repairs these paths to the 8 ps aim at SS. On run 33 it is +3.1 ps,
  and on run 35 (release 1.8) +2.0 ps, from the ring's
  `u_response_fifo.write_gray[1]` (core scan clock at 291 ps) to the first
  stage of its pointer synchronizer (ring scan clock at 359 ps, behind the
  13-buffer chain), above the sign-off's 0 but below the 8 ps aim; on run
  35's route the ring registers' mean arrival in the shift mode is 335.2 ps
  against 324.1 ps for all the others at the slow corner, and 202.5 against
  212.8 ps at the fast one. The shift hold stage at
  global route gives the ring inputs the data inputs' 18 ps;
- the four-state run (`make four-state`) prints seven messages of the
  immediate assertion at `rtl/twa_engine.sv` line 320 (no two div2 edges
  on consecutive core edges) in the first seven core cycles, while the
  divider, which has no reset, is not yet synchronized and the core reset
  is still unknown;
  the check judges the outputs and passes;
- the detailed route's pass schedule is the project's own, stepped through
  the router's Tcl interface; the router's stock passes on guides and
  stubborn tiles cannot be stepped, and were not needed in runs 13 and 15.

Known weaknesses of the function are listed in `doc/interface.rst` (section
Limits). Among them, hosts that send frames smaller than their login's
frame size can fill the buffer with data of released writes until the remote
asks for it, and lose the data of unreleased tape writes that would take rows
promised to other writes or the reserves, and two bursts of one write can carry the same SEQ_ID. One mutant of the bench's 30 survives. Mutant 3 holds a bit of
the stream index at 0 where a lost west frame is matched to a tape write, and
only rewrites an entry that has no stream with the same content
(`tb/plan.rst`, Mutants). Mutant 23 is
`west_fifo_valid` stuck at 1 in the register counts of `rtl/twa_top.sv`,
which the sign-off now sets aside by its own rule, without proof, and
redraws. It could only count a beat while fc_tx is ready with no valid beat
on an eof. `tb/twa_fc_tx_checks.sv` asserts that this never happens, in
every bench run (`make fc-tx-checks`), and fires on a design copy that
breaks it; the sign-off's own mutant runs cannot carry that assertion, so
this evidence is not a proof.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `twa_top.sv` is the top |
| `tb/` | Self-checking testbench, reference model, host and remote agents, SRAM and clock-gate simulation models |
| `model/` | Murphi models of the tape protocol and the engine pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings, the Tcl stages from floorplan to GDS and views, the floorplan and clock checks, the bump feed points |
| `signoff/` | Sign-off configuration, the specification's limits, and the pending list |
| `doc/` | Specification, interface, integration notes and design review table |
| `runs/` | Table of flow runs and a record of each run that decided something |
| `tests/four_state/`, `tests/divider_phase/`, `tests/scan_shift/` | The project's own four-state run, divider phase simulation and scan shift simulation |
| `tests/cases/` | Inputs that the project's own checks are shown to fail on |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with the built-in slang front end, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts, jemalloc (Debian package
`libjemalloc2`), which the detailed router is run with, GNU time (Debian
package `time`), which measures it, ImageMagick's `convert` for `make
figure`, `rumur` for `make model`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make check` | The landing checks, run by CI, in five parts side by side: `signoff run --only lock,design,bench,mutants,coverage`; the flow through global placement (`make gplace`) with the floorplan check and its failing case on that database, and `signoff run --early` on the scan stage's database beside the global placement; the four-state run, the divider-phase run and the fc_tx handshake check, each with its failing case |
| `make place`, `make cts`, `make route`, `make gds` | The flow into `build/flow/`, up to the stage named; a stage runs again when the content of its scripts or constraints changes |
| `make gplace` | The placement stage stopped after global placement and legalization, with its supply and constraint checks, into `build/flow/3_1_gplace.odb` |
| `make views` | GDS, LEF, Liberty per mode and corner, SPEF per corner, netlist, both SDCs and the crossing skew report into `build/views/`, with the checks of the abstract, the constraints and the model arcs |
| `make check-clocks` | Insertion delay, skew per clock and per crossing at each corner, SLVT share and outline, with the crossing skew report; `make check-clocks-bad` shows it failing |
| `make scan-shift` | Shifts a random pattern through every chain of the final netlist; `make scan-shift-bad` shows it failing |
| `make eco-slew-bad` | Shows the ECO's stop on slew left over failing, on the ECO's database with the limit lowered to 150 ps (part of the own checks of `make signoff`) |
| `make eco-hold-bad` | Shows the ECO's stop on a fast-corner hold miss failing, on the ECO's database with every swap and a hold uncertainty of 40 ps (part of the own checks of `make signoff`) |
| `make census` | Counts the final layout's standard cells by kind and by the stage that inserted them, the SLVT share, the chain links within and across clock leaves, and, after a sign-off, the power by group from the sign-off's instance table (`flow/census.tcl`); `make census-bad` shows it stopping on a hold buffer it cannot place |
| `make paths`, `make congestion-figure` | The 20 worst endpoints and the worst paths of each mode at both corners from the final SPEF (`flow/path_report.tcl`), and a picture of the global route's congestion (`flow/congestion_figure.tcl`); `make signoff` runs both and the census after the sign-off (`make layout-reports`), and `make figure` copies the layout picture and the congestion picture into `doc/figures/` |
| `make model` | Both Murphi models (not in CI) |
| `make unit-size` | Five synthesis runs that give the size per unit in `doc/unit_size.rst` |
| `make signoff` | Everything from the checkout to GDS, then the full sign-off run (with `--record`) beside the own checks and the views; it takes hours |

`DROUTE_END_ITER=N` makes pass N (counted from 0) the detailed router's last
and keeps the wires with their violations, for a first look at a full layout;
the ECO stage is then left out, as it is with `ECO=0`. Both settings are part
of their stages' inputs, so a later plain `make` runs those stages again. The
detailed router runs at a fixed 8 threads and peaked at 26.56 GB in run 35, 26.4 GB in runs 29 and 31 (26.2 GB in run 24, 26.8 GB in runs 15 to 22).
Runs 13 and 15 were built with `make signoff` alone, in a build folder that
started empty; run 12 with `make gds` and `make signoff` in a copy of run
10's folder; run 17 with `make signoff` in a copy of run 15's folder, from the tree stage on;
runs 18 and 19 with `make signoff` alone, in a build folder that started empty;
run 25 with `make signoff` in run 24's folder, which `make signoff` had filled from empty up to the sign-off.
runs 29 and 31 with `make signoff THREADS=12` alone, in a build folder that started empty;
run 33 with `make gds THREADS=12` in a build folder that started empty (two starts) and then `make signoff THREADS=12` in it;
run 34 with `make gds THREADS=12` in a build folder that started empty, which stopped at global route;
run 35 with `make gds THREADS=12` in a build folder that started empty and then `make signoff THREADS=12` in it.
The test command is `make check`.
