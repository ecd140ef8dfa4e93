# Bowenite-TWA

Bowenite-TWA is the tape and write acceleration proxy of a SAN extension switch
chip. One block, `twa_top`, sits between the FC port logic of two 64GFC ports and
the FCIP tunnel engine. It answers FCP writes locally with a proxied
transfer-ready, holds the write data in a 16 KB buffer until the remote target
asks for it, and for tape streams returns good status before the remote drive
does, keeping each stream in order and turning a remote error into a deferred
error. It is built flat in ASAP7 at 1.0 GHz with seven SRAM macros, a divided
div2 and div4 clock, an asynchronous register ring and a scan shift mode.

![Routed twa_top](doc/figures/route.png)

The picture is the routed and filled design of run 13
(`runs/r13-route-memory.rst`), built by one `make signoff` on an empty build
folder at commit 27920de (frozen RTL of commit 31fb746), as the finish stage
draws it, scaled to 600 pixels by `make figure`. The SRAM row stands along
the south edge in three face-to-face pairs, the login SRAM above the
exchange pair, and the keep-out fills the south-east corner.

## Status

**The current layout is not signed off.** Run 13, one `make signoff` on an
empty build folder at commit 27920de on a machine without swap, gave
**SIGNOFF FAIL for `twa_top`: 27 checks passed, electrical failed** (frozen,
antenna, rebuilt, levels, faults and record not applicable). Six pins at
the slow corner read 0.3217 ns of slew against the limit of 0.32 ns, in
both modes: they are loads of one net with 119 loads behind a single BUFx5
placement buffer, which the ECO could only swap to SLVT. Every own check
and the views passed in the same run, and the detailed router peaked at
26.7 GB with no swap, against the aim of 40 GB.

Release 1.1 (tag `v1.1`, run 12) is the last signed-off layout: SIGNOFF
PASS, 28 checks, but from a copy of run 10's build up to global routing and
with the router at 47.8 GB on a machine with swap added by hand. Run 13
shows the empty-folder, no-swap build and misses on slew; no run has yet
shown both together.

