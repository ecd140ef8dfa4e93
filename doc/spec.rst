Bowenite-TWA specification
==========================

Bowenite-TWA is the tape and write acceleration proxy of the SAN extension
switch chip. Each of the chip's four instances serves two 64GFC ports ahead of
the FCIP tunnel engine. Over a long link, the block answers FCP writes locally.
It returns a transfer-ready at once, buffers the data, and sends it when the
remote target asks for it. For tape it also returns good status before the
remote drive does and keeps each tape stream in order, turning a remote error
into a deferred error on the host's next command.

The block is one flat level, ``twa_top``, in ASAP7 at 1.0 GHz, with seven SRAM
macros. It was planned at about 50,000 placed cells, and the Size section
gives what was built. What you can observe at its ports and registers is
specified in the interface document, which the testbench follows. This
document gives the structure behind it, the decisions that the protocol
models settled, the clocks and resets, the specification's limits, and the
floorplan.


Traffic and rates
-----------------

Each direction carries one 128-bit beat per core cycle. Two ports at 51.2 Gb/s
need 102.4 Gb/s, or 800 MHz at 128 bits. The core clock of 1.0 GHz adds 25% for
delimiters and for the frames that the block inserts. Both FC ports share one
stream in each direction, and a sideband bit names the port.

On the WAN side a segment of four 128-bit lanes moves every div4 cycle (4 ns),
which is again 128 bits per core cycle. Frames are packed into lanes back to
back, and each lane carries its own flags, port bit and word count, so a short
frame wastes no segment bandwidth.

The exchange engine takes one event per div2 cycle. Every frame in either
direction is one event, so the engine keeps up with both directions at line
rate as long as the frames in the two directions together average at least
four beats. Shorter frames are back-pressured through ``fc_rx_ready`` and
``wan_rx_ready``.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Unit
     - Module
     - Clock
     - Work
   * - FC receive
     - ``twa_fc_rx``
     - core
     - Input registers, FC and FCP header parse, CRC check at 128 bits per
       cycle, an engine event per frame, and the write of every east frame
       into the data buffer
   * - Data buffer
     - ``twa_data_buffer``
     - core
     - 16 KB in four 256x128 SRAMs used as 256 rows of 512 bits, with the free
       list, row links and the write and read staging
   * - East scheduler
     - ``twa_east_sched``
     - core
     - Sends frames from the buffer, pass-through frames at once and proxied
       data after the remote transfer-ready. Rewrites OX_ID, RX_ID and the
       sequence fields and regenerates the CRC
   * - WAN gearbox
     - ``twa_wan_gearbox``
     - core, div4
     - 128-bit beats to 512-bit segments and back, with the div4 port registers
       for all 1,024 data bits
   * - WAN receive
     - ``twa_wan_rx``
     - core
     - Parses west frames, checks their CRC, raises engine events, and holds
       every west beat in a 40-beat FIFO until FC transmit takes it
   * - FC transmit
     - ``twa_fc_tx``
     - core
     - Merges forwarded frames with the frames that the block builds, restores
       the host's OX_ID and generates the CRC of every frame it builds or
       changes
   * - Exchange and tape-stream engine
     - ``twa_engine``
     - div2, core
     - Event queues, exchange table, login table, stream windows, grants and
       decisions
   * - Register ring node
     - ``twa_ring_node``
     - ring, core
     - Ring node, the two Gray-pointer FIFOs and the register file
   * - Clocks and resets
     - ``twa_clock_gen``, ``twa_reset_sync``
     - all
     - Dividers, divider phasing from ``div_sync``, scan clock selection and
       the reset synchronizers

SRAMs, clock gates, clock buffers, clock multiplexers and synchronizers appear
only inside their wrappers (``twa_sram_256x128``, ``twa_sram_128x64``,
``twa_clock_gate``, ``twa_clock_buffer``, ``twa_clock_mux``, ``twa_sync_cell``).
One parallel CRC-32 tree, ``twa_crc32_tree``, serves the four CRC paths (east
check, west check, west generation and east regeneration), directly or through
``twa_crc32`` and ``twa_crc32_regen``. Its derivation follows the parallel CRC
chapter of "Implementation and Research of the MAC Layer Protocol of a Network
Processor".


Data path
---------

