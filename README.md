# Bowenite-TWA

Bowenite-TWA is the tape and write acceleration proxy of a SAN extension switch
chip. One block, `twa_top`, sits between the FC port logic of two 64GFC ports and
the FCIP tunnel engine. It answers FCP writes locally with a proxied
transfer-ready, holds the write data in a 16 KB buffer until the remote target
asks for it, and for tape streams returns good status before the remote drive
does, keeping each stream in order and turning a remote error into a deferred
error. It is built flat in ASAP7 at 1.0 GHz with seven SRAM macros, a divided
div2 and div4 clock, an asynchronous register ring and a scan shift mode.

![Globally routed twa_top](doc/figures/groute.png)

The picture is the globally routed design of run 5 (`runs/r05-routing.rst`),
on the RTL of commit 2fe749a and run 4's clock trees, as the global routing
stage draws it in `build/flow/reports/5_1_groute.png`, scaled to 600 pixels.
The SRAM row stands along the south edge in three face-to-face pairs, the
login SRAM above the exchange pair, and the keep-out in the south-east corner.

## Status

The design is **not signed off**, and no routed layout exists yet. RTL is
frozen (see below). The flow's scripts reach from RTL to a filled, streamed
GDS and the hand-off views, and the clock trees and global routing have run on
the full design. The first detailed route (run 5) needed all of the machine's
47 GB at 12 threads and left 49,380 violations after its first pass of 46 to
50 minutes, so it did not finish in this session. The sign-off has therefore
not been run on a layout; `signoff run --early`, the function checks and
coverage pass as before.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | After the trees, both corners loaded: worst setup slack -61.8 ps core, -14.4 ps div2, +3.1 ps div4; hold +4.4 ps. At global route: -95.7 / -104.3 / -9.8 ps, hold -33.8 ps (repair left to the ECO stage). Shift mode and extracted timing not run | runs 4 and 5 |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | Committed tree stage: 347.6 / 338.6 / 327.8 ps at the slow corner, 246.4 / 215.2 / 214.6 at the fast one. Run 4's tree, which was routed: core 399.4 ps (fails, SRAMs on leaf nets) | runs 6 and 4, `flow/check_clocks.tcl`, placement parasitics |
| Skew within each clock | at most 80 ps | 52.3 ps core, 32.8 div2, 17.4 div4, 2.5 ring (slow corner) | run 6, `flow/check_clocks.tcl` |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | 43.9 to 55.4 ps core-div2 and div2-core, 13.1 to 26.5 ps core-div4 and div4-core, over three corners | run 6, crossing skew report |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 308.8 / 301.3 / 302.9 ps core / div2 / div4 | run 6 |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/` | constraints |
| SLVT share | at most 32% of cells | 4.0% after the trees (run 4), 4.2% (run 6) | runs 4 and 6 |
| Static IR drop | at most 3% per rail | not measured: the sign-off power and IR checks need a routed layout | open |
| Placed cells | about 50,000 (estimate), `TAPE_STREAMS` 8 to 24 | 170,080 after the trees and 10,490 hold buffers, 158,319 placed, 152,123 synthesized, `TAPE_STREAMS` = 8 | runs 3 and 4 |
| Outline | rectangle, height 1.0 to 1.3 times width, 53% starting utilization | die 232.74 x 255.96 um (1.10), 53.2% with scan flops at floorplan, 57.7% after the trees | runs 3 and 4 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow, M2 48%, M3 52%; detailed route not finished (49,380 violations after the first pass) | run 5 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros; M1 to M4 routing blockage | run 3, `flow/check_floorplan.tcl` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,174 scan flops on 8 chains, one domain each; every chain flushed on the placed and tree netlists; final netlist not built | run 3, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload` |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload` |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate` |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency` |
| Coverage | 90% of lines and branches | 99.42% of lines, 99.03% of branches | `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 | `signoff --only mutants` |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run |
| Control outputs known after reset, four-state | none unknown | none unknown, 20 frames each way (`make four-state`) | Icarus run |
| Sign-off | SIGNOFF PASS | not run on a layout; `--early` passes on the placed database | open |

The bench figures come from the commit of this README. The layout figures come
from the runs named, all on the RTL of commit 2fe749a, which is unchanged since.

## RTL freeze

The RTL is frozen at commit 2fe749a (unchanged in `rtl/` since), with
`TAPE_STREAMS` = 8, 152,123 cells in the synthesized netlist, and a die of
232.74 x 255.96 um, which the floorplan sizes for 53% starting utilization with
scan flops (53.2% at the floorplan, 57.7% after the clock trees). Later
changes to the logic are made as ECOs on the frozen database. The first of them
is known: the engine's queue-room counters add the event's need and compare
with the depth in one core cycle (35 levels, -61.8 ps after the trees), and
the comparison is to be registered one cycle ahead with one entry of margin.

## Open items

`signoff/pending` lists every miss with its figure. In short:

- the detailed route, which did not finish in run 5, and with it fill, GDS,
  views, extracted timing, power, IR, DRC, LVS and the sign-off run;
- setup on the core clock, set by the queue-room counters above;
- the ECO stage, written but not yet run on a routed database;
- the size, three times the planned 50,000 cells, from the four 128-bit CRC
  paths, the 40-beat west FIFO, the per-row buffer descriptors in flip-flops,
  and the engine's windows and grant slots;
- the clock trees of the committed tree stage (run 6), which meet insertion
  and skew on the placement, have not been routed yet; run 5 routed run 4's
  trees, whose core insertion is 399.4 ps.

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
ASAP7 platform of OpenROAD-flow-scripts, `rumur` for `make model`, and the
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
and keeps the wires with their violations, for a first look at a full layout. The test command is `make check`.
