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

The left picture is the routed and filled design of run 29
(`runs/r29-window-hold-room.rst`), release 1.6, built by `make signoff` from
an empty folder at commit f273782, as the finish stage draws it, scaled to
600 pixels by `make figure`. The SRAM row stands along the south edge in
three face-to-face pairs, the login SRAM above the exchange pair, and the
keep-out fills the south-east corner. The right picture is the same run's
global-route congestion (`flow/congestion_figure.tcl` on
`5_1_groute.odb`), with the SRAMs outlined in white. The global route has
no overflow (M2 52.8% and M3 55.2% used); the SRAMs and the keep-out, whose
lower layers are blocked, show as full. The worst paths of that run are in
`runs/r29-paths-func-slow.rpt` (20 worst setup endpoints at SS and the
worst path of each clock), `runs/r29-paths-func-fast.rpt` and
`runs/r29-paths-shift-fast.rpt` (worst hold at FF), and its record says
what limits them.

## Status

The RTL on `main` since commit 9d6e9e1, in which the grant control counts
each buffer row once, as used or as promised, is not yet laid out to a
verdict. Release 1.6, of commit f273782, is the last finished layout. Its
RTL (commit 65f8b63) counts the rows of a granted write's frames that
`fc_rx` has taken and the engine has not yet decided both as used and as
still promised, so a window command's frame beyond its own charge can be
dropped when another granted write's data follows it closely (the bench's
`hold_follow` scenario fails on that RTL and passes on the present one).
Run 30 laid the present RTL out to GDS and passed 26 groups of its
sign-off, none failed, before its machine stopped
(`runs/r30-row-count-once.rst`); run 31 builds it again from an empty
folder (`runs/r31-row-count-once-rebuild.rst`). Every figure below is
release 1.6's unless marked otherwise.

Release 1.6 is signed off. Run 29, `make signoff` from an empty build
folder at commit f273782 on a machine of 15 cores and 47 GB without swap,
gave **SIGNOFF PASS for `twa_top`: 28 checks passed** (frozen, antenna,
rebuilt, levels, faults and record not applicable), and every own check,
failing case, view and layout report passed in the same run
(`runs/r29-window-hold-room.rst`). The run started at commit ba14ce0 and
the worktree was moved to commit f273782 during the ECO; the two commits
differ only in `runs/`, which no stage reads.

Release 1.6 lays out the RTL of commit 65f8b63, which mends eight
functional faults of release 1.5 (a burst taken during a release in
flight, a stop of the whole block between the release report and the
command queue, the rest of a frame cut by a core reset, a bad-CRC
FCP_XFER_RDY of a tape write with early status, the held-frame stop of
unreleased tape writes, login invalidation, a ring request caught by a
core reset, and unreleased tape writes whose smaller frames filled the
buffer), in commits 4df3633, 4fb9117, e94cac1, 077aca4 and 65f8b63. A
window command that is not released may hold a frame beyond its own
charge while the buffer has rows that no grant promised and no reserve
keeps, so frames a little smaller than the login's are no longer dropped.
Each mend has a scenario in the bench's `repairs` run that fails on the
RTL before it and passes now, and the sign-off ran the `repairs` run on
the RTL and on the synthesized and final netlists. The flow's shift hold stage at global route also
times the data inputs' fanout (commits ae8a745 and 0da8097), which runs 26
to 28 missed. Runs 26 to 28 laid out earlier states of these mends and
have no passing verdict.

Against release 1.5, release 1.6 has 157,816 standard cells instead of
156,273, 2,366 hold buffers instead of 2,362, and draws 79.463 mW instead
of 79.344 mW on the workload, with setup at +9.2 ps (SS) and hold at
+8.1 ps (FF) in both modes. Its shift-mode hold at SS is +5.4 ps at a ring
input (open items). Every figure below is release 1.6's unless marked
otherwise.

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