East frames are written into the data buffer as they arrive, one row of four
beats at a time, and each frame starts a new row. Its rows are linked, and
frames of one proxied write that wait for the remote are chained from the
frame's first row. The engine decides each frame after its CRC word and tells
the east scheduler to send it, drop it, or hold it on its exchange's chain. The
scheduler reads rows, rewrites the header where the engine says so, and passes
beats to the gearbox. A row returns to the free list when the scheduler has
read it. ``fc_rx_ready`` falls only when the free list is empty or the engine's
east event queue is full. While the engine takes no east event, FC receive
still holds up to five frames that the engine has not decided. Two wait in its
event queue and a third waits with its CRC result for room there. Its
three-beat skid buffer then holds the eof beat of a fourth frame and both
beats of a fifth, when frames have the shortest length of two beats. These
five come on top of the held-frame limit (interface document, Limits). The
grant reserves keep rows free for pass-through frames in normal operation.

The data buffer has a write slot and a read slot on alternate core cycles. Each
slot reaches all four banks, so each side has 512 bits every two cycles, twice
the line rate. After a core reset the buffer fills its free list in 256 core
cycles. Writes go ahead meanwhile, and reads wait for it.

West segments are split into beats by the gearbox and parsed by WAN receive,
which puts every beat into a 40-beat FIFO in flip-flops. Frames that only need
their OX_ID restored are decided after their header and stream through.
FCP_XFER_RDY, FCP_RSP, BA_ACC and BA_RJT stay in the FIFO until their CRC is
known, because the engine may absorb them. One of these that is still running
after 24 beats is decided at once as a frame with a bad CRC, so that its
decision can drain the FIFO before it fills. FC transmit takes one decision per
west frame in frame order and inserts the frames that the engine asks it to
build.


Exchange and tape-stream engine
-------------------------------

Events come from six queues: east frames from FC receive, west frames from WAN
receive, release reports from the scheduler, login writes from the register
file, and two that the engine raises itself, grant retries and window steps.
The engine takes one event per div2 cycle from the queues in turn. An event is
taken only when the decision queues have room for what it can produce. A
chained release keeps its entry in the command queue until its report is
taken, so a release report always has room. Decisions return to the core units
through their own queues.

The pipeline runs in div2 cycles:

=====  ========================================================================
Stage  Work
=====  ========================================================================
E0     Take one event at a div2 edge and hash its key. Both exchange ways and
       the login table are read at the core edge in the middle of E0.
E1     Register the read data and take the bypass. Compare tags, select the
       way, check the login, look up the stream and the grant slot, compute
       the new state and the decisions. The valid bits, stream windows and
       grant slots are updated at the div2 edge that ends E1.
WB     Hold the new entry in the write-back register and write it at the div2
       edge that ends WB. Push the decisions into the core-domain queues in
       the first core cycle of WB.
=====  ========================================================================

The SRAMs run on the core clock, so they serve a read in the middle of each div2
cycle and a write at its edge. The write of one event lands after the reads of
the next two events. E1 therefore takes its entry from the write-back register,
or from the entry written one cycle before, whenever either of those events
wrote the same set, the younger first. No event acts on an entry older than the
last one written for its key, and the update stays at one div2 cycle with no
stall.

The login table has no bypass. After a login write the engine takes no event
for two div2 cycles, so a command that follows reads the new login word. A
div_sync pulse against the running phase stretches a div2 cycle, which repeats
the SRAM read in its middle before the same write and pushes each decision
once.

The exchange table has 256 sets of two ways, one 256x128 SRAM per way, so it
holds 512 exchanges. An entry holds the host OX_ID, the login index (which
gives the local S_ID, the remote D_ID and the FC port), the generation, the
remote RX_ID, the host-open and proxied flags, the stream, the write's length,
the data received and the end of the remote burst (16 bits each, in 4-byte
words), the first and last held frames and their count (7 bits), and the next
SEQ_CNT (8 bits). The proxy OX_ID and the proxy RX_ID are both formed from
index and generation, so they need no storage. Host frames find their entry by
hashing (port, S_ID, OX_ID) to a set and match only entries whose host side is
open. West frames find it directly from the proxy OX_ID.

The login table is one 128x64 SRAM, direct mapped by a hash of the remote and
local port IDs and tagged with both. Software writes it through the register
ring, and each write is an engine event, so it is ordered with the traffic.

The valid bits of all 512 exchanges and 128 logins are flip-flops with a
synchronous reset beside the SRAMs. The tables are therefore empty after
every core reset, whatever the SRAMs hold.

Frames are matched by direction. On ``fc_rx`` only originator frames (F_CTL bit
23 clear) can belong to a table exchange, and on ``wan_rx`` only responder
frames. Frames of the other direction pass unchanged.


Commands
~~~~~~~~

An FCP_CMND of an accelerated login is checked in this order, and the first
check that applies decides it:

#. A bad CRC drops it.
#. A host-open exchange with the same key forwards it unchanged as a duplicate.
#. A deferred stream answers it with the deferred CHECK CONDITION, drops it
   and returns to normal.