The margins are thin: setup +1.2 ps (func, SS) and hold +2.1 ps (FF) in
run 13.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Sign-off: func setup +1.2 / +264.1 / +337.4 ps and hold +25.4 / +15.7 / +2.1 ps (SS / TT / FF); shift setup over +6.6 ns and hold +9.6 / +9.9 / +2.1 ps (run 12: setup +1.1 ps, hold +3.4 ps) | run 13, sign-off |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | 314.7 / 322.1 / 303.9 ps at the slow corner, 222.2 / 208.5 / 199.1 at the fast one, 253.9 / 248.0 / 235.7 typical | run 13, `flow/check_clocks.tcl` |
| Skew within each clock | at most 80 ps | 41.8 ps core, 33.6 div2, 19.9 div4, 5.3 ring (slow corner; at most 37.4 at the other corners) | run 13, `flow/check_clocks.tcl` |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | worst register pair 30.7 / 32.1 / 25.2 ps core to div2, 39.0 / 35.2 / 28.4 div2 to core, 21.2 / 19.4 / 16.1 core to div4, 17.8 / 21.8 / 17.7 div4 to core (slow / fast / typical), every connected pair timed | run 13, `runs/r13-crossing-skew.rpt` |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 310.4 / 314.6 / 304.4 ps core / div2 / div4 after the trees (slow) | run 10's trees, which run 12 keeps |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/`; the clock check fails any connected pair left untimed | constraints, run 12 |
| SLVT share | at most 32% of cells | 4.0% of 167,914 standard cells | run 13, `flow/check_clocks.tcl` |
| Static IR drop | at most 3% per rail | 2.12% (14.8 mV) on the worse rail, fed at 90 bump points a rail (estimate: typical-only SRAM views) | run 13, sign-off |
| Placed cells | about 155,000 (estimate), limit 310,000, `TAPE_STREAMS` 8 to 24 | 167,914 standard cells in the final layout (taps, fillers and decaps left out), 153,142 synthesized as the sign-off counts them, `TAPE_STREAMS` = 8 | run 12, sign-off |
| Outline | 232.74 x 255.96 um, fixed at the freeze (die area 59,500 to 59,650 um2) | 232.74 x 255.96 um, 59,572 um2, 53.2% starting utilization with scan flops | run 12 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow, M2 52.4%, M3 55.2% (run 10's); detailed route: 0 violations after 7 passes; sign-off routing, DRC and LVS pass | run 12 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros, M1 to M4 blocked; the LEF leaves it free below M5, and the layout has nothing below M5 in it | run 12, `flow/check_floorplan.tcl`, `make views` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,338 scan flops on 8 chains, one domain each; every chain flushed on the final netlist | run 12, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload`, run 12's sign-off |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload`, run 12's sign-off |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate`, run 12's sign-off |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency`, run 12's sign-off |
| Coverage | 90% of lines and branches | 99.44% of lines, 99.16% of branches | run 12's sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | run 12's sign-off |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run, run 12's `make signoff` |
| Control outputs known after reset, four-state | none unknown | none unknown (`make four-state`) | Icarus run, run 12's `make signoff` |
| Detailed router memory | below 40 GB without swap (flow aim) | 26.7 GB peak at 8 threads (router's log), 27.3 GB maximum resident set of the whole `make signoff` (`/usr/bin/time -v`), no swap on the machine; 0 violations after 7 stepped passes, 50 minutes (run 12, stock schedule: 47.8 GB with swap) | run 13 |
| Landing checks | `make check`, aim 20 minutes | passed in 23 min 25 s for `make check` on a clean clone of commit 1aece4d with an empty HOME, the machine otherwise idle (23 min 29 s by `.ci/run` for commit c734532) | `make check`, 2026-12-22 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed, electrical failed (6 pins 0.3217 ns against 0.32 ns of slew, SS); power 79.5 mW on the workload. Run 12: SIGNOFF PASS, 28 checks | run 13, `runs/signoff.csv` |

The figures marked run 13 come from one `make signoff` on an empty build
folder at commit 27920de (frozen RTL of commit 31fb746), 8 threads, on a
machine of 15 cores and 47 GB with no swap. The figures marked run 12 come
from the build of the RTL of commit 31fb746 by the flow of commits 1f4ab9e
to c734532, with run 10's stages (flow of commits 33fc42e to 36ad07b) up to
global routing; the RTL and bench are the same in run 13, whose sign-off
passed the same bench, coverage and mutant checks.

## Open items

`signoff/pending` is empty: no limit is waived. What stays open:

- **slew at the slow corner (sign-off electrical, run 13):** six loads of
  net `net33319`, 119 loads behind one BUFx5 placement buffer, read 0.3217
  ns against 0.32 ns. Liberty and the SDC do not limit fanout, so the
  repairs before routing leave such a net whole, and the ECO can only swap
  the driver's threshold; its closing slew report does not stop the stage.
  Commit 02a1226 sets a fanout limit of 32 before each repair ahead of
  routing. Run 14 (`runs/r14-fanout-probe.rst`) took it to global route:
  no net over 32 loads, no overflow, setup +2.0 / +2.7 / +45.9 ps on core,
  div2 and div4 against run 13's +0.9 / +8.1 / +40.6; the routed and
  signed-off result is not yet shown, and the README's other figures are
  still run 13's, at commit 27920de. Not yet made: an ECO step that upsizes
  or splits a driver that a swap cannot repair and fails on any slew left
  over. Run 12 passed on run 13's placement with a different route;
- SIGNOFF PASS from an empty build folder without swap, which follows from
  the item above. The route-memory part is closed: the stepped pass
  schedule in `flow/droute.tcl` peaked at 26.7 GB and converged to 0
  violations in 7 passes (run 13);
- the landing checks' time, 23.5 minutes on a clean clone against the aim
  of 20, with synthesis and placement of 150,000 cells as most of it;
- the shift tree stage still times the shift mode without the registers
  behind the div2 and div4 clock gates (the kit's ICG arcs are conditional
  on the test enable), which the later stages and the sign-off time; its
  fix needs a run from the tree stage; the guard at the end of the shift
  hold stage reads the first path group's worst path, not the worst of all;
- the detailed route's pass schedule is the project's own, stepped through
  the router's Tcl interface; the router's stock passes on guides and
  stubborn tiles cannot be stepped, and were not needed in run 13.

Known weaknesses of the function are listed in `doc/interface.rst` (section
Limits). Among them, a host that sends frames far smaller than its login's
frame size can stop east traffic until a host aborts a write, and two bursts of
one write can carry the same SEQ_ID. One mutant of the bench's 30 survives
(`west_fifo_valid` stuck at 1 in the register counts of `rtl/twa_top.sv`). It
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
| `make check` | The landing checks, run by CI, in five parts side by side: `signoff run --only lock,design,bench,mutants,coverage`; the flow through placement with the floorplan check and its failing case and `signoff run --early` on the placed database; the four-state run, the divider-phase run and the fc_tx handshake check, each with its failing case |
| `make place`, `make cts`, `make route`, `make gds` | The flow into `build/flow/`, up to the stage named; a stage runs again when the content of its scripts or constraints changes |
| `make views` | GDS, LEF, Liberty per mode and corner, SPEF per corner, netlist, both SDCs and the crossing skew report into `build/views/`, with the checks of the abstract, the constraints and the model arcs |
| `make check-clocks` | Insertion delay, skew per clock and per crossing at each corner, SLVT share and outline, with the crossing skew report; `make check-clocks-bad` shows it failing |
| `make scan-shift` | Shifts a random pattern through every chain of the final netlist; `make scan-shift-bad` shows it failing |
| `make model` | Both Murphi models (not in CI) |
| `make unit-size` | Five synthesis runs that give the size per unit in `doc/unit_size.rst` |
| `make signoff` | Everything from the checkout to GDS, then the full sign-off run (with `--record`) beside the own checks and the views; it takes hours |

`DROUTE_END_ITER=N` makes pass N (counted from 0) the detailed router's last
and keeps the wires with their violations, for a first look at a full layout;
the ECO stage is then left out, as it is with `ECO=0`. Both settings are part
of their stages' inputs, so a later plain `make` runs those stages again. The
detailed router runs at a fixed 8 threads and peaked at 26.7 GB in run 13.
Run 13 was built with `make signoff` alone, in a build folder that started
empty; run 12 with `make gds` and `make signoff` in a copy of run 10's
folder.
The test command is `make check`.
