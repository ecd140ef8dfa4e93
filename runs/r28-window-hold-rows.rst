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