#. A stream whose window has aborted commands at its head answers it with BUSY.
#. A stream whose window is full answers it with BUSY.
#. A set with both ways valid answers it with BUSY.
#. Otherwise it opens an exchange with a new generation.

A host that reuses one OX_ID always hashes to one set, so it can have at most
two writes in flight, and the third gets BUSY.


Proxied writes and grants
~~~~~~~~~~~~~~~~~~~~~~~~~

A write is proxied when its login has write acceleration, its length is a
multiple of 4 bytes and fits 16 bits of words, and one of 16 grant slots is
free. A slot is held while the write still expects data from its host. Other
commands of an accelerated login become plain table exchanges.

A proxied write is granted chunk by chunk with local transfer-readies, and its
data waits in the buffer until the remote transfer-ready opens a remote burst.
The data of each remote burst then leaves as one sequence, with End_Sequence
and Sequence Initiative on its last frame only. The SEQ_ID of a burst is its
end in words folded to 8 bits, and SEQ_CNT counts from 0 in each burst.

Grants never promise buffer space twice. They are counted in stored rows, each
expected frame is charged its header, CRC and row rounding at the login's frame
size, rows promised to earlier grants are subtracted until their data arrives,
and two reserves of one full-size frame each stay free. The first is for
pass-through frames. The second is for writes whose remote burst is open, and
such writes are served first. When the full chunk of such a write does not
fit, it gets as many whole frames as fit, at least one, against the second
reserve. Without this, two writes to one remote target could fill the buffer
with the held data of the one that the target does not serve yet. A tape
write held in its stream's window, whose data the remote cannot ask for until
it is released, keeps a frame beyond the rows still promised to it only when
the free rows left after that frame still cover the rows promised to other
writes and both reserves. These tests read the free rows that the engine's
decisions leave, in which the rows of frames that fc_rx has taken but the
engine has not yet decided count as free, so no row counts both as used and
as promised. Its held data therefore never takes rows from other
grants or the reserves, and a host's frames that are a little smaller than
the login's frame size are still held. The rows promised to an exchange that
ends early are returned at once.


Tape streams
~~~~~~~~~~~~

A tape stream is a (login, LUN) pair taken from a pool of ``TAPE_STREAMS`` = 8
streams by a proxied tape write, and returned when its window is empty and it
is not deferred. Each stream has a window in flip-flops of up to
``WINDOW_DEPTH`` = 8 commands in arrival order. Every command on a stream
joins its window, so filemarks and other tape commands keep their order.

Only the window's oldest command is released to the remote. The next one is
released after the oldest has retired at its remote status. A proxied tape
write gets early good status when its data is complete, so the host keeps
streaming while the remote works through the window one command at a time. Its
remote status is then absorbed. The remote status of any other window command
is forwarded, because the host is still waiting for it.

Because younger commands never reach the drive before the older ones have
succeeded, a remote error cannot be followed by writes that the drive still
performs. An error of a write with early status, or of a proxied write with
younger commands in the window, defers the stream. A bad CRC on an absorbed
status, or on the transfer-ready of a write with early status, counts as an
error, because the remote will not send it again. The failed write's held data
is dropped, and every younger command is aborted. The aborted commands leave the window one at a time. Their held commands and data
are dropped, and their rows and promised rows returned. An aborted command
whose host side is still open is answered at its next data frame (a write) or
when it leaves the window. The stream stays deferred, even with an empty
window, until one deferred CHECK CONDITION has been sent, to such a command or
to the host's next command on the stream. Each remote error therefore gives
one deferred error, and every other aborted command that still waits gets
BUSY.


Aborts
~~~~~~

An ABTS for a host-open exchange whose command has reached the remote is
forwarded, and the exchange then stays until the remote's BA_ACC or BA_RJT,
whatever statuses cross it on the link. An ABTS for a window command that has
not been released is answered locally with BA_ACC, because the remote has
never seen the exchange. An ABTS or a data frame that matches no host-open
exchange is not forwarded, because its host OX_ID can equal the proxy OX_ID
of an exchange that is still open at the remote. The ABTS is answered locally
with BA_RJT, and the data frame is dropped and counted.


Frames with a bad CRC
~~~~~~~~~~~~~~~~~~~~~

The CRC result of a frame arrives with its event. East commands, data frames
and ABTS of an accelerated login with a bad CRC are dropped and counted, so
they are never counted as received and never earn a good status. A west
transfer-ready or status with a bad CRC is dropped, except that of a tape
write with early status, which defers its stream. A released tape write whose
host side is still open then gets no early status, so its host aborts it. West
frames that FC transmit rewrites get a new CRC, which is inverted when the incoming CRC
failed. Regeneration therefore never turns a corrupted frame into a valid one.
Other frames keep their own CRC. Every bad frame is counted once in its
direction.

