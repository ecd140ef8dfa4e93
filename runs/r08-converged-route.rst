Run 8: converged detailed route
===============================

Run 8 rebuilt the design from an empty build folder on a new machine of the
same kind (15 cores, 48 GB, no swap until some was added by hand), from
synthesis to a routed database with no violations. The RTL is that of commit
2fe749a. Synthesis is that of commit cd4c495, which keeps the RTL's register
names (arrays are mapped to one register a word before Yosys can merge their
write ports, and no state machine is recoded). The later stages ran with the
flow of commits cd4c495 to 00e76d5, which changed only the ECO and shift-mode
scripts.

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS core / div2 / div4 (ps)
     - Hold (ps)
   * - synthesis
     - 151,943 (29,370 um2)
     -
     -
     -
   * - scan
     - 145,175
     - 53.2%
     - ideal clocks
     -
   * - placement
     - 156,074
     - 54.9%
     - -27.0 / -0.8 / +159.0
     -
   * - clock trees and repair
     - 165,652
     - 56.4%
     - -54.6 / -2.9 / +43.4
     - -12.6
   * - global route
     - 165,656
     - 56.4%
     - -137.2 / -87.3 / +15.2
     - -11.9

The new synthesis placed slightly better than run 3's (-27.0 against
-33.6 ps on the core clock), and the tree stage gave the same arrivals as
before (309.2, 309.7 and 320.9 ps for core, div2 and div4). Global routing had
no overflow (M2 50.9%, M3 54.1%, 1,537,982 um). Its worst core path is new:

.. code-block:: text

   u_engine.u_command_queue.read_pointer[1] -> u_east_sched.rd_select[131]
   17 levels, two buffer trees of fan-out 43 and 61, launch clock 342.2 ps,
   capture clock 288.5 ps, slack -137.2 ps (slow corner, global-route wires)

The path runs from the command queue's read pointer through the read
multiplexer into the scheduler's select registers. Most of its cells are LVT
and RVT, and the launch register's leaf is 54 ps later than the capture
register's. The repair at global routing (repair_design for slew) made it
25 ps worse (-112.1 ps before). It is left to the ECO stage, which swaps
threshold voltages on the extracted wires.

Detailed routing
----------------

The first attempt was killed by the kernel in the second pass, at 40%:

.. code-block:: text

   Out of memory: Killed process 24920 (openroad.bin) total-vm:65159564kB, anon-rss:34510196kB

Trial sessions of the ECO and shift-mode scripts ran beside it on the
global-route database, each with 3 to 6 GB, and with the router's peaks they
filled the 48 GB and the 16 GB of swap. The route was started again with
nothing else of size beside it and another 24 GB of swap. It converged in
eight passes, in 1 hour 6 minutes, at a peak of 46.7 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 45,183
     - 5,482
     - 3,356
     - 66
     - 7
     - 4
     - 4
     - 0

Pin access took 4 minutes, the first pass 22 minutes and the second 25. The
route has 1,221,712 um of wire (M3 428,503 um, M4 309,294 um) and 1,809,583
vias. On the extracted wires, before the ECO, the flow's own timing with both
corners loaded gave -98.2 ps on core, -83.7 ps on div2 and +25.6 ps on div4
(total -29,968 ps), and -6.2 ps of hold.

Shift-mode balance
------------------

``flow/shift_balance.tcl`` opened the route in shift mode, with the extracted
wires read back per corner, and added SLVT buffers one at a time in front of
the ring clock multiplexer's scan input:

.. code-block:: text

   chain of 0: slow ring 134.0 ps (377 pins), others 316.0 ps (23665 pins), gap 181.9 ps; fast ring 82.0 ps, others 210.0 ps, gap 128.0 ps
   chain of 13: slow ring 319.0 ps, others 314.5 ps, gap -4.4 ps; fast ring 192.6 ps, others 209.4 ps, gap 16.7 ps
   chosen: 13 of BUFx2_ASAP7_75t_SL, gap at most 16.7 ps at either corner

