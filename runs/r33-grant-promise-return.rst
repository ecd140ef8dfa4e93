Run 33: the grant tests with the deciding frame's promise returned
==================================================================

Commit 1f12f5d changes the grant control: at the decision of a data frame
that ends its chunk and asks for the next one, the whole-chunk test and the
whole-frame test add back the promise that this frame gives up, so its rows
count once (interface document, Grants). Commit 87d71ca adds the bench's
whole-chunk round and makes the exact grant the ``disk`` run's check. Run
33 lays out the changed RTL from an empty build folder and runs the whole
sign-off. It ran on a machine of 15 cores and 47 GB without swap, in the
worktree ``/work/rel9`` with its build folder under ``/var/cache``.

First start: commit 1f12f5d
---------------------------

``make gds THREADS=12`` in an empty build folder, started at 16:12.
Synthesis ended at 16:18 with 155,748 cells (run 32: 154,918; the grant
tests' added adders and compares, and the synthesis that follows from
them), the scan stage at 16:23, placement at 16:35 (setup +18.7 ps at the
slow corner after its repair), the tree stages at 16:48 and the global
route at 16:51, with no overflow (M2 53.14%, M3 55.58%), setup +1.6 ps and
hold +10.77 ps. The shift hold stage at global route buffered 210 flops
(fast). The detailed route ended at 17:38 with 0 violations after 5 passes
(29,998, 467, 12, 3, 0).

The ECO then stopped in its last check::

   Error: eco_check.tcl, 49 1 pins over the slew limit after the ECO, among them {u_east_sched.slot_data[0][509]$_DFFE_PP_/SI}