Run 26 (commit e94cac1, the repaired RTL, from an empty folder, restarted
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
Setup keeps a thin margin of +9.2 ps (func, SS). The ECO does not time the
shift mode at SS, where a ring input's path reads +5.4 ps (open items).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Sign-off: func setup +9.2 / +207.1 / +294.2 ps and hold +26.2 / +17.4 / +8.1 ps (SS / TT / FF); shift setup over +6.5 ns and hold +5.4 / +7.1 / +8.1 ps (release 1.5: setup +10.7 ps, hold +8.0 ps at FF, shift hold +13.3 ps at SS) | run 29, sign-off |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | 312.9 / 308.4 / 300.3 ps at the slow corner, 216.7 / 199.3 / 198.9 at the fast one, 249.7 / 237.9 / 235.1 typical | run 29, `flow/check_clocks.tcl` |
| Skew within each clock | at most 80 ps | 46.5 ps core, 31.2 div2, 25.3 div4, 7.8 ring (slow corner; at most 38.8 at the other corners); register clock slew at most 48.7 ps at TT (limit 60) | run 29, `flow/check_clocks.tcl`, sign-off |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | worst register pair 32.6 / 41.0 / 36.5 ps core to div2, 33.8 / 41.1 / 36.5 div2 to core, 18.8 / 21.4 / 17.6 core to div4, 16.2 / 21.6 / 17.8 div4 to core (slow / fast / typical), every connected pair timed | run 29, `runs/r29-crossing-skew.rpt` |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 309.6 / 308.4 / 297.5 ps core / div2 / div4 after the trees (slow), 12.1 ps apart | run 29, tree stage |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/`; the clock check fails any connected pair left untimed | constraints, run 12 |
| SLVT share | at most 32% of cells | 4.9% of 157,816 standard cells | run 29, `flow/check_clocks.tcl` |
| Static IR drop | at most 3% per rail | 2.10% (14.7 mV) on the worse rail (VDD), fed at 90 bump points a rail (estimate: typical-only SRAM views) | run 29, sign-off |
| Placed cells | about 155,000 (estimate), limit 310,000, `TAPE_STREAMS` 8 to 24 | 157,816 standard cells in the final layout (taps, fillers and decaps left out), 2,366 of them hold buffers; 154,726 synthesized as the sign-off counts them, `TAPE_STREAMS` = 8 | run 29, sign-off, `make census` |
| Outline | 232.74 x 255.96 um, fixed at the freeze (die area 59,500 to 59,650 um2) | 232.74 x 255.96 um, 59,572 um2, 53.2% starting utilization with scan flops | run 12 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow (M2 52.81%, M3 55.23%); detailed route: 0 violations after 7 passes; sign-off routing, DRC and LVS pass | run 29 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros, M1 to M4 blocked; the LEF leaves it free below M5, and the layout has nothing below M5 in it | run 12, `flow/check_floorplan.tcl`, `make views` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,375 scan flops on 8 chains, one domain each, ordered by clock leaf (29,349 of 30,367 links within one leaf); every chain flushed on the final netlist | run 29, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload`, run 29's sign-off |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload`, run 29's sign-off |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate`, run 29's sign-off |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency`, run 29's sign-off |
| Coverage | 90% of lines and branches | 99.41% of lines, 98.90% of branches (release 1.5: 99.44% and 99.16%) | run 29, sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20 (release 1.5: 29 of 30) | run 29, sign-off |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run, run 29's `make signoff` |
| Control outputs known after reset, four-state | none unknown | none unknown (`make four-state`) | Icarus run, run 29's `make signoff` |
| Detailed router memory | below 40 GB without swap (flow aim) | 26.4 GB peak at 8 threads (router's log), 27.0 GB maximum resident set of the routing stage (`/usr/bin/time -v`), no swap on the machine; 0 violations after 7 stepped passes, 44 minutes (release 1.5, run 24: 26.2 GB peak, 8 passes; run 12, stock schedule: 47.8 GB with swap) | run 29 |
| Landing checks | `make check`, aim 20 minutes | passed in 29 min 22 s by `.ci/run` on a clean clone of commit d9c17e2 with an empty HOME, the machine otherwise idle (aim missed; 23 min 18 s for commit eb84a3e on the machine before) | `.ci/run`, 2026-12-26 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, in run 29 (release 1.6), and before it in runs 17 to 19, 21 and 25 (releases 1.2 to 1.5); power 79.46 mW on the workload (run 15, from an empty folder: SIGNOFF FAIL on clock slew; runs 23 and 26: SIGNOFF FAIL) | run 29, `runs/signoff.csv` |

The figures marked run 29 come from `make signoff THREADS=12` from an
empty build folder at commit f273782 (RTL of commit 65f8b63, flow of commit
0da8097), on a machine of 15 cores and 47 GB without swap; the detailed
router runs at its fixed 8 threads. The figures marked run 12 come from the build of the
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
- the bench reaches an FCP_XFER_RDY taken ahead of the report of the release
  in flight only with a remote that asks for a burst before the last frame of
  the burst before has arrived (`tb/plan.rst`, Limits of the bench), since
  with the release report taken without a queue check the report comes first
  for a remote that waits;

- the hold buffer and power work of release 1.5
  (`runs/r22-release-baseline.rst`, `runs/r23-scan-order-attempt1.rst`,
  `runs/r25-hold-buffer-release.rst`) holds in release 1.6, which was
  built from an empty folder to the end: 2,366 hold buffers (at most
  7,721), 157,816 standard cells, 79.463 mW, setup at SS +9.2 ps (at least
  +8.5) and hold at FF +8.1 ps in both modes (at least +8). The flow does
  not repeat to the byte from the tree stage on (a partial rebuild of
  release 1.5 matched its figures up to global route but not its
  databases), and the sign-off's count of excepted endpoints (288 with the
  same 17 exceptions since run 23, 286 before) was not traced;
- the ECO repairs slew only by threshold swaps: the driver, and since
  commit 66fb498 the cell ahead of an SLVT buffer or inverter. It cannot
  resize or split a driver, which needs a detailed route of the changed
  nets. It stops on any pin left over the slew limit (`make
  eco-slew-bad` shows the stop failing at a limit of 150 ps), and since
  commit c77ca57 a last session times hold at the fast corner with every
  swap in place and stops on a miss (`make eco-hold-bad`);
- the landing checks' time against the aim of 20 minutes. Since commit
  c77ca57 the flow part stops after global placement and runs the early
  sign-off beside it, which saved little: a clean clone of commit eb84a3e
  passed `make check` in 23 min 18 s by `.ci/run` on an otherwise idle
  machine (23 min 25 s for commit 1aece4d before the change). On the
  present machine of the same kind a clean clone of commit d9c17e2 took
  29 min 22 s, of which the flow part took about 7.5 min of synthesis,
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
  session, so this is left to the sizing alone: on run 29's route the ring
  registers' mean arrival in the shift mode is 322.1 ps against 316.3 ps
  for all the others at the slow corner, and 194.3 against 207.8 ps at the
  fast one (`flow/shift_report.tcl`'s reports). Run 16 (`runs/r16-shift-tree-probe.rst`) gave the stage the
  libraries whose gates pass the clock: the chain stayed at 12 buffers, but
  the fast corner's shift hold at global route then read -11.9 ps at a
  synchronizer's first stage, which that flow's shift stage did not buffer,
  so the change was not taken. The ring inputs' paths carry the same
  error: on run 28 their hold in the shift mode at FF fell by up to 28 ps
  from the global routes to the extracted wires (`runs/r28-window-hold-rows.rst`),
  where seven lay between +4.9 and +7.6 ps, above the sign-off's 0 but
  below the flow's aim of 8 ps. On run 29 the worst shift hold at SS is
  +5.4 ps from `ring_in_start` to `u_ring_node.ring_out_start`, whose
  scan clock arrives 54 ps after the input budget's reference at SS
  (`runs/r29-window-hold-room.rst`); the ECO's shift session times the
  fast corner only, so nothing repairs it to the 8 ps aim. The shift hold stage at global route gives
  them the data inputs' 18 ps, which they exceeded there;
- the four-state run (`make four-state`) prints seven messages of the
  immediate assertion at `rtl/twa_engine.sv` line 318 (no two div2 edges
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
promised to other writes or the reserves, and two bursts of one write can carry the same SEQ_ID. Two mutants of the bench's 30 survive. Mutant 3 holds a bit of
the stream index at 0 where a lost west frame is matched to a tape write, and
only rewrites an entry that has no stream with the same content
(`tb/plan.rst`, Mutants). Mutant 23 is
`west_fifo_valid` stuck at 1 in the register counts of `rtl/twa_top.sv`. It
could only count a beat while fc_tx is ready with no valid beat on an eof.
`tb/twa_fc_tx_checks.sv` asserts that this never happens, in every bench run
(`make fc-tx-checks`), and fires on a design copy that breaks it; the
sign-off's own mutant runs cannot carry that assertion, so the mutant is
listed as equivalent with this evidence, not a proof.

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
detailed router runs at a fixed 8 threads and peaked at 26.4 GB in run 29 (26.2 GB in run 24, 26.8 GB in runs 15 to 22).
Runs 13 and 15 were built with `make signoff` alone, in a build folder that
started empty; run 12 with `make gds` and `make signoff` in a copy of run
10's folder; run 17 with `make signoff` in a copy of run 15's folder, from the tree stage on;
runs 18 and 19 with `make signoff` alone, in a build folder that started empty;
run 25 with `make signoff` in run 24's folder, which `make signoff` had filled from empty up to the sign-off.
run 29 with `make signoff THREADS=12` alone, in a build folder that started empty.
The test command is `make check`.
