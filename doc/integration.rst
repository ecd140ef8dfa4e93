Bowenite-TWA integration
========================

Bowenite-TWA (``twa_top``) is a flat hard block with its FC ports on the west edge, its WAN ports on the east edge and its clocks,
resets, test controls and register ring on the north edge. The chip places
four instances, each between the FC port logic of two ports and the FCIP tunnel
engine. Its outline is set from the first placement and given in the
specification's Size section. These notes give what you need to connect, time
and check one instance. The interface document specifies its behaviour at the
ports.


Clocks
------

Connect ``clk_core`` to the chip's 1.0 GHz tree and ``clk_ring`` to the 100 MHz
register ring clock. The block divides ``clk_core`` by 2 and by 4 with clock
gates beside the ``clk_core`` entry, and both divided clocks are generated clocks
of ``clk_core`` in the delivered constraints. The ring clock is asynchronous, and
the block crosses it internally through Gray-pointer FIFOs.

The WAN ports run on div4, which the block does not bring out. The tunnel
engine must run its own divide-by-4 from the same ``clk_core`` and take the same
``div_sync`` pulse, so that both dividers make the same edges. When the pulse is
captured at core edge E0, the block's first div4 edge is E5 and every fourth
core edge after it. A pulse against the running phase stretches the divided
cycles and loses no data. The tunnel engine must stretch in the same way. The
boundary thus carries the phase of div4 through ``div_sync`` rather than the
clock itself.

Drive ``div_sync`` as a one-cycle pulse on ``clk_core``, arriving at most 450 ps
after the clock at the block's pin. The divider has no reset, and its phase is
undefined until the first pulse, so you must pulse it once after power-up. Do
it while ``rst_core_n`` is low, because the pulse also acts during reset and
the block then leaves reset in phase with the tunnel engine.

``scan_clk`` replaces both clock inputs when ``test_mode`` is 1.


Resets
------

``rst_core_n`` resets the core, div2 and div4 domains and ``rst_ring_n`` resets the
ring node. Both are active low and asynchronous at the pins, and the block
synchronizes both edges. You can assert and release them in any order and at
any time. A low pulse of one cycle of the pin's clock is enough.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - What the neighbours see
   * - ``rst_core_n`` falls
     - ``fc_rx_ready`` and ``fc_tx_valid`` are 0 from the first core edge after
       the fall, and ``wan_rx_ready`` and ``wan_tx_valid`` from the first div4
       edge after it. A frame that was being sent is cut without an eof, so the
       FC port logic and the tunnel engine must drop a frame that ends without
       one.
   * - ``rst_core_n`` rises
     - The block leaves reset at the second div4 edge after the second core
       edge that follows the rise. The ready outputs rise a few cycles later.
       Beats and lanes up to the next sof are ignored.
   * - ``rst_ring_n`` falls
     - ``ring_out_valid`` is 0 from the second ``clk_ring`` edge after the
       fall, so the next ring node sees an idle ring. Traffic carries on.
   * - ``rst_ring_n`` rises
     - The node leaves reset at the third ``clk_ring`` edge after the rise and
       forwards the flit presented at the fourth.

While the core is in reset, the ring node keeps forwarding and answers requests
for this block with error responses. After every core reset, software must
write the login table again through the ring before traffic is accelerated
again. Until then every frame passes through unchanged. The interface document
gives the full timing.


Ports by edge
-------------

Each budget is the delay outside the block, measured against the mean clock
arrival at the block's port registers. Every input goes straight to a register
and every output comes from one, so the block's own share stays small. The
specification's floorplan section derives the inside margins.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 18 14 16

   * - Edge
     - Ports
     - Clock
     - Outside budget
     - Driver
     - Load
   * - West
     - ``fc_rx_*``, ``fc_tx_*``
     - core
     - 400 ps in and out
     - BUFx2
     - 4 fF
   * - East
     - ``wan_rx_*``, ``wan_tx_*``, above the keep-out
     - div4
     - 1.8 ns in and out
     - BUFx2
     - 8 fF
   * - North
     - ``ring_in_*``, ``ring_out_*``
     - ring
     - 5 ns in and out
     - BUFx2
     - 4 fF
   * - North
     - ``div_sync``
     - core
     - 450 ps in
     - BUFx2
     - 4 fF
   * - North
     - ``clk_core``, ``clk_ring``, ``scan_clk``, ``rst_core_n``, ``rst_ring_n``,
       ``test_mode``, ``scan_en``
     - none
     - clocks, asynchronous resets, static controls
     - BUFx2
     - 4 fF
   * - North
     - ``scan_in[7:0]``, ``scan_out[7:0]``, and every port in ``shift``
     - scan
     - 2 ns in and out
     - BUFx2
     - 4 fF

Minimum input and output delays are 0 on every port, and hold at the port
registers is met inside the block against that.


Hand-off views
--------------

``make views`` builds the views from the routed database. None of them is kept
in the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - Full layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - Abstract with the outline, the pins, and obstructions on M1 to M7 over
       the block, except on M1 to M4 over the keep-out, which stay free for the
       process monitor. M8 and M9 carry the supply pins.
   * - Liberty
     - Timing model of the block at the slow and fast corners, for both modes.
       Its figures rest on typical-only SRAM views and are estimates.
   * - Netlist
     - Gate-level Verilog with scan inserted
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - ``func`` and ``shift`` constraints, exactly the files that were signed off

Use the delivered SDC unchanged. In ``func`` it defines ``clk_core``, ``clk_div2``,
``clk_div4`` and ``clk_ring`` with the port budgets above and no false path or
clock group among core, div2 and div4. Its only exceptions are the ring
crossing (a maximum delay of one core period with no hold check), the
asynchronous reset pins, and the scan ports. In ``shift`` ``clk_scan`` replaces
all four clocks.


Reports delivered with the views
--------------------------------

The crossing skew report gives, at each corner, the skew between launch and
capture registers of the core-div2 and core-div4 crossings, one line per
crossing, against the 80 ps limit, together with the insertion delay and skew
within each clock. It comes from the project's clock report script on the
routed database.

The SLVT share is the number of SLVT cells over all cells of the final
netlist, against the specification's limit of 32%.


IR drop
-------

The specification allows 3% static IR drop per rail. The block's grid is fed at
the chip's bump points on its own M8 and M9 mesh, so the block's analysis
covers the whole path from bump to cell and the 3% applies to it in full. No
part of the limit is left for the chip's grid. The analysis assumes bumps at
43.2 um, two pitches of the block's M8 and M9 mesh, with VDD and VSS in a
checkerboard and each 16 um pad over a strap of its own net. You must place
the bumps over the block at that pitch or closer, aligned to the mesh, and
connect them straight to the block's M8 and M9 supply pins. The block's drop is
reported with its sign-off, and the SRAMs are loaded in it with at least 3 mW
per data-buffer bank, 1.5 mW per exchange way and 0.8 mW for the login table.


Keep-out
--------

The south-east corner of each instance is a 30 x 30 um keep-out for the chip's
process monitor. The block places no cells there and routes nothing below M5.
It may route signals on M5 to M7 and its power straps and mesh across the
keep-out, so the monitor must connect on M5 or above only where the block
leaves tracks free, or on M8 and M9 between the mesh straps. The WAN pins stop
above the keep-out.
