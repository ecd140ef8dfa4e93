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

The picture is the routed and filled design of run 8
(`runs/r08-converged-route.rst`), on the RTL of commit 2fe749a, as the finish
stage draws it in `build/flow/reports/6_final.png`, scaled to 600 pixels. The
route converged with no violations. The SRAM row stands along the south edge
in three face-to-face pairs, the login SRAM above the exchange pair, and the
keep-out in the south-east corner.

## Status

The design is **not signed off**. Run 8 rebuilt the full design from an empty
build folder, with a synthesis that keeps the RTL's register names, and the
detailed route converged: no violations after eight passes, in 1 hour 6
minutes at a peak of 46.7 GB. The ECO stage crashed in OpenROAD in each of
four attempts (`runs/r08-converged-route.rst`), so `make` now leaves it out
unless `ECO=1`, and run 8's layout is the converged route without it. The
sign-off ran on that layout in both modes and gave SIGNOFF FAIL: 20 checks
passed, among them equiv, gatesim, structure, placement, grid, power, IR, sdc
and constrained. Crossings failed
on an entry that the new synthesis had made stale, which was corrected
(`signoff run --only crossings` then passed on the same layout). Routing,
DRC, LVS and clocks failed only on their pending rows from run 7's one-pass
route, since the converged route has no such miss, and the rows are removed.
Rtl, slack and electrical stay open on the pending list (figures in
`runs/signoff.csv` and `runs/r08-converged-route.rst`).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Sign-off: setup -98.2 ps (func, SS, `u_engine.u_command_queue.read_pointer[1]` to `u_east_sched.rd_select[131]`, 1,087 endpoints); hold -2.8 / -4.2 / -7.8 ps (func, SS / TT / FF) at `fc_rx` inputs; hold -145.9 / -126.1 / -119.1 ps in shift mode at the ring pointer synchronizers; output hold -71.3 ps in shift mode. Flow's own extracted timing: -98.2 ps core, -83.7 ps div2, +25.6 ps div4 | run 8 |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | 314.0 / 306.0 / 321.8 ps at the slow corner, 220.6 / 199.0 / 213.3 at the fast one, 252.7 / 236.6 / 251.3 typical | run 8, `flow/check_clocks.tcl` with the extracted SPEF |
| Skew within each clock | at most 80 ps | 40.7 ps core, 28.1 div2, 21.6 div4, 4.9 ring (slow corner; at most 37.1 at the other corners) | run 8, `flow/check_clocks.tcl` |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | 38.4 to 44.4 ps core-div2 and div2-core, 22.6 to 46.3 ps core-div4 and div4-core, over three corners | run 8, crossing skew report |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 309.2 / 309.7 / 320.9 ps core / div2 / div4 after the trees | run 8 |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/` | constraints |
| SLVT share | at most 32% of cells | 4.3% of 158,501 standard cells | run 8, `flow/check_clocks.tcl` |
| Static IR drop | at most 3% per rail | 1.96% on VDD, 1.84% on VSS (13.7 and 12.9 mV), fed at 90 bump points a rail (estimate: typical-only SRAM views) | run 8, sign-off |
| Placed cells | about 50,000 (estimate), `TAPE_STREAMS` 8 to 24 | 158,501 standard cells in the final layout, 151,943 synthesized, `TAPE_STREAMS` = 8 | run 8 |
| Outline | rectangle, height 1.0 to 1.3 times width, 53% starting utilization | die 232.74 x 255.96 um (1.10), 53.2% with scan flops at floorplan | runs 3 and 8 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow, M2 50.9%, M3 54.1%; detailed route: 0 violations after 8 passes; sign-off DRC deck: no rule broken in 125 of 624 windows beyond the 15 rules that stock blocks break too; LVS trace: no open or short. Sign-off routing check: every rule item passes. | run 8 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros; M1 to M4 routing blockage | run 3, `flow/check_floorplan.tcl` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,141 scan flops on 8 chains, one domain each; every chain flushed on the final netlist | run 8, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload` |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload` |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate` |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency` |
| Coverage | 90% of lines and branches | 99.44% of lines, 99.16% of branches | `signoff --only coverage`, run 9 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | sign-off, run 9 |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run |
| Control outputs known after reset, four-state | none unknown | none unknown, 20 frames each way (`make four-state`) | Icarus run |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on run 8's layout: 20 checks pass; crossings (entry since corrected), routing, drc, lvs and clocks fail only on stale pending rows, since removed; rtl, slack and electrical open. Power 79.0 mW on the workload | run 8, `runs/signoff.csv` |

The bench, coverage and mutant figures come from the commit of this README
(run 9 ran them on its RTL, which this commit carries). The layout figures
come from run 8, built from the RTL of commit 2fe749a by the flow of commits
cd4c495 to 4bf68d6; the RTL and the synthesis changed after it (see below),
and that change has been placed (run 9) but not routed.

## RTL freeze

The RTL is frozen at the commit of this README, with `TAPE_STREAMS` = 8.
Run 7's sign-off called for one more change before the freeze: the engine's
timing (run 9, `runs/r09-engine-timing.rst`). The east receiver now queues
each event with its class decoded, the engine counts queue claims a core
cycle after the div2 edge and registers the queue-room compares, the
pipeline's write-back bypass select is registered per way, the engine and the
data buffer have their own copies of `phase[0]`, the free list keeps its
second row in a register, and the grant control sizes the next chunk for both
ways. The bench figures are unchanged, and a bench assertion holds each
invariant that the change rests on. At placement, run 7's five worst paths
keep 32 to 168 ps. The synthesized netlist of this RTL, with the synthesis
that keeps registers apart, has 153,418 cells (29,576 um2), and the die stays
232.74 x 255.96 um, which the floorplan sizes for 53% starting utilization
with scan flops. The rtl check's last known cause, the constant bit 3 of the
west beat's mask, needs a small RTL change that does not change the function
and is not yet made. It and any later change to the logic will be made as
ECOs on the frozen database.

## Open items

`signoff/pending` lists every miss with its figure. In short:

- the ECO stage, which crashed in OpenROAD on the routed database (wire
  removal after buffers were put on routed nets), so that the hold repair,
  the scan input buffers, the ring's scan clock delay chain for shift mode
  and the slew repair have not reached the layout;
- setup on the core clock (-98.2 ps on run 8's layout, a new path from the
  command queue's read pointer into the scheduler's select registers), and
  the engine timing change, which is not yet routed;
- hold in shift mode at the ring synchronizers and ring outputs, which the
  13-buffer delay chain that `flow/shift_balance.tcl` chose is to fix;
- slew at 49 to 114 pins a corner, mostly on one net of 99 loads, since the
  flow repairs to Liberty's limits and the sign-off's limit is lower;
- the sign-off's rtl check (4,030 registers on run 8's layout), traced to
  registers that synthesis merged or replaced by constants; synthesis now
  keeps registers apart, which left 40 in a trial, all through one
  constant mask bit that still needs an RTL change;
- the size, three times the planned 50,000 cells, from the four 128-bit CRC
  paths, the 40-beat west FIFO, the per-row buffer descriptors in flip-flops,
  and the engine's windows and grant slots. It also sets the router's memory
  (46.7 GB on a 48 GB machine), which needed swap space added by hand.

Known weaknesses of the function are listed in `doc/interface.rst` (section
Limits). Among them, a host that sends frames far smaller than its login's
frame size can stop east traffic until a host aborts a write, and two bursts of
one write can carry the same SEQ_ID. One mutant of the bench's 30 survives
(`west_fifo_valid` stuck at 1 in the register counts of `rtl/twa_top.sv`).
It could only count a beat while fc_tx is ready with no valid beat, which
happens only inside a frame, where the held beat is not an eof. That rests on
reasoning, and no proof or test shows it.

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
the ECO stage is then left out. `ECO=1` runs the ECO stage, which `make`
leaves out by default until its crash is solved. Both settings are part of
their stages' inputs, so a later plain `make` runs those stages again. Run 7
was built with `make gds views DROUTE_END_ITER=0`, and run 8 with `make all`.
The test command is `make check`.