The five cases of the second review (C1 to C5 in the design review) are fixed
by the deferred state that outlasts an empty window, the release of only the
oldest command, the handling of bad frames above, the reserve for open remote
bursts with its partial grants, and the 4-byte granular entry.


Protocol models
---------------

Two Murphi models, run by ``make model`` with Rumur, check the protocol and the
engine pipeline at the smallest size at which requests collide. The tape
protocol model (``model/tape_protocol.m``) exchanges frames among a host, the
proxy, the WAN and a remote drive through in-order queues, and a frame that
its receiver does not expect in its state is an error. It checks that the drive
writes blocks in host order and none after a failed one until the host has
had a CHECK CONDITION, that every remote error reaches the host once, that the
remote never sees two open exchanges on one proxy OX_ID, that remote statuses
arrive in window order, and that nothing deadlocks or stays in use at the end.
The engine pipeline model (``model/engine_pipeline.m``) runs E0, E1 and
write-back cycle by cycle on div2 with the SRAMs on the core clock, and checks
that E1 always sees the contents that a reference table, updated at once, holds
for both ways of its set and for the login.

.. list-table::
   :header-rows: 1
   :widths: 18 44 14 10 14

   * - Model
     - Size
     - States
     - Time
     - Result
   * - Tape protocol
     - 6 commands on 2 streams, 2 data frames per write, 1 set of 2 ways, 2
       generations, window of 2, 5 rows with 1-row reserves, link queues 3
       deep, 1 remote error and 1 ABTS per run
     - 5,668,930
     - 9 s
     - No error
   * - Engine pipeline
     - 2 sets of 2 ways, 2 generations, 1 login, window of 2, 4 commands and
       2 login writes per run
     - 1,974,644
     - 14 s
     - No error
   * - Engine pipeline, 6 commands (outside ``make model``)
     - as above
     - 18,707,855
     - 140 s
     - No error

Times are for 15 verifier threads. Each check was also seen to fail on a seeded
fault. Both models were cut down to finish within five minutes. The tape
protocol model leaves out a second exchange set, the host's choice of OX_ID,
the stream pool, disk writes, pass-through frames, remote bursts shorter than
the write, CRC errors and resets, and every frame in it takes one buffer row.
The engine pipeline model leaves out ABTS, remote transfer-ready, grants and
rows, the stream pool, the decision queues and the stretched div2 cycle after
an out-of-phase ``div_sync``.

The models pass only with seven changes, which the sections above include.
Rows M1 to M7 of the design review give each failing case. The models also
fixed these choices:

* A non-data command on a tape stream joins the window as an ordering point,
  gets no early status, and has its remote status forwarded.
* The remote may fail a tape write at any point, also before its
  transfer-ready.
* A freed entry is written back with its generation kept.
* The second reserve was not needed at the model's size, because a tape host
  sends all data of a write before its next command. It stays for disk
  writes to one target.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 18 10 46

   * - Instance
     - Macro
     - Clock
     - Use
   * - ``u_dbuf_bank0`` to ``u_dbuf_bank3``
     - fakeram_256x128
     - core
     - Data buffer. Bank k holds beat k of each 512-bit row.
   * - ``u_xtab_way0``, ``u_xtab_way1``
     - fakeram_256x128
     - core
     - Exchange table, read in the middle of each div2 cycle and written at
       its edge
   * - ``u_login``
     - fakeram7_128x64
     - core
     - Login table, read with the exchange table

An SRAM output is valid only after an edge with ``ce_in`` high and undefined after
an edge with it low, so read data is captured at the next core or div2 edge and
never used later. The kit has no simulation model for fakeram7_128x64, and the
project supplies one for the testbench. The SRAM timing views are typical only,
so every timing figure that involves an SRAM is an estimate.

For the IR analysis each SRAM carries at least the specification's estimate:
3 mW per data-buffer bank, 1.5 mW per exchange way and 0.8 mW for the login
table. The sign-off adds a per-macro power to the Liberty figure by macro name.
It is set from the first power run so that the least-loaded data-buffer bank
and the login table reach their estimates. The exchange ways share the data
buffer's macro and are then overstated, which only makes the IR target
harder.


Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 52

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk_core``
     - port ``clk_core``
     - 1.0 ns
     - Root
   * - ``clk_div2``
     - clock gate in ``u_clocks``
     - 2.0 ns
     - Generated from ``clk_core``, one high phase in two cycles. Exchange
       engine.
   * - ``clk_div4``
     - clock gate in ``u_clocks``
     - 4.0 ns
     - Generated from ``clk_core``, one high phase in four cycles. WAN port
       registers and gearbox.
   * - ``clk_ring``
     - port ``clk_ring``
     - 10 ns
     - Asynchronous to the others
   * - ``clk_scan``
     - port ``scan_clk``
     - 10 ns
     - Shift mode only, replaces all four