The pin read 377.18 ps at SS against the limit of 320 ps, already before
the ECO (the first session swapped its driver, ``scan_in_buffer_34``, to
SLVT and could do no more). Since the tree stage's leaf order that flop
heads chain 3, 250 um from its scan input buffer (BUFx2) at the north
edge. A probe on this start's ``4_3_setup.odb`` showed the cause: the func
constraints hold ``scan_in`` at 0, and ``repair_design`` takes the nets
from the scan inputs to the chain heads for constants. With the case held
it repaired nothing there, while ``report_check_types`` listed the pin at
569 ps on placement estimates (with ``next_frame[56][2]/SI`` at 399 ps and
the buffer's own output at 329 ps); with the case lifted it repaired those
three nets with 6 buffers and one resize. Run 31's sign-off passed the
slew check with the same stages, so its chain heads left no such net over
the limit; where they lay was not read.

Commit 799370e lifts the case on ``scan_in`` for ``repair_design`` in the
tree stage's repair and in the global route's repair, and sets it again
after.

Second start: commit 799370e
----------------------------

``make gds THREADS=12`` in the same folder, started at 18:02. The stages up
to ``4_2_shift.odb`` kept the first start's results, since their inputs
were unchanged. The tree stage's repair found 18 slew violations and
inserted 48 buffers in 17 nets, and ended with setup +40.0 ps (core) on
placement estimates. The global route ended at 18:08 with no overflow
(M2 53.14%, M3 55.58%, 1,591,930 um before its repairs), repairs of 28 slew
violations with 55 buffers, setup +1.57 ps and hold +10.40 ps. The shift
hold stage at global route buffered 266 flops at the fast corner (worst
hold -3.56 ps before, +7.36 ps after) and none at the slow one. A probe on
``5_1_shift.odb`` with the case on ``scan_in`` lifted listed no pin over the
slew or capacitance limit on placement estimates.

.. code-block:: text

                                 run 31                    run 33
   detailed route                0 after 7 passes, 52 min  0 after 8 passes, 41 min 46 s
   violations after each pass    29,140, 470, 11, 3, 2,    29,727, 486, 15, 3, 3, 1,
                                 1, 0                      1, 0
   router peak / resident set    26.4 / 27.08 GB           26.48 / 27.12 GB
   ECO slow, setup before/after  -32.48 / +9.22 ps         -10.14 / +9.42 ps (7 swaps)
   ECO fast, hold before/after   -1.43 / +7.78 ps          -0.93 / +7.06 ps (99 swaps)
   ECO shift, hold before/after  +7.02 / +8.00 ps          +4.93 / +7.06 ps (4 swaps)
   ECO hold check, every swap    +8.00 ps                  +7.06 ps (FF; 1 endpoint below 8 ps)
   ECO check at SS, every swap   not read                  setup +9.42, hold +32.69 ps, no pin over the slew limit

The detailed route ended at 19:04, the ECO at 19:12 and the GDS at 19:13.
The ECO's shift session found five endpoints below 8 ps, all ring inputs'
paths to ``u_ring_node`` registers (4.9 to 7.7 ps), and swapped four input
buffers.

Sign-off at commit 799370e
--------------------------

``make signoff THREADS=12`` in the same folder at commit 799370e, started
at 19:15, went straight to the sign-off and the own checks, since every
stage's inputs were those of the second start. The sign-off ended at about
20:04::

   SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

                                      run 31 (release 1.7)         run 33 (RTL of 799370e)
   setup func SS / TT / FF            +9.225 / +255.7 / +324.2     +9.42 / +196.9 / +286.5 ps
   hold func SS / TT / FF             +34.1 / +18.0 / +7.998       +32.7 / +17.6 / +7.056 ps
   hold shift SS / TT / FF            +10.3 / +10.8 / +7.998       +3.1 / +5.8 / +7.056 ps
   IR drop                            1.99%                        2.33% (16.3 mV)
   power on the workload (TT)         79.695 mW                    79.722 mW
   standard cells / hold buffers      158,596 / 2,751              159,281 / 2,743 (census)
   synthesized cells (sign-off)       154,911                      155,741
   SLVT share                         4.3%                         5.34% (census)
   lines / branches covered           99.42% / 98.92%              99.42% / 98.92%
   mutants, all / control             28 of 30 / 20 of 20          29 of 30 / 20 of 20
   east / west bits per core cycle    126.60 / 126.88              126.60 / 126.88
   wirelength (sign-off)              1.25904e6 um                 1.26312e6 um

The worst hold at FF, 7.06 ps in both modes, is
``u_engine.u_pipeline.wb_command0[6]`` through two gates to
``u_engine.u_command_queue.storage[0][6]``, a crossing from div2 to core;
the ECO's hold check after every swap reads the same 7.06 ps, with this
one endpoint below the flow's aim of 8 ps. The worst shift hold at SS,
+3.1 ps, is ``u_ring_node.u_response_fifo.write_gray[1]`` to the first
stage of its pointer synchronizer, a ring register whose scan clock comes
through the ring's delay chain; the ECO's shift session times the fast
corner only. The worst setup path at SS is
``u_wan_gearbox.west_beat[5]`` to ``u_wan_rx.fold_part[24]`` through 11
cells at +9.4 ps, and the grant control's div2 paths from
``u_grants.last_index[0]`` to ``u_grants.ahead`` follow at +10.8 ps
(32 cells; run 32: +15.8 ps to ``u_grants.slots``). In the sign-off's
``disk`` runs on the RTL, its coverage run and its eight runs on the
synthesized and final netlists (three random starts and all ones each),
the six next-grant rounds gave 0, 1, 1, 2 and 3 frames and the whole
chunk, each the exact count, with no check failed.

The own checks beside the sign-off stopped in the four-state run: Icarus 13
aborted while elaborating ``rtl/twa_grant_control.sv`` line 208::

   rtl/twa_grant_control.sv:208: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()

The line read ``way_view[w].slot.promise_rows``, with a genvar index into
an unpacked array of structs. Before it stopped, the clock check passed
(insertion 319.2 / 302.9 / 316.2 ps core / div2 / div4 at the slow corner,
skew 46.2 ps core, 35.8 div2, 32.5 div4, 6.0 ring), as did the scan shift
of every chain on the final netlist, the census and each failing case
that had run. Commit 8ef005b writes the same value as ``way_promise[w]``
in the loop that builds ``way_view``, which Icarus elaborates
(FOUR-STATE PASS). This layout holds the RTL of 799370e, so it is not a
release: the RTL that the four-state run can read needs a layout of its
own (run 34).

The 20 worst endpoints and the worst path of each clock of this layout, in
both modes at both corners, are in ``r33-paths-func-slow.rpt``,
``r33-paths-func-fast.rpt``, ``r33-paths-shift-slow.rpt`` and
``r33-paths-shift-fast.rpt`` (``make paths`` after the sign-off).
