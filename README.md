# Bowenite-TWA

Bowenite-TWA is the tape and write acceleration proxy of a SAN extension switch
chip. One block, `twa_top`, sits between the FC port logic of two 64GFC ports and
the FCIP tunnel engine. It answers FCP writes locally with a proxied
transfer-ready, holds the write data in a 16 KB buffer until the remote target
asks for it, and for tape streams returns good status before the remote drive
does, keeping each stream in order and turning a remote error into a deferred
error. It is built flat in ASAP7 at 1.0 GHz with seven SRAM macros, a divided
div2 and div4 clock, an asynchronous register ring and a scan shift mode.

![Placed twa_top](doc/figures/placed.png)

The picture is the placed design of run 3 (`runs/r03-placement.rst`), on the RTL of commit 2fe749a, as the placement stage draws it in `build/flow/reports/3_place.png`, scaled to 600 pixels. The SRAM row stands along the south edge in three face-to-face pairs, the login SRAM above the exchange pair, and the keep-out in the south-east corner.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models, the constraints for both modes and
the flow through placement are complete. Every bench run passes, and placed
timing at the slow corner is within the placement stage's goals. The clock
trees, routing, GDS, power and IR analysis and the full sign-off run have not
been built or run yet, so every target that needs them is open. The design is
three times the planned cell count (see `doc/spec.rst`, section Size).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz, setup at SS 0.63 V 100 C and hold at SS and FF, 5% OCV, both modes | Placed, ideal clocks, slow corner: worst setup slack -33.6 ps core, -6.5 ps div2, +176.9 ps div4, +3,765 ps ring; hold, FF corner and shift mode not yet timed | run 3, commit 2fe749a |
| Insertion delay | at most 350 ps core, 420 ps div2 and div4 | not built (no clock tree yet) | open |
| Skew within each clock and per core-div2 and core-div4 crossing | at most 80 ps | not built | open |
| False paths and clock groups among core, div2, div4 | none | none in `constraints/` | constraints |
| SLVT share | at most 32% of cells | 3.3% of placed cells | run 3 |
| Static IR drop | at most 3% per rail | not run | open |
| Placed cells | about 50,000 (estimate), `TAPE_STREAMS` 8 to 24 | 158,319 placed, 152,123 synthesized, `TAPE_STREAMS` = 8; signoff size check passes | run 3 |
| Outline | rectangle, height 1.0 to 1.3 times width, 53% starting utilization | die 232.74 x 255.96 um (1.10), 53.2% with scan flops at floorplan, 56.0% placed | run 3 |
| Keep-out | 30 x 30 um in the south-east corner, no cells, no routing below M5 | clear of cells and macros; 30 um of the 256 um east edge, about one eighth | run 3, `flow/check_floorplan.tcl` |
| Scan | eight chains, no chain across clock domains | 30,174 scan flops on 8 chains, one domain each | run 3, `flow/check_floorplan.tcl` |
| East throughput | at least 126 bits per core cycle | 126.85 | bench `+test=workload`, commit of this README |
| West throughput | at least 126 bits per core cycle | 127.07 | bench `+test=workload` |
| Engine rate | at least 1 event per div2 cycle | 1.0 | bench `+test=engine_rate` |
| Proxied transfer-ready latency | at most 20 core cycles | 16 | bench `+test=latency` |
| Mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 18 of 20 | `signoff --only mutants` |
| Constraints before routing | `signoff run --early` | lock, placement (taps), exceptions, constrained and sdc pass; SIGNOFF PARTIAL | run 3 database |
| Dividers in fixed phase to core after `div_sync` | shown by a short simulation | div4 edges 5 + 4k and div2 edges 3 + 2k core edges after the sampling edge, for a sync in every phase, no short cycle, reset released on a div4 edge (`make divider-phase`) | Icarus run |
| Control outputs known after reset, four-state | none unknown | none unknown, 20 frames each way (`make four-state`) | Icarus run |
| Sign-off | SIGNOFF PASS | not run (no routed database) | open |

The bench figures come from the commit of this README; the layout figures from
run 3, on the RTL of commit 2fe749a, which this README's commit has not
changed.

Open items, with their figures, stand in `signoff/pending`:

- the clock trees, routing, GDS, hand-off views, power and IR analysis and the
  full sign-off run, which the flow does not build yet, and with them the
  insertion-delay, skew and crossing-skew targets;
- the project's own scan-shift simulation through every chain, not written yet
  (the chains are counted and checked by `flow/check_floorplan.tcl` only);
- the cell count, three times the planned estimate.

Known weaknesses of the function are listed in `doc/interface.rst` (section
Limits); among them, a host that sends frames far smaller than its login's
frame size can stop east traffic until a host aborts a write, and two bursts of
one write can carry the same SEQ_ID.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `twa_top.sv` is the top |
| `tb/` | Self-checking testbench, reference model, host and remote agents, SRAM and clock-gate simulation models |
| `model/` | Murphi models of the tape protocol and the engine pipeline (`make model`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Synthesis settings and the Tcl stages from floorplan to placement, and the floorplan check |
| `signoff/` | Sign-off configuration, the specification's limits, and the pending list |
| `doc/` | Specification, interface, integration notes and design review table |
| `runs/` | Table of flow runs and a record of each run that decided something |
| `tests/four_state/`, `tests/divider_phase/` | The project's own four-state run of the top and divider phase simulation |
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
| `make check` | The landing checks, run by CI: `signoff run --only lock,design,bench,mutants`, the flow through placement, the floorplan check and its failing case, `signoff run --early` on the placed database, and the four-state and divider-phase runs with their failing cases; it took about 70 minutes at 8 threads in a clean clone, mostly synthesis and placement of 150,000 cells |
| `make place` | Synthesis, floorplan, macros, pins, power grid, scan and placement into `build/flow/` |
| `make model` | Both Murphi models (not in CI) |
| `make four-state` | The four-state Icarus run of the top |
| `make divider-phase` | The divider phase simulation |
| `make signoff` | The full sign-off run (needs the routed database, not yet built) |

The test command is `make check`.
