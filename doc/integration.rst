Bowenite-TWA integration
========================

Bowenite-TWA (``twa_top``) is a flat hard block. The chip places four
instances, each between the FC port logic of two ports on its west edge and
the FCIP tunnel engine on its east edge, with its clocks, resets, test
controls and register ring on the north edge. These notes give what you need
to place, connect, time and check one instance. What the block does at its
ports is specified in the interface document.

Every measured figure below is from run 35, the layout that ``make gds`` and
``make signoff`` built at commit 0318152 (release 1.8), and is marked so in
its table. That
layout is signed off (SIGNOFF PASS), and ``make views`` builds its views.
Limits are the specification's.


Outline and pins
----------------

The block is a rectangle of 232.74 x 255.96 um, fixed at the RTL freeze,
with its origin at its south-west corner. Its signal pins are on M4 on the
east and west edges and on M5 on the north edge.
The south edge has no pins. Within each group the pins are placed in
dictionary order of their names, from south to north on the east and west
edges and from west to east on the north edge, so bit 0 of a bus is at the
southern or western end.

.. list-table:: Outline and pins (run 35)
   :header-rows: 1
   :widths: 18 10 8 8 20 36

   * - Group
     - Edge
     - Layer
     - Pins
     - Span (um)
     - Order from the south or west
   * - ``fc_tx_*``
     - west
     - M4
     - 137
     - y 86.84 to 169.93
     - ``data[0]`` to ``data[127]``, ``eof``, ``mask[3:0]``, ``port``,
       ``ready``, ``sof``, ``valid``
   * - ``fc_rx_*``
     - west
     - M4
     - 137
     - y 170.56 to 253.64
     - as ``fc_tx_*``
   * - ``wan_rx_*``
     - east
     - M4
     - 538
     - y 32.12 to 142.86
     - ``count[7:0]``, ``data[0]`` to ``data[511]``, ``eof[3:0]``,
       ``lane_valid[3:0]``, ``port[3:0]``, ``ready``, ``sof[3:0]``, ``valid``
   * - ``wan_tx_*``
     - east
     - M4
     - 538
     - y 143.10 to 253.84
     - as ``wan_rx_*``
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - M5
     - 36
     - x 24.25 to 92.12
     - ``ring_in_data[15:0]``, ``start``, ``valid``, then ``ring_out_*`` in
       the same order
   * - Clocks, resets, sync, test
     - north
     - M5
     - 8
     - x 96.83 to 136.86
     - ``clk_ring`` (96.83), ``rst_ring_n`` (104.22), ``scan_clk`` (111.66),
       ``clk_core`` (116.36), ``div_sync`` (120.16), ``rst_core_n`` (125.72),
       ``scan_en`` (131.29), ``test_mode`` (136.86)
   * - ``scan_in``, ``scan_out``
     - north
     - M5
     - 16
     - x 141.80 to 207.28
     - ``scan_in[0]`` to ``[7]``, then ``scan_out[0]`` to ``[7]``
   * - ``VDD``, ``VSS``
     - top
     - M8, M9
     - 2
     - whole block
     - See Power

Place the FC port logic against the west edge and the tunnel engine against
the east edge. The budgets below assume that the wires between them and the
block are short.


Keep-out
--------

The south-east corner of every instance, x 202.74 to 232.74 um and y 0 to
30 um, is kept free for the chip's process monitor. The block places no cell
there and draws nothing below M5 there, neither wires nor vias to M5. Its
supply straps on M5 to M9 cross it, and in run 35 eight signal nets cross it
on M5 and M6 (read from the final DEF), none below M5. The
LEF therefore obstructs M5 to M9 over the keep-out and leaves M1 to M4 and the
implant layers free there. Reach the monitor on M1 to M4 from outside the
block, across its south or east edge, because the block obstructs every layer
over the rest of its area. The east pins stop 2 um above the keep-out.


Clocks
------

``clk_core`` enters at the centre of the north edge, beside the block's core
clock multiplexer, its core root buffer and its two divider gates, so the
core, div2 and div4 trees all start from that pin. ``clk_ring`` enters about
20 um further west. In ``shift`` both pins are replaced by ``scan_clk``, which
enters between them.

