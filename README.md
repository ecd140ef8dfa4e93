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

The picture is the routed and filled design of run 7
(`runs/r07-first-layout.rst`), on the RTL of commit 2fe749a, as the finish
stage draws it in `build/flow/reports/6_final.png`, scaled to 600 pixels. The
route is that of one detailed-routing pass and still has its violations. The
SRAM row stands along the south edge in three face-to-face pairs, the login
SRAM above the exchange pair, and the keep-out in the south-east corner.

## Status

The design is **not signed off**. RTL is frozen (see below). Run 7 took the
full design from run 3's placement, through the committed tree stage, to a
filled GDS with `make gds views DROUTE_END_ITER=0`, that is with one
detailed-routing pass, whose 43,078 violations remain in the
layout, and without the ECO stage, which is left out of such a first-look
build. The sign-off then ran on that layout in both modes, in 2 hours 13
minutes, and gave SIGNOFF FAIL: 21 checks passed (among them structure,
crossings, equiv, gatesim, coverage, mutants, grid, power, IR, sdc and
constrained), and rtl, routing, drc, lvs, slack, clocks and electrical failed
(`runs/r07-first-layout.rst`, figures in `runs/signoff.csv`). Each failing
item is now in `signoff/pending` with its figure and cause.
A converged route has not been run: with the C library's allocator the router
ran out of the machine's 47 GB in its second pass, and with jemalloc, which
the flow now preloads, only the first pass has been run so far.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Extracted, flow's own timing with both corners loaded: worst setup slack -70.3 ps core, -97.3 ps div2, +99.4 ps div4, hold -16.0 ps; all from one pass of detailed routing, without the ECO. Sign-off: setup -70.3 ps (func, SS); hold -10.9 / -12.3 / -14.6 ps (func, SS / TT / FF) at an input, and -149.7 ps in shift mode at the ring synchronizers' first stages | run 7 |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | 316.0 / 309.9 / 301.4 ps at the slow corner, 222.5 / 204.8 / 200.2 at the fast one, 254.6 / 241.0 / 235.6 typical | run 7, `flow/check_clocks.tcl` with the extracted SPEF |
| Skew within each clock | at most 80 ps | 42.9 ps core, 34.5 div2, 19.9 div4, 5.3 ring (slow corner; at most 39.0 and 37.1 at the other corners) | run 7, `flow/check_clocks.tcl` |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | 40.4 to 49.0 ps core-div2 and div2-core, 19.9 to 26.3 ps core-div4 and div4-core, over three corners | run 7, crossing skew report |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 308.8 / 301.3 / 302.9 ps core / div2 / div4 after the trees | run 7 |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/` | constraints |
| SLVT share | at most 32% of cells | 4.2% of 159,915 standard cells | run 7, `flow/check_clocks.tcl` |
| Static IR drop | at most 3% per rail | 2.03% on VDD, 1.87% on VSS, fed at 90 bump points a rail (estimate: typical-only SRAM views) | run 7, sign-off |
| Placed cells | about 50,000 (estimate), `TAPE_STREAMS` 8 to 24 | 159,915 standard cells in the final layout (7,483 hold buffers), 152,123 synthesized, `TAPE_STREAMS` = 8 | run 7 |
| Outline | rectangle, height 1.0 to 1.3 times width, 53% starting utilization | die 232.74 x 255.96 um (1.10), 53.2% with scan flops at floorplan | runs 3 and 7 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow, M2 51.4%, M3 54.6%; one detailed pass: 43,078 violations, 2,169 shorts found by the sign-off's LVS trace | run 7 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros; M1 to M4 routing blockage | run 3, `flow/check_floorplan.tcl` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,174 scan flops on 8 chains, one domain each; every chain flushed on the final netlist | run 7, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload` |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload` |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate` |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency` |
| Coverage | 90% of lines and branches | 99.42% of lines, 99.03% of branches | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | sign-off, run 7 |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run |
| Control outputs known after reset, four-state | none unknown | none unknown, 20 frames each way (`make four-state`) | Icarus run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 7's layout: 21 checks pass; rtl, routing, drc, lvs, slack, clocks and electrical fail. Power 79.2 mW on the workload | run 7, `runs/signoff.csv` |

The bench figures come from the commit of this README. The layout figures come
from the runs named, all on the RTL of commit 2fe749a, which is unchanged since;
run 7's layout was built by the flow of commit 7c3eb5a.

## RTL freeze

The RTL is frozen at commit 2fe749a (unchanged in `rtl/` since), with
`TAPE_STREAMS` = 8, 152,123 cells in the synthesized netlist, and a die of
232.74 x 255.96 um, which the floorplan sizes for 53% starting utilization with
scan flops (53.2% at the floorplan, 57.7% after the clock trees). Later
changes to the logic are made as ECOs on the frozen database. The first of them
is known: the engine's queue-room counters add the event's need and compare
with the depth in one core cycle (37 levels, -70.3 ps on run 7's extracted
layout), and the comparison is to be registered one cycle ahead with one entry
of margin. The same event-queue register also starts the worst div2 paths
(-97.3 ps), into the engine's first pipeline stage.

## Open items

`signoff/pending` lists every miss with its figure. In short:

- a converged detailed route: run 7 kept its first pass, with 43,078
  violations, so DRC, LVS (2,169 shorts) and the routing check fail, and the
  ECO stage has not run;
- setup on the core and div2 clocks, set by the event queue and queue-room
  paths above, and hold, which the ECO stage is to repair;
- hold in shift mode at the ring synchronizers and ring outputs, which the
  flow does not repair, since it times the func mode only;
- the sign-off's rtl check, which pairs 1,645 registers of the RTL with none
  of the netlist and finds 5,257 next states different, though equiv from
  the synthesized netlist and the gate-level bench pass; the cause is not yet
  found;
- slew on 64 to 97 data pins and 12 clock pins of the one-pass route, and the
  unbuffered `scan_in` ports;
- the size, three times the planned 50,000 cells, from the four 128-bit CRC
  paths, the 40-beat west FIFO, the per-row buffer descriptors in flip-flops,
  and the engine's windows and grant slots. It also sets the router's memory,
  which is the machine's limit.

Known weaknesses of the function are listed in `doc/interface.rst` (section
Limits). Among them, a host that sends frames far smaller than its login's
frame size can stop east traffic until a host aborts a write, and two bursts of
one write can carry the same SEQ_ID. Three mutants survive the bench, each
without an effect at the ports (`tb/plan.rst`).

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
`libjemalloc2`), which the detailed router is run with, `rumur` for
`make model`, and the
`signoff` command, which is the project's sign-off: only its SIGNOFF PASS
counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make check` | The landing checks, run by CI: `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, the floorplan check and its failing case, `signoff run --early` on the placed database, and the four-state and divider-phase runs with their failing cases |
| `make place`, `make cts`, `make route`, `make gds` | The flow into `build/flow/`, up to the stage named; a stage runs again when the content of its scripts or constraints changes |
| `make views` | GDS, LEF, Liberty and SPEF per corner, netlist and both SDCs into `build/views/` |
| `make check-clocks` | Insertion delay, skew per clock and per crossing at each corner, SLVT share and outline, with the crossing skew report; `make check-clocks-bad` shows it failing |
| `make scan-shift` | Shifts a random pattern through every chain of the final netlist; `make scan-shift-bad` shows it failing |
| `make model` | Both Murphi models (not in CI) |
| `make signoff` | Everything from the checkout to GDS and views, the own checks, and the full sign-off run; it takes hours |

`DROUTE_END_ITER=N` makes pass N (counted from 0) the detailed router's last
and keeps the wires with their violations, for a first look at a full layout;
the ECO stage is then left out. The setting is part of the route stage's
inputs, so a later plain `make` routes again. Run 7 was built with
`make gds views DROUTE_END_ITER=0`. The test command is `make check`.