The dividers are integrated clock gates, not toggling flip-flops. A two-bit
phase counter on ``clk_core`` enables one gate for div2 and one for div4, and the
core tree starts at a clock buffer beside them. Every divided edge is thus a
core edge, in silicon and in zero-delay simulation, so paths between core and
the divided clocks are ordinary single-cycle paths. Core, div2 and div4 are
timed together with no false path or clock group among them. Only the ring is
asynchronous. Its crossing uses two Gray-pointer FIFOs of four entries, as in
the asynchronous FIFO section of the stream-processor interconnect thesis of
the National University of Defense Technology graduate school, with a maximum
delay of one core period on pointers and data and no hold check.

``div_sync`` is registered once and makes the next phase 0. The tunnel engine's
divider takes the same pulse, so both divide in fixed phase. A pulse against
the running phase stretches the current div2 and div4 cycles by up to three
core cycles and never shortens them. The gearbox lane counter uses the counter
itself. The buffer slots and the engine use copies of phase bit 0, each a
register of its own that toggles and is cleared by the same sync, so they
follow the counter from the first sync on and keep its fanout local. During a
stretched cycle the east scheduler and the west lane reader stall, so no lane
is written or read twice and no word is lost. The counter has no reset, so the
divided clocks never stop or run fast during reset. Its input register has no
reset either, which lets the chip phase the dividers while the core is held in
reset. The interface document gives the
edge-by-edge rule.

The modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and ``scan_en`` are 1.
A clock multiplexer at each root (``clk_core``, ``clk_ring``) selects ``scan_clk``,
and the div2 and div4 gates pass every edge because their test enable is
``test_mode``. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. No chain
mixes clock domains, so no lockup latch is needed. ASAP7 scan flip-flops have
no asynchronous reset, so every functional flip-flop has a synchronous reset
or none. Only the reset synchronizer flip-flops are asynchronous, and they are
not on a chain.

There are two reset pins, each asynchronous and active low:

* ``rst_core_n`` resets the core, div2 and div4 domains. It clears a
  synchronizer at once. The FC ports close at the next core edge, and the WAN
  ports and all three domains enter reset at the next div4 edge. A pulse
  shorter than a div4 cycle still gives a full reset. All three domains leave
  reset together at the second div4 edge after the synchronizer releases. The
  tables, windows, grants, queues, registers and counters are cleared. The
  ring node keeps forwarding and answers requests for this node with error
  responses. Software must write the login table again after the release.
* ``rst_ring_n`` resets the ring node alone, from the first ``clk_ring`` edge
  after it falls to the third after it rises, and forwards again from the
  fourth. Traffic, tables and registers carry on.

A reset of either side also resets the other side of both ring FIFOs through a
synchronized copy, and the copy releases only after the domain's own reset has
ended, so their pointers never disagree. No port accepts a transfer while the
logic behind it is in reset. The interface document gives the edge-by-edge
timing and what a request in flight sees at each reset.


Latency of a local transfer-ready
---------------------------------

The specification's limit is 20 core cycles from the command's last word to the
first word of its local transfer-ready, with FC transmit idle. The planned path
takes 12 to 16 cycles:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Core cycles
   * - Input register and CRC result
     - 3
   * - Wait for the next div2 edge
     - 0 to 2
   * - E0 and E1
     - 4
   * - Decision back to the core domain
     - 1
   * - Build the frame and register its first beat
     - 4
   * - Event and decision queue registers
     - 0 to 2
   * - Total
     - 12 to 16

The figure is measured by the latency run and printed as
``xfer_rdy_latency_cycles``.


The specification's limits
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - Clock periods
     - core 1.0 ns, div2 2.0 ns, div4 4.0 ns, ring 10 ns, scan 10 ns
   * - Clock uncertainty
     - Setup 3% of the capturing period, hold 10 ps
   * - Corners
     - Setup at SS, 0.63 V, 100 C, hold at SS and FF, 5% OCV, both modes
   * - Insertion delay
     - At most 350 ps on core, 420 ps on div2 and div4, from the ``clk_core``
       port
   * - Skew
     - At most 80 ps within each clock and across the registers of each
       core-div2 and core-div4 crossing
   * - SLVT share
     - At most 32% of cells
   * - Static IR drop
     - At most 3% per rail
   * - Signal layers
     - M1 to M7
   * - Cells
     - Planned about 155,000 (see Size), limit 310,000
   * - Throughput
     - At least 126 bits per core cycle in each direction
   * - Engine rate
     - At least one event per div2 cycle
   * - Transfer-ready latency
     - At most 20 core cycles
   * - Tape streams
     - ``TAPE_STREAMS`` from 8 to 24, planned 16, set to 8. Window depth 8