The Liberty models give the block's insertion as the minimum and maximum
clock tree path of each clock pin. They are computed from an ideal edge at
the pin, with no driving cell, with the 5% derates of the delivered
constraints, over every register and SRAM clock pin that the clock reaches.
For ``clk_core`` that includes the div2 and div4 registers. Treat each clock
pin as a sink with this insertion behind it, so that the chip's registers
that exchange data with the block are balanced against the block's port
registers, not against the pin.

.. list-table:: Insertion in the Liberty models, rising edge, in ps (run 35)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock pin
     - Mode
     - Slow, min to max
     - Typical, min to max
     - Fast, min to max
   * - ``clk_core``
     - ``func``
     - 260.0 to 331.7
     - 204.9 to 262.2
     - 172.8 to 224.0
   * - ``clk_ring``
     - ``func``
     - 87.6 to 104.0
     - 67.4 to 81.0
     - 56.8 to 69.0
   * - ``scan_clk``
     - ``shift``
     - 292.9 to 364.6
     - 227.1 to 284.1
     - 188.9 to 239.7

In ``shift`` the ring's own tree is far shorter than the core's. The clock
tree stage therefore builds a delay chain of 13 SLVT buffers
(``BUFx2_ASAP7_75t_SL``) on the scan input of the ring clock multiplexer,
which ``func`` does not use. In run 35 the mean arrival at the ring registers
in ``shift`` is within about 11 ps (slow) and 10 ps (fast) of that at the
other registers, against 202 ps and 142 ps without the chain. The range at
``scan_clk`` is therefore about as wide as at ``clk_core``.

The block's own trees are balanced so that the mean arrivals of core, div2
and div4 lie close together. The project's clock check (``make
check-clocks``) gives each register's arrival midway between its early and
late value, counted from the ``clk_core`` or ``clk_ring`` pin. The
specification limits the insertion to 350 ps on core and 420 ps on div2 and
div4, and the skew to 80 ps within each clock and across each crossing.

.. list-table:: Arrival at the registers in ps, mean and latest (run 35)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk_core``
     - 290.8, 313.6
     - 230.5, 252.2
     - 198.9, 220.1
   * - ``clk_div2``
     - 296.2, 329.5
     - 228.1, 260.2
     - 190.6, 221.9
   * - ``clk_div4``
     - 296.8, 315.5
     - 230.0, 247.8
     - 194.1, 211.4
   * - ``clk_ring``
     - 109.0, 112.7
     - 82.4, 86.2
     - 68.4, 72.2


Divided clocks and ``div_sync``
-------------------------------

The block divides ``clk_core`` by 2 and by 4 with clock gates, so every div2
and div4 edge is a core edge. The WAN ports run on div4, which the block does
not bring out. The tunnel engine must divide the same ``clk_core`` by 4 and
take the same ``div_sync`` pulse, so that both dividers make the same edges.
When the pulse is captured at core edge E0, the block's next div2 edges are E3
and E5 and its next div4 edge is E5, then every fourth core edge. A pulse
that agrees with the running phase changes nothing. A pulse against it
stretches the current div2 and div4 cycles by up to three core cycles, never
shortens them, and loses no data. The tunnel engine must stretch its cycle in
the same way.

Drive ``div_sync`` as a one-cycle pulse on ``clk_core`` with at most 450 ps
of outside delay. The divider has no reset and its phase is undefined until
the first pulse, so you must pulse it once after power-up, best while
``rst_core_n`` is low. The pulse acts during reset too, and the block then
leaves reset in phase with the tunnel engine.

In the Liberty models the WAN arcs are written against ``clk_core``, because
the model has no divided clocks. A WAN input is captured, and a WAN output
launched, only on the core edges that are div4 edges. At the chip, time the
paths between the tunnel engine's div4 registers and the ``wan_*`` pins with a
multicycle of 4 core cycles for setup and 3 for hold, in phase with
``div_sync``.


Resets
------

