Bowenite-TWA integration
========================

Bowenite-TWA (``twa_top``) is a flat hard block of about 170 x 180 um with its
FC ports on the west edge, its WAN ports on the east edge and its clocks,
resets, test controls and register ring on the north edge. The chip places
four instances, each between the FC port logic of two ports and the FCIP tunnel
engine. These notes give what you need to connect, time and check one
instance. The interface document specifies its behaviour at the ports.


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
after the clock at the block's pin. Pulse it at least once while ``rst_core_n`` is
low after power-up. The divider has no reset, and its phase is undefined until
the first pulse.

``scan_clk`` replaces both clock inputs when ``test_mode`` is 1.


Resets
------

``rst_core_n`` resets the core, div2 and div4 domains and ``rst_ring_n`` resets the
ring node. Both are active low and asynchronous at the pins, and the block
synchronizes their release. You can assert and release them in any order and
at any time. Hold each low for at least four cycles of its clock.

While ``rst_core_n`` is low the block accepts nothing on ``fc_rx`` or ``wan_rx``
and sends nothing on ``fc_tx`` or ``wan_tx``. A frame that was being sent is cut
without an eof, so the FC port logic and the tunnel engine must drop a frame
that ends without one. After the release, software must rewrite the login table
before traffic is accelerated again. While ``rst_ring_n`` alone is low, traffic
carries on and the node sends no flits, so the next ring node sees an idle
ring.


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

The specification allows 3% static IR drop per rail, and in a hierarchy the
drops of the levels add. The planned split gives the block 2% and the chip's
grid from the bumps to the block's M8 and M9 supply pins 1%. The block's
analysis feeds the M9 mesh at points on the chip's bump pitch, so you must
place the bumps over the block at that pitch or closer, or take the difference
out of the chip's share. The block's drop is reported with its sign-off, and
the SRAMs are loaded in it with at least 3 mW per data-buffer bank, 1.5 mW per
exchange way and 0.8 mW for the login table.


Keep-out
--------

The south-east corner of each instance is a 30 x 30 um keep-out for the chip's
process monitor. The block places no cells there and routes nothing below M5.
It may route signals on M5 to M7 and its power straps and mesh across the
keep-out, so the monitor must connect on M5 or above only where the block
leaves tracks free, or on M8 and M9 between the mesh straps. The keep-out
takes about a sixth of the east edge, and the WAN pins stop above it.