The interface document lists the limits on the block's function.


Size
----

The block is sized by its frozen RTL at ``TAPE_STREAMS`` = 8. The planned size
is about 155,000 cells, and the specification's limit is 310,000 cells, twice
the planned size, because every cell figure here is an estimate. The first
estimate of 50,000 cells was missed even at the bottom of the parameter's
range. The flat synthesis of the frozen RTL stays just below the planned
size. No function was cut and nothing was added to reach a size.

.. list-table:: Size of the frozen RTL
   :header-rows: 1
   :widths: 36 40 24

   * - Item
     - Value
     - Source
   * - Planned size
     - About 155,000 cells
     - ``TAPE_STREAMS`` = 8
   * - Specification's limit
     - 310,000 cells
     -
   * - Flat synthesis
     - 153,149 cells, of which 7 are SRAM macros, 30,348 flops
     - Run 10
   * - Standard-cell area
     - 20,968 um2 as synthesized, 22,154 um2 with scan flops and without the
       buffers of synthesis
     - Run 10, synthesis and floorplan

Size per unit
~~~~~~~~~~~~~

``make unit-size`` derives the size per unit from five runs of the flow's own
synthesis of the same RTL, each with the flow's front end, slow-corner
libraries, register handling and ABC mapping. The first run keeps every unit
of ``twa_top`` as a module of its own, and inside the units four groups: the
outermost CRC module of each CRC path, the west hold FIFO of ``twa_wan_rx``,
the row descriptors of ``twa_data_buffer``, and the engine's stream table with
its grant control. The FIFO and the descriptors are register arrays, which the
script moves into modules of their own, each with its write multiplexers,
address decoders and read tree. Each of the other four runs keeps one group
apart and maps the rest of the design flat, as the flow does. The tables count
standard cells only and leave the seven SRAM macros out. In the first table
a unit includes its groups, and the last column counts the flops of the flat
netlist by instance name.

.. include:: unit_size.rst

The units add up to 186,412 cells and 23,430 um2, 22% more cells and 12% more
area than the flat netlist, although their flops agree with it within 0.5%.
The flops in excess (in FC transmit, the engine and the east scheduler) are
register bits that the flat synthesis finds constant or unread across a unit
boundary and removes. The rest of the excess lies in the mapping. By default
ABC maps each netlist for the best delay that it can reach and recovers area
only within that delay. A module mapped alone is therefore held to its own
longest path, while in the flat netlist most logic has slack against the
longest path of the whole design. The group runs bear this out. Kept apart,
the west hold FIFO takes 33,170 cells, but the flat netlist is only 21,517
cells larger than the rest of the design synthesized flat without it. The
stream windows and grant slots, whose logic is deep, change by only 6%.

The second table therefore gives each group's part of the flat netlist, which
is the flat netlist less the rest of the design synthesized flat without that
group. The parts and the rest add up to the flat count, and the rest is the
remainder, not a measurement of its own. Repeated runs of the same RTL
differed by up to about 60 cells in a group. The shares of the first table
compare the units with each other, and only the flat count is the size.

The large groups and the reasons for them:

Buffer descriptors (21.9% of the flat netlist)
   Each of the 256 rows of the data buffer has a 27-bit descriptor (next row,
   next frame, and the frame's word count and port), 6,912 flops in all. Each
   bit has a write multiplexer, and the scheduler reads a row through a 256-way
   AND-OR tree on its one-hot row select. The descriptors are flops because
   all seven SRAMs that the block may use hold data, exchanges or logins.

West hold FIFO (14.1%)
   The FIFO holds 40 beats of 133 bits (data, eof, port, word count and CRC
   result), 5,320 flops, each with a write multiplexer, and is read through a
   40-way AND-OR tree on a one-hot pointer. Every west beat passes through it.
   FCP_XFER_RDY, FCP_RSP, BA_ACC and BA_RJT wait in it until their CRC is
   known, because the engine may absorb them, and 40 beats keep line rate at
   a decision latency of 20 core cycles.

Engine stream windows and grant slots (12.6%)
   The stream table holds 8 windows of 8 commands (1,728 flops) and looks up
   each event in all of them at once, by login and LUN, by the exchange of a
   window's oldest command and by a member's exchange, within the one div2
   cycle of E1. The grant control holds the 16 grant slots and their queue
   order (1,370 flops) and is searched in the same cycle. ``TAPE_STREAMS`` is
   already at the bottom of its range.

CRC paths (5.9%)
   Four CRC-32 paths fold up to four 32-bit words per core cycle: the east
   check, the east regeneration, the west generation and the west check. Kept
   apart, the east check and the east regeneration take about 5,500 and
   5,400 cells, the west generation and the west check about 2,100 and
   1,300. The registers of each path are counted with its unit, not here.

The rest (45.6%)
   The header parsers, the scheduler's header rewrite, the gearbox with the
   1,024 port bits of the WAN side, the engine's queues, pipeline and
   decisions, and the ring node.


Floorplan
---------

The block is a rectangle with its SRAMs in one row along the south edge, the
logic band above them, and the WAN strip along the east edge.

.. code-block:: text

                    north: clocks, sync, resets, test, scan, ring
      +-------------------------------------------------------------+
      | FC rx/tx   engine (div2)   clock gen    ring node     | WAN  |
      | logic      windows,        east         registers,    | strip|
      |            queues [login]  scheduler    WAN receive   | div4 |
      |-------------------------------------------------------| regs,|
      | [X0 |ch| X1]  [D0 |ch| D1]  [D2 |ch| D3]              | gear-|
      |  SRAM row on the south edge, pins facing the channels | box  |
      |                                                       +------+
      |                                                       | keep-|
      +-------------------------------------------------------+-out--+
    west: fc_rx_*, fc_tx_* (above the row)       east: wan_* (above keep-out)


Areas and utilization
~~~~~~~~~~~~~~~~~~~~~

Utilization is the area of standard cells and macros over the core area less
the keep-out. This is the figure that OpenROAD reports, less the keep-out,
which can hold nothing. The outline was derived from the synthesized netlist
at a starting utilization of 53% and fixed at the RTL freeze, so the floorplan
script now sets die 232.74 x 255.96 um directly. The derivation below uses the
netlist of run 3, the first one placed. The netlist of run 8, with 21,952 um2
of cells, gave the same outline.

.. list-table:: Derivation of the outline
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Figure
   * - Standard cells, each flop at its scan twin's area, without the buffers
       of synthesis (run 3)
     - 21,961 um2
   * - SRAMs: six fakeram_256x128 of 16.72 x 84.0 um and one fakeram7_128x64
       of 16.72 x 21.6 um
     - 8,788 um2
   * - Cells and SRAMs at 53%
     - 58,017 um2
   * - Keep-out inside the core, 29.46 x 29.46 um
     - 868 um2
   * - Core area
     - 58,885 um2
   * - Core with its height 1.1 times its width
     - 231.37 x 254.50 um
   * - Core rounded up to 0.54 um, two rows and ten sites
     - 231.66 x 254.88 um
   * - Die, with the core two rows (0.54 um) inside each edge
     - 232.74 x 255.96 um

The keep-out is 30 x 30 um at the corner of the die, so 29.46 x 29.46 um of
it lies inside the core. The die's height is 1.10 times its width, and the
keep-out takes 30 um of the 256 um east edge, about one eighth.

The frozen RTL's flat netlist (run 10) has 22,154 um2 of cells with scan
flops, so the fixed outline starts at 53.2%, that is (22,154 + 8,788) um2 over
(231.66 x 254.88 - 868) um2, which is 58,178 um2. Derived again from this
netlist, the core would be one grid step larger on each side (232.20 x
255.42 um), but the outline stays as fixed at the RTL freeze. The per-unit
synthesis of the Size section is not used for the outline, because it is never
placed and its area is 12% above the flat netlist's. The SRAM areas come from
the kit's abstract macros, so every area here is an estimate.

The plan expected about 7,000 um2 of cells, which at 53% gives a core of about
30,700 um2, near 170 x 180 um. The row of SRAMs then set the least width. The
six 84 um SRAMs stand as three face-to-face pairs with a channel of about
12 um inside each pair, so the row is 6 x 16.72 + 3 x 12 = 136 um long. The
keep-out needs 30 um beside it, and with a few microns of halo on either side
the core must be at least about 170 um wide. At the frozen size the area, not
the row, sets the outline, and the keep-out takes less than the fifth of the
east edge first estimated.


Macros
~~~~~~

The fakeram macros have all their signal pins on M4 along one long side and
block M1 to M4 over their whole area. Each pair therefore stands face to face,
one of the two mirrored, so that both sets of pins open into the 12 um channel
between them. The data-buffer staging registers stand in the data pairs'
channels, and every SRAM input has room there for up to five hold buffers. The
row stands flush with the south edge with the exchange pair at its west end,
below the engine. The login SRAM stands in the logic band above the exchange
pair's channel, inside the engine's area. Signals cross the row on M5 to M7.


Keep-out
~~~~~~~~

The south-east corner holds a 30 x 30 um keep-out for the chip's process
monitor. It carries a placement blockage and a routing blockage on M1 to M4,
so nothing is placed there and nothing is routed there below M5. The SRAM row
ends at least one halo short of it, and the WAN strip stops above it.


Pins
~~~~

Pins are placed by edge from the data flow. On the east and west edges they use
the horizontal layers M4 and M6, on the north edge the vertical layers M5 and
M7.

============  ======  ===========================================================
Edge          Pins    Placement
============  ======  ===========================================================
East          1,076   ``wan_tx_*`` and ``wan_rx_*`` over the east edge above the
                      keep-out, split between M4 and M6 (pitch 0.048 um and
                      0.064 um)
West          274     ``fc_rx_*`` and ``fc_tx_*`` over the west edge above the
                      SRAM row, on M4
North         60      Clocks, ``div_sync``, resets, test controls, scan and ring,
                      with ``clk_core`` near the centre above the clock gates
============  ======  ===========================================================

The WAN strip along the east edge holds the div4 port registers and the core
side of the gearbox, so the 1,024 crossing bits stay short. The FC port
registers stand along the west edge above the row.


Power grid
~~~~~~~~~~

The standard cells get M1 and M2 rails on every row (0.27 um row height). M5
and M6 straps run over the whole core, and an M8 and M9 mesh on top forms the
block's supply pins. The SRAMs connect to the grid through their own pins and
the straps above them. In the IR analysis the mesh is fed at points on the
chip's bump pitch, not along whole straps, because that is how the chip feeds
it. The block's grid is fed at the chip's bump points on its own M8 and M9
mesh, so the specification's 3% covers the whole path from bump to cell at
this level and needs no split with the chip. The strap pitches are set in the
power grid script. The feed points stand at a 43.2 um bump pitch, two pitches
of the mesh, with VDD and VSS in a checkerboard, because a bump pitch of 50 um
or more on the thin M9 leaves little of the 3% for the cells.


Clock trees
~~~~~~~~~~~

``clk_core``, ``clk_div2``, ``clk_div4`` and ``clk_ring`` each get their own tree,
built from the four root nets by name. The clock multiplexers, the core root
buffer and the two divider gates are fixed together beside the ``clk_core``
entry at the top centre, in the SLVT flavour, so that every core-domain tree
starts from one point. The tree buffers are SLVT too. In LVT the core tree of
23,700 sinks was seven levels deep and its mean arrival 416 ps, against the
350 ps insertion target.

The SRAM clock pins are taken off before the trees are built and then
connected one level above the nearest leaf of their own tree. The tree builder
would otherwise give the macros a tree of their own, and on a leaf net they
come a leaf buffer and a long wire after the flops.

After the trees are built, a scripted step adds delay buffers beside the first
buffer of each earlier tree until the mean arrivals of core, div2 and div4
agree within 20 ps, never adding more than the gap to the latest. That leaves
most of the 80 ps skew limit for the spread within each tree. Insertion is
counted from the ``clk_core`` port, and ``flow/check_clocks.tcl`` reports
insertion, skew per clock and skew per crossing at each corner, each corner
timed alone.


Port budgets
~~~~~~~~~~~~

Every budget is taken against the mean clock arrival at the port registers.
Every input drives a register and every output comes from one. Drivers are
BUFx2, and loads are 4 fF, or 8 fF on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 16 30

   * - Ports
     - Clock
     - Outside
     - Inside (setup)
     - Where
   * - ``fc_rx_*``, ``fc_tx_*``
     - core
     - 400 ps
     - 570 ps
     - West edge
   * - ``div_sync``
     - core
     - 450 ps
     - 520 ps
     - North, beside the clock gates
   * - ``wan_rx_*``, ``wan_tx_*``
     - div4
     - 1.8 ns
     - 2.08 ns
     - East strip
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - 5 ns
     - 4.7 ns
     - North
   * - Scan ports (``shift``)
     - scan
     - 2 ns
     - 7.7 ns
     - North

The inside figure is the period less the outside delay and the setup
uncertainty, and covers the wire, any buffers, and the setup or clock-to-output
time of the port register. The port registers sit at their edge, so the
budgets hold with a wide margin. Hold at the inputs needs the input wire to
exceed the spread of the port registers' clock arrivals around their mean plus
10 ps, which a few hold buffers cover where needed.