Both reset pins are asynchronous and active low, and the block synchronizes
both edges. You can assert and release them in any order and at any time. The
interface document (section Clocks and reset) gives what a request in flight
sees.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Entry and release
   * - ``rst_core_n``
     - Resets the core, div2 and div4 domains together. ``fc_rx_ready`` and
       ``fc_tx_valid`` are 0 from the first core edge after the fall, and
       ``wan_rx_ready`` and ``wan_tx_valid`` from the first div4 edge after
       it, where the three domains enter reset. A pulse shorter than a div4
       cycle still gives a full reset. The synchronizer releases at the second
       core edge after the rise, and all three domains leave reset at the
       second div4 edge after that. The ready outputs rise a few cycles
       later. Write the login table again through the ring before traffic is
       accelerated again.
   * - ``rst_ring_n``
     - Resets the ring node alone. ``ring_out_valid`` is 0 from the second
       ``clk_ring`` edge after the fall. The node leaves reset at the third
       ``clk_ring`` edge after the rise and forwards the flit presented at the
       fourth.

While the core is in reset, the ring node keeps forwarding and answers
requests for this block with error responses. The node treats the core as in
reset from the first ``clk_ring`` edge after ``rst_core_n`` falls to the third
or fourth ``clk_ring`` edge after the core logic leaves reset. A frame cut by
a core reset ends without an eof on ``fc_tx`` or ``wan_tx``, so the port
logic and the tunnel engine must drop a frame that ends without one.


Port budgets
------------

Each budget is the delay outside the block, against the mean clock arrival at
the block's port registers. Every input goes straight to a register and every
output comes from one. Minimum delays are 0 on every port, and hold at the
port registers is timed against that. In run 35 every port meets it in both
modes at every corner. Drivers are BUFx2 and loads 4 fF, 8 fF on the east
edge. ``clk_core``, ``clk_ring`` and ``scan_clk`` are clocks, ``rst_core_n``
and ``rst_ring_n`` are asynchronous, and ``test_mode`` and ``scan_en`` are
static in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Mode
     - Ports
     - Clock
     - Outside budget, in and out
   * - ``func``
     - ``fc_rx_*``, ``fc_tx_*``
     - core
     - 400 ps
   * - ``func``
     - ``div_sync``
     - core
     - 450 ps, input
   * - ``func``
     - ``wan_rx_*``, ``wan_tx_*``
     - div4
     - 1.8 ns
   * - ``func``
     - ``ring_in_*``, ``ring_out_*``
     - ring
     - 5 ns
   * - ``func``
     - ``scan_in``, ``scan_out``
     - none
     - ``scan_in`` held at 0, ``scan_out`` not read
   * - ``shift``
     - every port except ``scan_clk``
     - scan
     - 2 ns


Scan
----

