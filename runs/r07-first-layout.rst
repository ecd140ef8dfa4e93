Run 7: first full layout
========================

Run 7 rebuilt the design from run 3's placement with the committed tree stage
and took it through routing, the ECO stage, fill and the GDS, and then through
the sign-off in both modes. The RTL is that of commit 2fe749a.

Logic checks ahead of the layout
--------------------------------

Before the long route, the sign-off's logic checks were run on the tree
database alone (``signoff run --only structure,crossings,equiv,rtl,gatesim``
with ``-D flow`` pointing at a scratch folder that held it as
``6_final.odb``). They found three faults that would have failed the final
run:

- Each SRAM's own leaf buffer had the name of the net that it drives. The
  netlist reader stops on that (``Cannot add cell ... because a signal with
  the same name was already created``), so every check that reads the final
  netlist failed. The buffers are now called ``clock_sram_buffer_*``.
- 482 crossings between the core and ring domains had no ``[[crossing]]``
  entry. The entries now give the Gray pointers of the two ring FIFOs as
  synchronizers (synthesis merges the top bit of each binary count with the
  equal top bit of its Gray code), the FIFO words as qualified data, the reset
  copies as resets, and two structures as ``other`` with their reasons: the
  reset echo, whose synchronizer input is an AND of two ring registers that
  change on different edges, and the tail of chain 0, a ring FIFO word that
  drives ``scan_out[0]``, which is read only while shifting.
- ``wan_rx_sof`` is read by no cell, since frames are delimited by eof alone.
  It is listed as an unread input with that reason.

With these and the finish stage's renaming of the old ``scan_out[0]`` tie
net, structure (7 of 7) and crossings (8 of 8) passed on that database.
gatesim passed 20 of 20 runs on the synthesized and tree netlists in
814 seconds. equiv failed only at the seven loads of the tie net that still
carried the port's name, which the finish stage renames.

Clock trees and repair
----------------------

The tree stage gave the same arrivals as run 6 (308.8, 301.3 and 302.9 ps
core, div2 and div4). Timing repair then stopped at the placement check:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (5).
    u_clocks.u_core_mux.u_cell
    u_clocks.u_core_mux.u_select_inverter
    u_clocks.u_core_root.u_cell
    u_clocks.u_div2_gate.u_cell
    u_clocks.u_div4_gate.u_cell
   [ERROR DPL-0033] detailed placement checks failed.

The tree stage had fixed the entry cells at positions off the site grid. They
now take the row under the entry point, its orientation and the nearest site
(commit d9ac143). The rerun repaired 1,067 setup endpoints (381 cells
resized, 34 buffers) and 2,915 hold endpoints with 7,483 hold buffers, against
10,490 on run 4's tree. After repair the worst setup slack was -56.0 ps on
``clk_core`` (``u_fc_rx.u_events.entries[219]`` to
``u_engine.command_claimed[3]``, 37 levels) and the worst hold slack +3.5 ps,
with 167,068 cells and 4.0% SLVT.

Global routing
--------------

A trial on run 4's database with 0.50 of M2 and 0.40 of M3 held back, in place
of 0.35 and 0.30, routed with no overflow after three extra iterations, with
15% less demand on M2 and 11% less on M3. The stage was changed to these
values. On run 7's database:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              787350        404934           51.43%             0 /  0 /  0
   M3             1322283        721789           54.59%             0 /  0 /  0
   M4             1334994        483000           36.18%             0 /  0 /  0
   M5             1401928        359929           25.67%             0 /  0 /  0
   M6             1096921         97465            8.89%             0 /  0 /  0
   M7             1189324         49805            4.19%             0 /  0 /  0
   Total          7132800       2116922           29.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1555977 um

On global-route parasitics the worst setup slack was -91.9 ps on ``clk_core``
and -97.1 ps on ``clk_div2``, both from ``u_fc_rx.u_events.entries[219]``, and
+74.0 ps on ``clk_div4``. The worst hold slack was -12.3 ps.

Detailed routing
----------------

The router ran at 12 threads with ``DROUTE_END_ITER=7``, so that it stops
after eight passes whatever their result and the rest of the flow can run in
the same session. Pin access took 12 minutes. The first pass took 42 minutes,
peaked at 47.8 GB with swap in use, and left 43,078 violations, 13% fewer than
run 5's 49,380:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    425      0    247      0     22      0      4
   EOL                  0   1993      0    342      0    213      0     10      0      4      0
   Metal Spacing      197    896      0   2360      0    368      0     30      0      4      0
   Recheck             20   8710      0   5446      0   1174      0    172      0     14      0
   Short                0   3070    116    728     26    473     18    200      3     20      1
   eolKeepOut           0  13404      0   1232      0   1055      0     69      0     12      0

