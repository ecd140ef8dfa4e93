Run 28: layout of the window hold limit in rows
=================================================

Commit 077aca4 changed the RTL once more after run 27. A tape write held in
its stream's window, whose data the remote cannot ask for, kept up to 119
frames whatever rows they took. Grants charge rows at the login's frame
size, so a host that sent smaller frames could fill the buffer with such a
write's data, and the older write's data and the host's ABTS then found no
free row. The engine now drops a frame of such a write whose rows exceed
the rows still promised to it. The bench's ``hold_rows`` and
``hold_streams`` scenarios fail on the RTL before that commit and pass on
it (commit cd2b83e).

The change adds a compare of the frame's rows with the slot's promised rows
to the engine's drop decision, so every stage from synthesis on was built
again. Run 28 is ``make signoff`` at commit 077aca4 in an empty build folder,
started at 12:52 with 8 threads on the machine of 15 cores and 47 GB without
swap. Run 27's ECO and sign-off ran beside it until 15:10, so its stages up
to the detailed route shared the cores. The worktree was moved to commit
7c006fa during the detailed route, whose stage inputs are the same, so that
the sign-off's bench reads the new scenarios.

Stages
------

.. code-block:: text

                                              run 27 (RTL of e94cac1)   run 28 (RTL of 077aca4)
   synthesized cells (synthesis report)       154,184                   153,587
   setup after placement, slow                -338.01 ps                -311.38 ps
   hold buffers around the tree's hold stage  2,598 -> 2,607            2,195 -> 2,210
   shift hold buffers, slow / fast            848 / 1,751               821 / 1,374
   global route wirelength                    1,588,192 um              1,571,945 um
   global route overflow                      none                      none (M2 52.50%, M3 54.95%)
   setup at global route, before / after      -29.38 / +1.35 ps         -56.95 / 0.00 ps
   func hold at global route                  +24.38 ps                 +7.93 ps
   shift hold stage at global route, slow     2 buffers                 0 flops
   shift hold stage at global route, fast     37 pins, worst +6.64 ps   23 flops, worst +2.99 ps

At the fast corner the shift hold stage at global route buffered the scan
inputs' first flops in three rounds. ``scan_in[6]`` to
``u_engine.u_pipeline.e0_event[86]`` stayed at +40.2 ps, below its 45 ps
margin, after the last round. The worst shift hold left there is +2.99 ps
at ``u_fc_rx.input_beat[0]``, a D pin that the stage does not buffer, and
the ECO's shift session times it again on extracted wires.

Detailed routing started at 14:46 and ended at 16:22 with 0 violations
after 7 passes (29,357 after the first, 480 after the second; run 27:
29,941, 603 and 8 passes), router peak 26.5 GB, largest resident set
27.1 GB, 1 h 39 min. At 15:10 the router was held for 21 seconds while
run 27's sign-off was stopped for memory.

ECO stop
--------

The ECO's slow session read setup -5.58 ps and hold -6.26 ps at the slow
corner on the extracted wires, and +9.56 and -0.91 ps after 7 swaps. Its
hold miss was the path from ``fc_rx_mask[2]`` through its input buffer to
``u_fc_rx.input_beat[2]``, whose buffer it took from LVT to RVT. The fast
session found the same path at -6.70 ps and had no swap left for it, and
the ECO's hold check stopped the make at 16:50:

.. code-block:: text

   Startpoint: fc_rx_mask[2] (input port clocked by clk_core)
   Endpoint: u_fc_rx.input_beat[2]$_DFF_P_
        176.78  176.78   clock network delay (propagated)
          0.00  176.78 v input external delay
         19.34  196.86 v input33915/Y (BUFx2_ASAP7_75t_R)
         16.14  213.00 v u_fc_rx.input_beat[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        206.87  206.87   clock network delay (propagated)
         10.00  216.87   clock uncertainty
          2.83  219.70   library hold time
                 -6.70   slack (VIOLATED)
   Error: eco_hold.tcl, 27 hold misses by -6.70 ps at u_fc_rx.input_beat[2]$_DFF_P_/D after the ECO's swaps

``fc_rx_mask[0]`` to ``input_beat[0]`` read -2.80 ps and ``fc_rx_eof`` to
``input_beat[5]`` +2.30 ps. The flops' clock arrives 30 ps after the
reference register of the input budget. The shift hold stage at global
route had listed the first two at +3.2 and +3.0 ps in the shift mode and
left them, since it buffered only SI pins, SRAM inputs and ring FIFO
words.

A probe timed every endpoint in the fanout of the input ports, in the shift
mode at the fast corner, on the global routes (``5_1_shift.odb``) and on
the extracted wires (``5_3_eco_edit.odb``):

.. code-block:: text

   endpoints fed from            count   worsening, median   1 in 100   worst
   fc_rx, wan_rx, div_sync,
   resets                          675   -1.7 ps (better)     6.3 ps     8.9 ps
   ring_in                         113   19.0 ps              27.4 ps    28.0 ps

   below 8 ps on the extracted wires: input_beat[2] -5.59, input_beat[0]
   -1.70, input_beat[5] +3.41, seven ring_in endpoints +4.9 to +7.6

Commit 0da8097 makes the shift hold stage at global route time the data
inputs' fanout endpoints one at a time, as it does the scan inputs', and
buffer a D pin whose worst path comes from a port when it is below 18 ps,
the aim of 8 ps plus the worst worsening of 8.9 ps, rounded up. The ring
inputs' endpoints lay at +23 ps or more on the global routes and keep no
buffer by this rule; on the extracted wires they pass the sign-off's 0 ps
in both modes but seven fall short of the 8 ps aim.

Second start
------------

``make signoff`` at commit 0da8097 started again in the same folder at
16:52, from the shift hold stage at global route.
The slow session buffered the three fc_rx paths (``input_beat[0]`` at
+5.9 ps, ``[2]`` at +14.0, ``[5]`` at +13.7) and nothing else. The fast
session put 188 buffers in its first round, 167 of them in front of D pins
fed from the data inputs (163 from wan_rx, 4 from fc_rx), 21 on the scan
inputs, SRAM inputs and links as in the first start, and 4 in two more
rounds. The incremental route ended without congestion, and the worst
shift hold at the fast corner rose from +2.99 to +8.32 ps. Detailed routing
started at 17:03.
It ended at 18:46 with 0 violations after 7 passes (29,072 after the first,
476 after the second), router peak 26.5 GB, largest resident set 27.1 GB,
1 h 47 min. The make went on through the ECO:

.. code-block:: text

                                 first start          second start
   ECO slow, setup before/after  -5.58 / +9.56 ps     -5.93 / +9.51 ps (5 swaps)
   ECO slow, hold                -6.26 / -0.91 ps     +23.68 ps
   ECO fast, hold before/after   -6.70 / -6.70 ps     +2.30 / +8.48 ps (4 swaps)
   ECO shift, hold before/after  -5.59 / -5.59 ps     +0.25 / +8.25 ps (13 swaps)
   ECO hold check, fast          stopped at -6.70 ps  +8.48 ps, 0 endpoints below 8 ps
   shift reports, hold slow/fast not run              +7.4 / +8.2 ps, 0 below 0

The GDS was written at 19:33 and the sign-off started then. By 20:08 it
had passed 18 groups (lock, size, design, placement, structure, equiv,
bench 17 of 17, crossings, coverage, lvs, grid, gatesim, power, macros,
electrical, parasitics, slack 39 of 39, corners) and failed none. The
session ended before the rest ran, so the second start has no verdict.
In this folder the stage stamps keep every stage up to the GDS, so the
next ``make signoff`` at a commit with the same stage inputs runs only the
sign-off and the own checks (about 1 h 50 min here).

Third start
-----------

``make signoff`` at commit 622dd31, whose stage inputs are those of commit
0da8097, started again in the same folder at 21:30 and ran only the
sign-off and the own checks, with 8 threads, beside run 29's placement and
tree stages. By 23:02 the sign-off had passed 23 groups (lock, size,
structure, placement, design, equiv, bench 17 of 17, crossings, coverage,
lvs, grid, electrical, parasitics, slack 39 of 39, corners, power,
gatesim, macros, drc 3 of 3, mutants, exceptions, clocks 16 of 16,
constrained, sdc) and failed none; routing, antenna, ir and the rest were
still running. The own checks' bad-input tests (clock check, scan shift,
four-state, divider phase, fc_tx) had failed as they should, and the arcs
check passed. The machine then stopped, with every run on it, so run 28
has no verdict. Its RTL is not the current one (commit 65f8b63 changed the
engine's drop rule again), and run 29 lays out the current RTL.

Not settled
-----------

- The RTL of commit 077aca4 has no signed-off layout.
- The data-input margin of 18 ps rests on one run's drift figures, and 163
  of the buffers that it added stand on wan_rx paths whose slack improved
  on run 28's extracted wires.
- The ring inputs' endpoints drift up to 28 ps in the shift mode and are
  not buffered by this rule (see above).