Each buffer adds about 14.4 ps at the slow corner and 8.7 ps at the fast one,
more than the tree's own ratio between the corners, so no length balances
both at once; 13 leaves the ring 4.4 ps late at the slow corner and 16.7 ps
early at the fast one.

ECO stage
---------

The ECO stage had been tried on the global-route database before the route
(estimated wires, no setup repair, stopped ahead of detailed routing). That
trial found three faults in the script, which were fixed: ``insert_buffer``
crashed in the legalizer once the incremental global route had started
(SIGFPE in ``Opendp::pointOffMacro``) unless a ``detailed_placement`` ran
first, one bracket too many, and a pin property that does not exist. The
shift-mode sessions had two more (the same legalizer crash, and a path list
read after the next search had freed it).

On the routed database the stage then crashed twice more:

- After ``repair_design`` had put 6 buffers on routed nets, ``repair_timing``
  stopped in ``dbNet::getSignalWireCount`` (SIGSEGV). The stage now takes the
  wires off every net whose pins changed after each edit.
- After setup repair, which brought the worst slack from -98.2 to -26.1 ps
  (265 cells resized, 260 of them threshold swaps, 20 pin swaps, 1 clone),
  the removal of a changed net's wire crashed in ``dbWire::destroy``. With
  sizing and swaps only (no buffering, unbuffering or cloning) the repair
  reached the same -26.1 ps (248 cells, 240 swaps) and the removal crashed
  again.