The second pass ran at half the first one's pace and was then stopped. The
router's resident memory had reached 46.2 GB with 8.2 GB in swap, its threads
waited on the disk in uninterruptible sleep, and the processors stood 92%
idle:

.. code-block:: text

   MiB Mem :  48330.2 total,    334.5 free,  47995.7 used
   MiB Swap:  16384.0 total,   8187.4 free,   8196.6 used
     PID USER      PR  NI    VIRT    RES    SHR S  %CPU  %MEM     TIME+ COMMAND
     118 root      20   0       0      0      0 S  58.3   0.0   8:52.34 kswapd0
    5493 root      20   0   52.6g  46.2g    124 D  50.0  97.9     12,41 openroad.+

The router's data for 167,000 cells and 1.9 million vias is far smaller than
that. Its memory rose fastest in the first tenth of the first pass (6 GB to
17.6 GB), as the worker threads took and freed their grids, which points at
the C library's allocator keeping the freed memory of each thread's arena.
The route was started again with jemalloc preloaded (``flow/flow.mk``), and
with ``DROUTE_END_ITER=0``, one pass only, so that the rest of the flow and the
sign-off could still run on a full layout in the session. The ECO stage is
left out of such a first-look build, since it patches a clean route.

With jemalloc the one pass took 37 minutes 28 seconds and gave the same
43,078 violations as the first attempt's first pass. Its memory still peaked
at 47.8 GB, but fell back between the peaks (13 GB at 80% of the pass,
against 46.6 GB with the C library's allocator), so the swap was not used. A
converged route on this machine was not tried in this run: it needs the later
passes to stay within memory, which this pass makes likely but does not show.

The ECO stage was left out (``DROUTE_END_ITER`` set), and the finish stage
ran on the route as it stood.

Extracted timing and GDS
------------------------

The finish stage renamed the old ``scan_out[0]`` tie net, placed the fillers,
wrote the DEF, netlist and SPEF, and timed the extracted wires (both corners
in one session, the flow's own figures):

.. code-block:: text

   clk_core worst setup slack -70.3 ps
        -70.3 ps, depth 37, from u_fc_rx.u_events.entries[219]$_DFFE_PP_/QN to u_engine.command_claimed[3]$_SDFF_PP0_/D
   clk_div2 worst setup slack -97.3 ps
        -97.3 ps, depth 27, from u_fc_rx.u_events.entries[219]$_DFFE_PP_/QN to u_engine.u_pipeline.e0_event[197]$_DFF_P_/D
   clk_div4 worst setup slack 99.4 ps
   clk_ring worst setup slack 3741.0 ps
   total negative slack -11984 ps at the slow corner
   worst slack min -16.03

Both failing groups start at one register, the valid bit of an entry in the
west receiver's event queue, whose fan-out reaches the engine's queue-room
counters in the core domain and the engine's first pipeline stage in the div2
domain. The timing repair of the ECO stage, left out here, would be the first
remedy. The RTL change noted at freeze, registering the queue-room compare a
cycle ahead, is the second.

The GDS was streamed by ``make gds`` with the kit's cell layouts; the two
SRAM abstracts have no layout and stream as empty cells.

Project checks on the layout
----------------------------

``make own-checks DROUTE_END_ITER=0`` ran on the final database. The clock
check read the finish stage's SPEF for every corner (one set of extraction
rules serves all three), and every rule passed:

.. code-block:: text

   PASS insertion clk_core: latest arrival 316.0 ps at slow, 222.5 ps at fast, 254.6 ps at typical, at most 350
   PASS insertion clk_div2: latest arrival 309.9 ps at slow, 204.8 ps at fast, 241.0 ps at typical, at most 420
   PASS insertion clk_div4: latest arrival 301.4 ps at slow, 200.2 ps at fast, 235.6 ps at typical, at most 420
   PASS skew clk_core: 42.9 ps at slow, 37.1 ps at fast, 39.0 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div2: 40.7 ps at slow, 49.0 ps at fast, 45.3 ps at typical, at most 80
   PASS crossing skew clk_div2 to clk_core: 40.4 ps at slow, 48.7 ps at fast, 45.0 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div4: 19.9 ps at slow, 26.3 ps at fast, 22.3 ps at typical, at most 80
   PASS crossing skew clk_div4 to clk_core: 22.9 ps at slow, 25.8 ps at fast, 21.5 ps at typical, at most 80
   PASS SLVT share: 4.2% of 159915 standard cells, at most 32% (216284 taps, fillers and decaps left out)
   PASS outline: 232.74 x 255.96 um, height 1.100 times the width, 1.0 to 1.3

The routed tree is faster than the placement estimate (316.0 ps against
347.6 ps for the core), since the clock nets run on M4 to M7. The scan shift
simulation flushed all eight chains of the final netlist (30,174 scan flops,
``8 passed, 0 failed``). The failing cases of the clock, scan, four-state and
divider checks were each rejected as before. ``make views`` wrote the LEF,
the netlist, Liberty and SPEF for the slow and fast corners (one session a
corner) and the GDS into ``build/views/``.

Power and IR drop
-----------------

The sign-off's power check ran the bench's ``+test=workload`` on the final
netlist with the extracted parasitics, counted from 8,000 to 27,000 ns, at the
typical corner. The SRAM rows of ``power/instances.tsv`` (Liberty's power
only, in mW; ``[power] macro_mw`` adds 0.2 mW to each ``fakeram_256x128`` on
top):

.. code-block:: text

   instance                              cell               internal  switching  leakage  total
   u_data_buffer.u_dbuf_bank0.u_macro    fakeram_256x128    2.7095    0.0838     0.1289   2.9222
   u_data_buffer.u_dbuf_bank1.u_macro    fakeram_256x128    2.7095    0.0759     0.1289   2.9143
   u_data_buffer.u_dbuf_bank2.u_macro    fakeram_256x128    2.7095    0.0506     0.1289   2.8890
   u_data_buffer.u_dbuf_bank3.u_macro    fakeram_256x128    2.7095    0.0457     0.1289   2.8841
   u_engine.u_login.u_macro              fakeram7_128x64    2.6921    0.0039     0.1289   2.8248
   u_engine.u_xtab_way0.u_macro          fakeram_256x128    2.6922    0.0099     0.1289   2.8310
   u_engine.u_xtab_way1.u_macro          fakeram_256x128    2.6921    0.0079     0.1289   2.8283

With the 0.2 mW, the least-loaded data-buffer bank (bank 3) carries 3.08 mW,
above the 3 mW estimate, and the login table 2.82 mW, above its 0.8 mW. The
static drop at the 90 bump points of each rail was 14.2 mV (2.03%) on VDD and
13.1 mV (1.87%) on VSS, within the 3% target. Both figures rest on the SRAMs'
typical-only views and are estimates.

Sign-off
--------

``signoff run signoff/twa_top.toml -j 12 --record`` ran from 09:22 to 11:35
on the final database and GDS and gave:

.. code-block:: text

   SIGNOFF FAIL twa_top (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock, size, placement, structure, design, bench, coverage, grid,
         equiv, crossings, mutants, gatesim, macros, parasitics, corners,
         power (79.2 mW), ir, sdc, constrained, exceptions, goals
   FAIL  routing      3 of 35 items passed  M2 end-of-line keep-out 13,242, M3 1,182,
                                            V3 cut spacing 412, V4 244 and others
   FAIL  lvs          6 of 7 items passed   2,169 shorts
   FAIL  electrical   6 of 13 items passed  slew on 64 to 97 pins a corner; scan_in unbuffered
   FAIL  slack        29 of 39 items passed setup -70.3 ps func SS; hold -14.6 ps func FF,
                                            -149.7 ps shift SS; output hold -71.6 ps shift FF
   FAIL  drc          3 of 20 items passed  17 rules in 125 of 624 windows
   FAIL  rtl          4 of 6 items passed   5,257 of 29,691 registers differ from the RTL
   FAIL  clocks       14 of 16 items passed clock slew 77.9 ps at TT (limit 60)

The routing check alone took 2 hours 4 minutes on the one-pass route.
The failures of lvs, drc and most of electrical follow from the one-pass
route. The setup miss is the event-queue path described above. The func-mode
hold misses are two to twelve input paths that the ECO stage would repair. The
shift-mode hold misses are new: in shift mode ``clk_scan`` drives the ring
tree (116 ps) and the core tree (316 ps) at once, so the first stages of the
ring crossings' synchronizers and the ring outputs see 200 ps of skew that no
func-mode path has, and the flow repairs hold in the func mode only. The rtl
check failed while equiv from the synthesized netlist and gatesim on both
netlists passed. 1,645 registers of the RTL, mostly array elements (grant
slots, stream windows, FIFO storage), found no partner in the netlist.
Whether the 5,257 differing next states follow from that has not been
checked, and the cause is not yet found.