In ``shift`` hold ``test_mode`` and ``scan_en`` at 1 and both resets at 1.
``scan_clk`` (100 MHz) then clocks every scan flop through the block's clock
multiplexers and both divider gates. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` and holds flops of one clock domain only. Each ``scan_in``
pin drives the input of one cell. In run 35 that is a buffer
(``BUFx2_ASAP7_75t_R``) on ``scan_in[1]`` to ``[3]`` and ``scan_in[5]``, a
``BUFx3_ASAP7_75t_R`` on ``scan_in[4]`` and a hold cell
(``HB4xp67_ASAP7_75t_R``) on ``scan_in[0]``, ``[6]`` and ``[7]``. The scan
flops have only an inverted output, so each chain inverts from flop to flop,
and a chain of odd length gives its pattern back inverted. ``make scan-shift``
traces each chain's length and polarity from the final netlist and shifts a
random pattern through all eight.

.. list-table:: Scan chains (run 35)
   :header-rows: 1
   :widths: 12 20 20 30

   * - Chain
     - Domain
     - Flops
     - At ``scan_out``
   * - 0 to 3
     - core
     - 4,779 each
     - inverted
   * - 4
     - core
     - 4,778
     - not inverted
   * - 5
     - ring
     - 378
     - not inverted
   * - 6
     - div2
     - 5,119
     - inverted
   * - 7
     - div4
     - 1,076
     - not inverted

The reset synchronizer flops are not on a chain.


Power
-----

The supply pins are ``VDD`` and ``VSS`` on the block's M8 and M9 mesh. Each
net has 11 vertical M9 straps and 12 horizontal M8 straps, 1.6 um wide, at a
pitch of 21.6 um, with the VDD and VSS straps of a pair 3.2 um apart. Cells
and SRAMs connect to the mesh through M7, M6 and M5 straps and the M1 and M2
rails.

The block's IR analysis feeds the mesh at the chip's bump points, not along
whole straps. The points are written by ``flow/bump_sources.tcl`` into the
``[power]`` table of the sign-off configuration: bumps on a 43.2 um grid (two
mesh pitches) from the strap pair nearest (6, 6) um, VDD and VSS in a
checkerboard, and each 16 um pad feeding the M9 strap of its own net under it
at five points 3.2 um apart, 90 points for each net. Place the bumps over
the block at that pitch or closer, each over a strap of its own net, and
connect them straight to the M9 straps. With bumps further apart, or fed through a chip grid, the drop rises
and adds to the chip's own.

The specification allows 3% of static drop per rail from bump to cell. The
block's analysis covers that whole path within the block, so the chip's share
is what is left for the package and for any chip metal between the bumps and
the block's M9.

.. list-table:: Power and drop (run 35)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Power on the workload (``func``, typical corner, 1.0 GHz, 19 us of
       sustained traffic)
     - 79.8 mW, of which SRAMs 21.3 mW and clock network 15.8 mW
   * - Static drop on VDD
     - 2.03% (14.2 mV of 0.7 V)
   * - Static drop on VSS
     - 1.87% (13.1 mV)
   * - Left for the chip within 3%
     - 0.97% on VDD, 1.13% on VSS

The SRAM power is the kit's typical-only Liberty figure, raised where needed
so that each SRAM carries at least the requirements' estimate (3 mW for each
data-buffer bank, 1.5 mW for each exchange way, 0.8 mW for the login table).
The exchange ways share the data buffer's macro and carry its 3 mW. The power
and drop figures are therefore estimates.


Hand-off views
--------------

``make views`` builds the views from the final database into
``build/views``. None of them is kept in the repository. To build them from
another finished layout, give the folder that holds its ``6_final.odb``,
``6_final.gds``, ``6_final.v`` and ``platform.tcl`` as ``VIEW_FLOW``, and the
output folder as ``VIEW_DIR``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``twa_top.gds``
     - Layout, merged with the kit's cell and SRAM layouts
   * - ``twa_top.v``
     - Final netlist with the scan chains, without fillers, decaps and taps
   * - ``twa_top.lef``
     - Abstract: outline, pins as in the layout, and an obstruction over the
       whole block on every layer that the block uses, except below M5 over
       the keep-out
   * - ``twa_top.func.CORNER.lib``, ``twa_top.shift.CORNER.lib``
     - Timing models of each mode at the slow, typical and fast corners
   * - ``twa_top.CORNER.spef``
     - Parasitics of the routed block for the slow, typical and fast corners
   * - ``twa_top.func.sdc``, ``twa_top.shift.sdc``
     - Constraints of both modes, byte for byte the files that sign-off read
   * - ``crossing_skew.rpt``
     - Skew across the registers of each core-div2 and core-div4 crossing at
       each corner, from ``make check-clocks`` on the final database

The platform has one set of extraction rules, so the three SPEF files are one
extraction under three names. Sign-off extracts with the same rules and via
resistances, and its SPEF of run 35 differed from these only in the date line.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
that loads that corner's libraries alone, with the SPEF. The typical corner
uses the kit's TT libraries. The SRAMs have typical views only, which serve
all three corners, so every arc through an SRAM is an estimate. The session
reads a copy of the mode's constraints, made at run time, with these
changes:

* It has no ``set_driving_cell``, because the model would fold the driver of
  a clock or data pin into every arc and the chip would count its own driver
  again. Clock pins are thus modelled as ideal edges at the pin.
* It deletes the generated clocks, because the model leaves out every port
  arc of a clock generated inside the block. The WAN arcs are then written
  against ``clk_core``.
* In ``shift`` it frees ``test_mode`` and holds the block's two clock
  multiplexers on ``scan_clk`` by their select pins instead. OpenSTA passes no
  rising edge through a clock gate whose test enable is held at 1, and the
  model would otherwise lose the div2 and div4 chains and the WAN ports.
  ``test_mode`` drives nothing but those multiplexers and the two gates.

Each session then requires an arc on every port that its mode times (the FC,
WAN and ring ports and ``div_sync`` in ``func``, the scan ports in ``shift``),
``wan_rx_sof`` included, and delivers no model that lacks one. In run 35
``wan_rx_sof`` has arcs like the other WAN inputs. ``make
views-check-arcs-bad`` shows this check failing on a copy of a ``func`` model
without its WAN arcs.

The ``func`` models also carry an arc on each ``scan_out`` pin, although the
``func`` constraints set a false path to those pins. In run 35 it is a
``clk_ring`` arc on ``scan_out[5]``, whose chain ends on a ring register, and
a ``clk_core`` arc on the others. Ignore these arcs in ``func``, since
``scan_out`` is not read there.

Use the delivered SDC unchanged. In ``func`` it defines ``clk_core``,
``clk_div2``, ``clk_div4`` and ``clk_ring`` with the port budgets above and no
false path or clock group among core, div2 and div4. Its only exceptions are
the ring crossing (a maximum delay of one core period with no hold check), the
asynchronous reset pins and the scan ports. In ``shift`` ``clk_scan`` replaces
all four clocks.

``make views`` also runs two checks, and fails when either fails:

* ``views-check-sdc`` holds each delivered SDC byte for byte to its file in
  ``constraints/``, and to the SHA-256 that sign-off recorded for that file in
  its report (``SIGNOFF_RECORD``, by default that of the last sign-off run).
  A report older than the database belongs to an earlier layout. Where there
  is none newer, the check says that this comparison was not made, so run
  ``make views`` again after the sign-off run to make it. ``make signoff``
  runs the check again itself once the sign-off has written its report. In
  run 35 the check made this comparison after the sign-off had written its
  report. Both delivered SDCs match their files in ``constraints/`` byte for
  byte and have the SHA-256 values that the report records.
  ``make views-check-sdc-bad`` shows it failing on a copy with one budget
  changed.
* ``views-check-lef`` compares the LEF with the database: macro name,
  outline, pin names, direction and use, every pin shape and its layer, no
  obstruction or pin shape below M5 in the keep-out, and no instance, supply
  wire or signal wire below M5 in the layout's keep-out.
  ``make views-check-lef-bad`` shows it failing on a copy with M3 obstructed
  over the keep-out and ``div_sync`` moved by one track.

The crossing skew report is copied only when ``make check-clocks
CLOCK_ODB=build/flow/6_final.odb`` has written it after the database was
built. Otherwise ``make views`` says that it was not delivered. Run the clock
check and then ``make views`` again to include it.


What the views leave out
------------------------

* The Liberty models hold only port-to-register, register-to-port and clock
  insertion arcs. Paths inside the block, its own slack and the crossings of
  the ring are not in them. Their constraint arcs are single values, computed
  with an ideal edge at the pin, and do not follow the slew that the chip
  drives.
* Each model holds one mode. Time the chip's functional mode with the
  ``func`` models and scan shift with the ``shift`` models.
* The models have no power, leakage or noise data, and no divided clocks. The
  WAN arcs are against ``clk_core`` and need the multicycles given under
  Divided clocks.
* The arcs already carry the 5% derates, and 10% on the SRAMs. Do not derate
  the models again.
* The LEF obstructs every layer that the block uses over its whole area, the
  keep-out below M5 excepted, so the chip cannot route over the block. It has
  no antenna figures on the pins, so check antennas on the chip's wires to
  the block in a flat run.
* The SRAM views are typical only in every view, and the figures that rest on
  them (arcs through the SRAMs, power and drop) are estimates.
