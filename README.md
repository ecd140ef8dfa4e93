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

The picture is the routed and filled design of run 10
(`runs/r10-closure.rst`), built from the frozen RTL of commit 31fb746 by the
flow of commits 33fc42e to 36ad07b, as the finish stage draws it, scaled to
600 pixels by `make figure`. The SRAM row stands along the south edge in three face-to-face
pairs, the login SRAM above the exchange pair, and the keep-out fills the
south-east corner.

## Status

The design is **not signed off**. Run 10 rebuilt the frozen design from an empty build folder, with timing closed before routing, a converged route and a threshold-voltage ECO, and `make signoff` gave SIGNOFF FAIL with 21 checks passed, among them equiv, gatesim, clocks, power, IR, sdc and constrained. Setup and hold in func mode at every corner, slew and the rtl check passed in substance: those checks failed only on run 8's pending rows, which the sign-off read at its start and which are now removed. Structure and crossings failed on two entries of the configuration, which were corrected and then passed with `--only` on the same layout. Routing, DRC and LVS fail because the ECO stage wrote its database after extracting parasitics, which drops the router's patches, and shift-mode hold fails at two scan inputs by 11.4 ps. Release 1.0 (tag `v1.0`) is the commit that records run 10 and its views, built from its final database; the figures are in `runs/r10-closure.rst` and `runs/signoff.csv`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Sign-off: setup met in both modes at every corner (worst +0.24 ps, func SS); hold met in func mode; hold in shift mode -11.4 / -10.1 / -10.3 ps (SS / TT / FF) at 2 endpoints, `scan_in[7]` and `scan_in[6]` to the first flops of the div4 and div2 chains; output hold met in both modes | run 10, commit 36ad07b |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4, from `clk_core` | 317.3 / 322.0 / 305.3 ps at the slow corner, 223.9 / 209.4 / 199.7 at the fast one, 256.0 / 247.4 / 236.7 typical | run 10, `flow/check_clocks.tcl` |
| Skew within each clock | at most 80 ps | 43.2 ps core, 31.5 div2, 21.3 div4, 5.3 ring (slow corner; at most 38.8 at the other corners) | run 10, `flow/check_clocks.tcl` |
| Skew per crossing | at most 80 ps, per core-div2 and core-div4 crossing | worst register pair 34.8 / 32.1 / 24.8 ps core to div2, 38.5 / 36.5 / 29.9 div2 to core, 21.1 / 19.9 / 16.7 core to div4, 17.9 / 22.8 / 18.7 div4 to core (slow / fast / typical), every connected pair timed | run 10, crossing skew report |
| Divided clocks balanced | mean arrivals within 20 ps (flow goal) | 310.4 / 314.6 / 304.4 ps core / div2 / div4 after the trees (slow) | run 10 |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/`; the clock check fails any connected pair left untimed | constraints, run 10 |
| SLVT share | at most 32% of cells | 4.0% of 167,910 standard cells | run 10, `flow/check_clocks.tcl` |
| Static IR drop | at most 3% per rail | 2.12% on VDD, 2.03% on VSS (14.8 and 14.2 mV), fed at 90 bump points a rail (estimate: typical-only SRAM views) | run 10, sign-off |
| Placed cells | about 155,000 (estimate), limit 310,000, `TAPE_STREAMS` 8 to 24 | 167,910 standard cells in the final layout (taps, fillers and decaps left out), 153,149 synthesized, `TAPE_STREAMS` = 8 | run 10 |
| Outline | 232.74 x 255.96 um, fixed at the freeze (die area 59,500 to 59,650 um2) | 232.74 x 255.96 um, 59,572 um2, 53.2% starting utilization with scan flops | run 10 |
| Routing | M1 to M7 signals, no DRC | global route: no overflow, M2 52.4%, M3 55.2%; detailed route: 0 violations after 6 passes; sign-off: 58,785 router markers and five deck rules broken (38,169 V1 enclosures by M2 the most), from the router's patches that the ECO stage dropped; LVS trace: no open or short, 30 wire ends 3 nm short in the GDS | run 10 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros, M1 to M4 blocked; the LEF leaves it free below M5 | run 10, `flow/check_floorplan.tcl`, `make views` |
| Scan | eight chains, no chain across clock domains, shifted in simulation | 30,338 scan flops on 8 chains, one domain each; every chain flushed on the final netlist | run 10, `tests/scan_shift/` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload`, run 10's sign-off |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload`, run 10's sign-off |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate`, run 10's sign-off |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency`, run 10's sign-off |
| Coverage | 90% of lines and branches | 99.44% of lines, 99.16% of branches | run 10's sign-off |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 | run 10's sign-off |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase (`make divider-phase`) | Icarus run, run 10 |
| Control outputs known after reset, four-state | none unknown | none unknown (`make four-state`) | Icarus run, run 10 |
| Detailed router memory | below 40 GB without swap (flow aim) | 47.8 GB peak at 8 threads (48.9 GB resident), with up to 4.5 GB of swap in use | run 10 |
| Landing checks | `make check`, aim 20 minutes | passed in 28 minutes on a clean clone, beside run 10's sign-off | clean clone of commit c3eed7b |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; routing, drc and lvs fail on the router's patches lost in the ECO stage, slack on shift-mode hold at two scan inputs; rtl, electrical, structure and crossings pass in substance (see Status). Power 79.5 mW on the workload | run 10, `runs/signoff.csv` |

The figures marked run 10 come from the build of the RTL of commit 31fb746
by the flow of commits 33fc42e to 36ad07b. The later corrections to the
sign-off configuration (commits fb5a92b and dd514e1) do not change the layout.

## Open items

`signoff/pending` lists every miss with its figure. In short:

- routing, DRC and LVS on run 10's layout: the ECO stage extracted
  parasitics and then wrote its database, which drops the router's patches
  (300,489 in the routed database, none after the ECO). The route then reads
  58,785 router markers (Min Area and Corner Spacing), five deck rules broken
  (38,169 V1 enclosures by M2 the most), and 30 wire ends that the GDS draws
  3 nm short. The fix, applying the ECO's swaps to the routed database in a
  session that extracts nothing (`flow/eco_apply.tcl`, committed after
  release 1.0), kept all patches on run 10's routed database with its 18
  swaps applied; the flow and the sign-off have not yet been run through it;
- hold in shift mode at two scan inputs, -11.4 ps at the slow corner, which
  needs a hold buffer on each and a route of their nets;
- the detailed router's memory, 47.8 GB at 8 threads, against the aim of
  40 GB on a machine without swap; the thread count does not set it;
- the landing checks' time, 28 minutes on a clean clone against the aim of
  20, with synthesis and placement of 150,000 cells as most of it.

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
detailed router runs at a fixed 8 threads and needs about 48 GB (see Open
items). Run 10 was built with `make synth`, `make place`,
`make build/flow/5_1_groute.odb`, `make gds` and `make signoff`, in that
order, in one build folder that started empty.
The test command is `make check`.