- With threshold swaps alone, whose cells share one layout so that no wire
  has to come off, setup repair reached -60.8 ps (258 swaps), hold repair
  inserted 341 buffers (worst hold then +5.0 ps in the flow's timing), and
  695 nets were found changed. The removal of their wires crashed in
  ``dbWire::destroy`` once more.

Each removal that crashed came after ``insert_buffer``, ``repair_design``
or ``repair_timing`` had changed routed nets inside the incremental global
route. Removals right after the first insertions (11 nets) and after
``repair_design`` (4 nets) did not crash. A last trial ran the fourth
attempt's script without ``global_route -start_incremental`` and stopped
after the removal: the same edits (13 ring delay buffers, 8 scan input
buffers, 6 slew buffers, 258 threshold swaps, 341 hold buffers) left 695
changed nets, and the removal of their wires did not crash. The session
then crashed on its way out (SIGSEGV after the last line of the script),
with no database to write. The fault thus lies in edits made while the
incremental global route watches the nets. The ECO stage is open, and run
8's layout is the converged route without it. ``flow/eco.tcl`` is left as in
the fourth attempt. The next attempt will make the edits and the removal
with no incremental global route, and route the changed nets afterwards
with a global route of their own.

Finish, GDS and own checks
--------------------------

With the ECO stage left out (``make`` now runs it only with ``ECO=1``), the
finish stage took the route as it stood, and ``make all`` streamed the GDS
and wrote the views. The finish stage's own timing, with both corners loaded,
gave -98.2 ps on core, -83.7 ps on div2, +25.6 ps on div4 and -6.2 ps of
hold. The worst core path is the one that global routing showed, at -98.2 ps
now that the wires are extracted.

The clock check read the finish stage's SPEF for every corner, and every rule
passed:

.. code-block:: text

   PASS insertion clk_core: latest arrival 314.0 ps at slow, 220.6 ps at fast, 252.7 ps at typical, at most 350
   PASS insertion clk_div2: latest arrival 306.0 ps at slow, 199.0 ps at fast, 236.6 ps at typical, at most 420
   PASS insertion clk_div4: latest arrival 321.8 ps at slow, 213.3 ps at fast, 251.3 ps at typical, at most 420
   PASS skew clk_core: 40.7 ps at slow, 35.4 ps at fast, 37.1 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div2: 38.4 ps at slow, 44.4 ps at fast, 40.5 ps at typical, at most 80
   PASS crossing skew clk_div4 to clk_core: 46.3 ps at slow, 25.5 ps at fast, 33.1 ps at typical, at most 80
   PASS SLVT share: 4.3% of 158501 standard cells, at most 32% (217370 taps, fillers and decaps left out)

The scan shift simulation flushed all eight chains of the final netlist
(30,141 scan flops, ``8 passed, 0 failed``).

Sign-off
--------

``signoff run signoff/twa_top.toml -j 8 --record`` ran on the final database
and GDS:

.. code-block:: text

   SIGNOFF FAIL twa_top (not signed off): 20 passed; failed: crossings, routing, drc, lvs, clocks;
   open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock, size, placement, structure, design, bench, coverage, equiv,
         gatesim, parasitics, corners, power (79.0 mW), grid, ir (VDD 1.96%,
         VSS 1.84%), macros, mutants, exceptions, constrained, sdc, goals
   FAIL  crossings    7 of 8 items  write_binary[2], read_binary[2] of the ring FIFOs match no crossing
   FAIL  routing      5 of 6 items  nothing fails under the pending row twa_top:routing:rules/*
   FAIL  drc          3 of 4 items  nothing fails under the pending row twa_top:drc:rule/*
   FAIL  lvs          7 of 8 items  nothing fails under the pending row twa_top:lvs:shorts
   FAIL  clocks       16 of 17 items nothing fails under the pending row twa_top:clocks:slew/*
   OPEN  rtl          4 of 6 items  4,030 of 30,341 registers, 20 of 908 macro inputs differ
   OPEN  slack        29 of 39 items setup -98.2 ps func SS; hold -7.8 ps func FF, -145.9 ps shift SS;
                                    output hold -71.3 ps shift FF
   OPEN  electrical   6 of 13 items slew at 114 / 49 / 89 pins (SS / TT / FF) in each mode; scan_in unbuffered

The run took 1 hour 10 minutes at 8 cores, of which the routing check took
most, against 2 hours 13 minutes on run 7's one-pass route.

Compared with run 7, the converged route cleared DRC, LVS and the clock slew
item. Those three checks fail only on their pending rows, which described the
one-pass route and have now been removed. The crossings check failed because
the new synthesis merges the top bits of three ring FIFO binary counts into
their Gray twins (and not the other way round), so the entry named registers
that no longer cross. The entry was corrected, and ``signoff run --only
crossings`` on the same layout then passed 8 of 8 items. With registers kept
apart (below), no binary bit crosses at all, so the entry now names the Gray
registers alone. On the floorplan database of that trial synthesis the entry
passed; the one that failed there was the scan chain 0 entry, since that
database has no chains yet. The rtl check
improved from 5,257 to 4,030 registers, with 67 RTL registers unpaired
against 1,645. One of them, ``u_fc_rx.pending_load``, was merged by
synthesis into ``u_data_buffer.record_valid``, which computes the same
function, and the check, which pairs registers by name, then leaves the
fan-out of the missing register unproved.

A trial synthesis with a keep attribute on every flip-flop (after ``proc``),
placed through the floorplan, passed the macros item, and the registers item
fell to 40 registers. All 40 follow from three registers that synthesis
still replaces by a constant: bit 3 of the west beat's mask, which
``words_to_mask`` always sets, and its copies ``build_mask[3]`` and
``fold_mask[3]`` in ``fc_tx``. The keep attribute adds 398 cells (152,341
against 151,943) and is now part of synthesis. The constant bit needs an RTL
change that is not yet made.

The slew items fail at 49 to 114 pins a corner, mostly the 99 loads of one
net (``net29653``, the fan-out of ``u_engine.u_pipeline.wb_command0[50]`` on
one BUFx10). The flow repairs slew to the Liberty limits and found 6 such
nets in the ECO's ``repair_design``, against the sign-off's 114 pins at the
specification's 0.32 ns. The flow needs a slew margin or the specification's
limit in its constraints. Setup, hold and the shift-mode misses are those of
the layout without the ECO.
