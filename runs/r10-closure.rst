Run 10: timing closed before routing
====================================

Run 10 rebuilt the design from an empty build folder, from the frozen RTL
(commit 31fb746, with bit 3 of the west beat's mask a constant) through
detailed routing, the ECO stage, the finish stage and the sign-off. The flow
is that of commits 33fc42e to ca6692b. ``make synth``, ``make place``,
``make build/flow/5_1_groute.odb`` and ``make gds`` ran one after another in
the same folder; the flow's scripts were committed between them without
changing any stage that had already run. Run 8 had routed with setup 98 ps
short, and with hold, shift-mode, slew and scan-input misses left to an ECO
that crashed. Run 10 closes them before routing.

Causes and fixes
----------------

Setup. Run 8 went from -27.0 ps placed to -54.6 ps after the trees, -137.2 ps
at global route and -98.2 ps extracted. Its worst path had the launch leaf
54 ps after the capture leaf and two buffer trees of fan-out 43 and 61, so
most of the loss came from the clock trees and the wires, not from the cells'
thresholds. Each stage now repairs with a margin derived from that loss:
50 ps at placement (71 ps lost from placement to extraction), 40 ps after the
trees (44 ps lost from there, 25 of them in run 8's slew repair at global
route), and a repair of setup on global-route parasitics, which read 39 ps
worse than the extracted wires on run 8, with no margin.

Hold. Run 4's record showed that with both corners loaded the divided clocks
take the slow corner's latency up to their dividers at the fast corner too,
so the flow repaired misses that sign-off, which times one corner at a time,
does not see. The tree repair now runs setup and slow-corner hold in a
session with the slow corner alone, and fast-corner hold in a session with
the fast corner alone, each with a hold margin of 15 ps, which covers the fc_rx
input misses of run 8 (2.8 ps slow, 7.8 ps fast) and the change from
estimated to extracted wires.

Shift mode. In shift mode the ring's tree was clocked about 180 ps ahead of
the core's, so the ring synchronizers missed hold and ``ring_out_*`` missed
output hold. ``flow/shift_tree.tcl``, a stage between the trees and their
repair, sizes a delay chain on the ring multiplexer's scan clock input from
the trees' arrivals in shift mode at both corners, places it with the trees,
and repairs shift-mode hold (one clock, so both corners in one session).

Electrical. Every ``repair_design`` now works to the specification's 0.32 ns
(``set_max_transition 320`` in the flow's constraints) with a 15% margin
before routing and 5% in the ECO. The scan stage buffers ``scan_in[7:0]``.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS core / div2 / div4 (ps, slow)
     - Hold (ps)
   * - synthesis
     - 153,149 (29,568 um2)
     -
     -
     -
   * - floorplan
     -
     - 53.2% with scan flops
     -
     -
   * - placement
     - 158,368
     - 56.2%
     - +44.9 / +97.1 / +102.6
     -
   * - trees, ring chain, shift hold
     -
     -
     - +16.1 (before repair)
     - shift -64.9 before, +15.0 after
   * - tree repair, slow corner
     - 170,580
     - 58.0%
     - +40.2 / +79.2 / +68.2
     - +15.1 slow
   * - tree repair, fast corner
     -
     -
     -
     - -44.5 before, +13.3 after (fast)
   * - global route
     - 175,065
     - 58.5%
     - +0.9 / +8.1 / +40.6 (-16.6 before repair)
     - +16.1 slow

The trees gave mean arrivals of 310.4, 314.6 and 304.4 ps (core, div2, div4)
at the slow corner. The ring chain came out at 12 SLVT buffers:

.. code-block:: text

   chain of 0: slow ring 152.8 ps (379 pins), others 350.0 ps (23827 pins), gap 197.2 ps; fast ring 91.7 ps, others 230.6 ps, gap 138.9 ps
   chain of 12: slow ring 331.1 ps, others 349.9 ps, gap 18.8 ps; fast ring 199.4 ps, others 230.5 ps, gap 31.1 ps
   chosen: 12 of BUFx2_ASAP7_75t_SL, gap at most 31.1 ps at either corner

The script corrects the first estimate by one buffer once; a thirteenth would
have left about 22 ps at the fast corner. The shift-mode hold repair covers the
rest.

Hold buffers, counted by name after each session:

.. list-table::
   :header-rows: 1

   * - Session
     - Endpoints below the margin
     - Worst before (ps)
     - Buffers before
     - Buffers after
   * - shift mode, both corners
     - 7,433
     - -64.9
     - 0
     - 9,761
   * - func, slow corner
     - 635
     -
     - 9,761
     - 10,942
   * - func, fast corner
     - 3,571
     - -44.5
     - 10,942
     - 15,421

Most of the shift-mode buffers sit on the chains' links from one flop's
output to the next one's scan input, which the func mode's repair would also
see with ``scan_en`` free. Run 8's final layout had 8,302 cells named as hold
buffers, with a 5 ps margin and both corners in one session. The 15 ps margin
and the separate sessions nearly double that. The worst fast-corner misses
after the slow session were the login SRAM's data inputs from div2 registers
(50 ps of library hold), then div2 and div4 scan links.

Global routing had no overflow (M2 52.4%, M3 55.2%, 1,566,751 um of wire).
Its worst core path runs from the command queue's read pointer to the
scheduler's select registers, as in run 8, now at +0.9 ps.

ECO trial on run 8's route
--------------------------

Before this run, the reworked ECO (``flow/eco.tcl`` and
``flow/eco_route.tcl``, edits made outside any incremental global route) was
tried on a copy of run 8's routed database at 4 threads. The slow-corner
session ran to its end without a crash in 7 min 42 s at 3.9 GB: slew repair
put 39 buffers on 28 nets, threshold swaps took setup from -98.2 to -60.8 ps
(163 cells), sizing and pin swaps to -26.1 ps, and hold repair added 4
buffers. The fast-corner session added 275 hold buffers (worst -5.3 ps
before, +5.0 ps after), took the wires off 270 nets, found 666 nets to route,
and ran ``global_route`` and ``detailed_route`` on them, again without a
crash. The detailed route, however, treated the whole block: pin access for
every cell took 26 min 24 s, track assignment covered all wires, and the
first pass reached 40 GB in 4 minutes. The trial was stopped there, since the
run's own placement was about to need the memory. The wire removal that
crashed four times in run 8 thus works outside the incremental global route,
but any changed net costs a full detailed route. The ECO's margins were cut to
5% on slew and 2 ps on hold, so that it changes nets only for misses that
sign-off would see.

Detailed routing and its memory
-------------------------------

The router ran at 8 threads with jemalloc set to return freed pages at once
(``MALLOC_CONF=background_thread:true,dirty_decay_ms:0,muzzy_decay_ms:0``).
It converged in six passes, in 1 hour 16 minutes after 9 minutes of pin
access (1 hour 28 minutes in all):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations
     - 42,087
     - 4,923
     - 3,191
     - 102
     - 6
     - 0
   * - Minutes
     - 25.6
     - 28.5
     - 14.7
     - 6.8
     - 0.5
     - 0.0

The route has 1,235,928 um of wire (M3 436,246 um, M4 321,836 um) and
1,864,733 vias, and no antenna violation.

``/usr/bin/time -v`` gave a maximum resident set of 48,900,016 kB, and the
router's own peak was 47,754 MB, in the second pass. The machine has 47 GB;
its swap (40 GB, added by hand in an earlier session) held up to 4.5 GB
during the peaks, sampled every 20 s. Run 10 therefore did not meet the aim of
a peak below 40 GB without swap. The figures from three thread counts:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Allocator
     - Peak
   * - run 8
     - 12
     - jemalloc, defaults
     - 46.7 GB (router's figure)
   * - ECO trial on run 8's route
     - 4
     - jemalloc, pages returned at once
     - 40 GB after 4 minutes of the first pass, when it was stopped
   * - run 10
     - 8
     - jemalloc, pages returned at once
     - 47.8 GB (router's figure), 48.9 GB resident

Pin access peaked at 2.4 GB, so it does not drive the peak. Within each pass
the memory rises in steps to 40 to 48 GB and falls back to about 2.5 GB
between them, with the same shape at 4, 8 and 12 threads, so the thread count
does not set the peak either. The router holds the results of a whole group
of its routing windows before it commits them, and that group grows with the
design, not with the threads. No option of ``detailed_route`` in this
OpenROAD sets the group's size. The route memory stays open in the pending
list.

ECO stage
---------

On the extracted route the flow's timing read, with the slow corner alone,
setup -12.0 ps (14 endpoints, all in the grant slots of the engine, TNS
-66.2 ps) and hold +23.7 ps, and with the fast corner alone hold -1.7 ps at
three SRAM inputs of the exchange ways, driven from div2 registers (the
SRAMs' 50 ps of library hold). A probe on the routed database found 93 pins
over the 0.32 ns slew limit at the slow corner, all loads of one net of 120
loads driven by a BUFx5 (``net33319``, up to 335.2 ps), and none at the fast
corner. The repair on global-route parasitics had left that net below the
limit less its 15% margin.

The stage's first version, with buffers, put 2 buffers on that net and 3
hold buffers at the fast corner, which left 9 nets to route, and so a full
detailed route of about 1.5 hours. It was stopped in the router's pin access.
The ECO was rewritten as threshold swaps, which keep every wire, since the
three flavours of a cell share one layout. Its first two runs crashed in
``repair_timing -sequence vt_swap`` on the routed database read back from
disk:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The stage now makes its own swaps along the failing paths, one cell at a
time from the endpoint back, and they went through:

.. code-block:: text

   slew: place33335 to BUFx5_ASAP7_75t_SL
   slew round 1: 1 drivers over the limit, 1 swapped
   slew: no pin over the limit
   setup: 14 endpoints below 0 ps
   setup: 16 swaps
   worst slack max 0.24
   hold: 3 endpoints below 2 ps
   hold: place26748 to BUFx5_ASAP7_75t_R for u_engine.u_xtab_way1.u_macro/addr_in[4] (-1.7 ps)
   hold: 3 swaps
   0 nets to route after the ECO
   worst slack min 3.28

The shift-mode session on the result read hold +9.7 ps (slow) and +6.1 ps
(fast), with the ring's registers clocked at 328.3 ps against the others'
324.4 ps (slow) and 198.2 against 214.5 ps (fast). The finish stage, with both
corners loaded, read +8.2 / +0.2 / +23.5 ps of setup on core, div2 and div4.
Its hold figure (-23.9 ps) is that of the fast corner with the slow corner's
latency in the divided clocks, which sign-off does not see; the fast-corner
session above read +3.3 ps.

While the stage was being rewritten, the input stamps of three stages that
had run were rewritten by hand after a comment change, which left the stamp
files newer than the databases. The next ``make gds`` reran the shift-mode
stage before it was stopped. It reproduced the chain, the 9,761 shift-mode
hold buffers and the stage's final slacks exactly, and the later databases
were marked up to date again without being rebuilt. The rerun, stopped in
the tree repair's slow session, overwrote that session's log; its figures
above were read before. Stamps are not to be edited by hand.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off, on the final
database with the finish stage's SPEF at every corner. Every rule of the clock
check passed:

.. code-block:: text

   PASS insertion clk_core: latest arrival 317.3 ps at slow, 223.9 ps at fast, 256.0 ps at typical, at most 350
   PASS insertion clk_div2: latest arrival 322.0 ps at slow, 209.4 ps at fast, 247.4 ps at typical, at most 420
   PASS insertion clk_div4: latest arrival 305.3 ps at slow, 199.7 ps at fast, 236.7 ps at typical, at most 420
   PASS skew clk_core: 43.2 ps at slow, 36.6 ps at fast, 38.8 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div2: worst pair 34.8 ps at slow, 32.1 ps at fast, 24.8 ps at typical, at most 80, over 7909 register pairs
   PASS crossing skew clk_div2 to clk_core: worst pair 38.5 ps at slow, 36.5 ps at fast, 29.9 ps at typical, at most 80, over 9136 register pairs
   PASS crossing skew clk_core to clk_div4: worst pair 21.1 ps at slow, 19.9 ps at fast, 16.7 ps at typical, at most 80, over 2901 register pairs
   PASS crossing skew clk_div4 to clk_core: worst pair 17.9 ps at slow, 22.8 ps at fast, 18.7 ps at typical, at most 80, over 2065 register pairs
   PASS timed pairs clk_core to clk_div2: all 7909 connected register pairs timed
   PASS SLVT share: 4.0% of 167910 standard cells, at most 32% (217882 taps, fillers and decaps left out)
   PASS outline: 232.74 x 255.96 um, height 1.100 times the width, 1.0 to 1.3

Its crossing skew report is committed as ``runs/r10-crossing-skew.rpt``, a
copy of the file that ``flow/check_clocks.tcl`` generated in this run. The
scan shift simulation flushed all eight chains of the final netlist (30,338
scan flops), and the four-state, divider-phase and fc_tx checks passed. Each
bad case failed as it should. ``make views`` wrote the views; its SDC check
found both SDCs byte-equal to ``constraints/``, and could not yet compare them
with the sign-off's record, which was written after it.

Sign-off
--------

``signoff run signoff/twa_top.toml -j 8 --record`` (from ``make signoff``)
ran for 1 hour 39 minutes:

.. code-block:: text

   SIGNOFF FAIL twa_top (not signed off): 21 passed; failed: rtl, crossings, routing, drc, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock, size, structure, design, bench, placement, coverage, equiv, gatesim, mutants, grid,
         parasitics, corners, constrained, clocks, sdc, macros, power (79.5 mW), ir (VDD 2.12%, VSS 2.03%),
         exceptions, goals
   FAIL  rtl         7 of 9    only the pending rows registers and macros, under which nothing fails
   FAIL  electrical 13 of 15   only the pending rows slew/* and port_buffers, under which nothing fails
   FAIL  slack      36 of 42   stale pending rows, and hold/shift -11.4 / -10.1 / -10.3 ps (SS / TT / FF)
                               at scan_in[7] and scan_in[6], 2 of 61,580 endpoints
   FAIL  crossings   6 of 8    scan_out[5] from u_ring_node.held_message[10], which the entry did not name
   FAIL  routing     4 of 21   58,785 router markers (Min Area 41,863, Corner Spacing 16,897)
   FAIL  drc         2 of 8    V1.M2.EN.2 38,169, M3.S.6 2,846, M2.S.6 403, V1.S.3 26, M2.S.2 1; gds/wires 30
   FAIL  lvs         6 of 7    gds/wires 30; no open, no short

The sign-off read the pending list as it stood when it started, with run 8's
rows, which the layout now closes: setup in func mode passed at every corner
(+0.24 ps at SS), hold in func mode too (+3.3 ps at FF), and no pin is over the
slew limit (worst 313.7 ps at SS). The rtl check proved every register and
SRAM input (129 of 92,514 points rest on random runs of 20,000 cycles), so the
constant mask bit was its last cause. The rows were removed. The structure
check had failed in the first minute on an allowance for an unread
``wan_rx_sof``, which the keep-apart synthesis now reads. That allowance and
the scan_out crossing entry were corrected, and ``signoff run --only
structure`` and ``--only crossings`` then passed on the same layout (6 of 6
and 8 of 8).

The shift-mode hold misses are at the first flops of the div4 and div2
chains, whose clock arrives 56 ps (slow) after the register that the shift
mode's input budget counts from. The flow's own shift-mode session read
+9.7 ps on the same database; it reads the constraints, and so takes the
mean arrival, before the wires are extracted, which is the likely cause.

The routing, DRC and LVS failures have one cause. The router ended with no
violation, and run 8's final DEF has 291,787 patch rectangles on its wires,
where run 10's has none. The sign-off's routing check says why:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage extracts the routed wires to time them and then writes its
database, so the router's patches over short wire ends and via stacks were
lost between the route and the finish stage. A DEF written from the routed
database before the ECO holds 300,489 patch rectangles. At the markers checked, V1 cuts
sit under V2 cuts with only the via pads on M2 (61,800 such stacks written
without their patch), and the 30 wire ends of the gds/wires item are 3 nm
segments with no extension that KLayout's DEF reader joined when the GDS was
streamed. The fix is to apply the ECO's threshold swaps to the routed
database in a session that extracts nothing (``flow/eco_apply.tcl``, in the
commit after release 1.0). Run on a copy of run 10's routed database with the
ECO's 18 swaps, it wrote a database whose DEF holds all 300,489 patches. The
flow and the sign-off have not been run through it.

The routing check also wrote tile reports, of which it counts only the whole
die's. For run 8 these held 6 to 57 markers a tile, mostly end-of-line
keep-out on M2 and M3:

.. code-block:: text

   tile17-1.rpt 36: 23 Lef58EolKeepOut; 6 Metal Spacing; 4 Corner Spacing; 2 Lef58SpacingEndOfLine; 1 Min Width
   tile17-3.rpt 57: 38 Lef58EolKeepOut; 8 Metal Spacing; 7 Corner Spacing; 2 Min Width; 2 Lef58SpacingEndOfLine
   tile21.rpt 2: 1 Min Width; 1 Corner Spacing

For run 10 each tile held about 12,500 markers, 10,000 of them Min Area (the
report's cap) and the rest mostly Corner Spacing, the same cause as above.

The sign-off's figures were written to ``runs/signoff.csv`` by ``--record``.

Landing checks
--------------

A clean clone of commit c3eed7b ran ``.ci/run`` with an empty HOME beside
the sign-off: ``make check`` passed all five parts in 1,679 s (28 minutes).
