Bowenite-TWA interface
======================

Bowenite-TWA (``twa_top``) sits between the FC port logic of two 64GFC ports
and the FCIP tunnel engine. East-bound frames enter from the port logic on
``fc_rx_*`` and leave toward the tunnel on ``wan_tx_*``. West-bound frames enter
on ``wan_rx_*`` and leave on ``fc_tx_*``. For logins that you enable through the
register ring, the block answers FCP writes locally, holds their data until
the remote target asks for it, and for tape logins returns good status before
the remote drive does. Every other frame passes through unchanged.

This page gives everything that you can observe at the ports and registers.
The testbench checks the block against it.


Ports
-----

Every input is captured in a register first and every output comes from a
register, ``fc_rx_ready`` and ``wan_rx_ready`` included.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 10 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     - 1.0 GHz core clock, root of div2 and div4
   * - ``clk_ring``
     - in
     - 1
     -
     - 100 MHz register ring clock, asynchronous to core
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, used only when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Reset of the core, div2 and div4 domains, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - Reset of the ring domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift mode, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan enable
   * - ``scan_in``
     - in
     - 8
     - scan
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan
     - Scan chain outputs (0 in the RTL, connected when the chains are stitched)
   * - ``div_sync``
     - in
     - 1
     - core
     - One-cycle pulse that sets the phase of div2 and div4
   * - ``fc_rx_data``
     - in
     - 128
     - core
     - East beat from the port logic, first word of the beat in [127:96]
   * - ``fc_rx_valid``, ``fc_rx_sof``, ``fc_rx_eof``, ``fc_rx_port``
     - in
     - 1 each
     - core
     - Beat valid, first beat, last beat, FC port of the frame
   * - ``fc_rx_mask``
     - in
     - 4
     - core
     - Valid words of the eof beat (bit 3 is [127:96])
   * - ``fc_rx_ready``
     - out
     - 1
     - core
     - Beat accepted at a core edge when valid and ready are 1
   * - ``fc_tx_data``, ``fc_tx_valid``, ``fc_tx_sof``, ``fc_tx_eof``, ``fc_tx_port``, ``fc_tx_mask``
     - out
     - as ``fc_rx``
     - core
     - West beat to the port logic
   * - ``fc_tx_ready``
     - in
     - 1
     - core
     - Beat taken at a core edge when valid and ready are 1
   * - ``wan_tx_data``
     - out
     - 512
     - div4
     - East segment, lane k in [128k+127:128k], lane 0 first in time
   * - ``wan_tx_valid``
     - out
     - 1
     - div4
     - Segment valid (at least one lane valid)
   * - ``wan_tx_lane_valid``, ``wan_tx_sof``, ``wan_tx_eof``, ``wan_tx_port``
     - out
     - 4 each
     - div4
     - Per lane valid, first beat of a frame, last beat and FC port
   * - ``wan_tx_count``
     - out
     - 8
     - div4
     - Valid words of an eof lane (0 means 4) in [2k+1:2k] for lane k, 0 for other lanes
   * - ``wan_tx_ready``
     - in
     - 1
     - div4
     - Segment taken at a div4 edge when valid and ready are 1
   * - ``wan_rx_data``, ``wan_rx_valid``, ``wan_rx_lane_valid``, ``wan_rx_sof``, ``wan_rx_eof``, ``wan_rx_port``, ``wan_rx_count``
     - in
     - as ``wan_tx``
     - div4
     - West segment from the tunnel engine
   * - ``wan_rx_ready``
     - out
     - 1
     - div4
     - Segment accepted at a div4 edge when valid and ready are 1
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - Ring flit
   * - ``ring_in_valid``, ``ring_in_start``
     - in
     - 1 each
     - ring
     - Flit valid, first flit of a packet
   * - ``ring_out_data``, ``ring_out_valid``, ``ring_out_start``
     - out
     - 16, 1, 1
     - ring
     - Flits toward the next node


Beats on the FC side
--------------------

A frame is a sequence of 32-bit words, carried four to a 128-bit beat with the
first word in [127:96]. Every frame starts a new beat. The first beat has
``sof`` set and the last has ``eof`` set. ``mask`` gives the valid words of the
eof beat (``1000``, ``1100``, ``1110`` or ``1111``) and must be ``1111`` on every
other beat. ``port`` is the same on every beat of a frame. The shortest frame
has 7 words (2 beats) and the longest 535 words (134 beats).

The block expects whole frames on ``fc_rx`` and ``wan_rx``, each with a sof
before its eof, and does not repair framing errors. ``valid`` may fall between
the beats of a frame on both ``fc_rx`` and ``fc_tx``.
While ``fc_tx_valid`` is 1 and ``fc_tx_ready`` is 0, the block holds the beat
unchanged. You must do the same on ``fc_rx``.


Segments on the WAN side
------------------------

A segment carries four 128-bit lanes per div4 cycle. Lanes are filled in time
order from lane 0 to lane 3, and a lane may be empty (``lane_valid`` 0) at any
position. Frames follow each other without regard to segment boundaries, so a
frame may start in any lane, and a lane holds words of one frame only. Each
lane carries its own ``sof``, ``eof`` and ``port`` bits, and an eof lane gives its
valid word count in ``count``. A segment that is not taken is held unchanged
until the next div4 edge at which ``wan_tx_ready`` is 1.

``wan_tx_*`` change only just after a div4 edge, and ``wan_rx_*`` are sampled only
at div4 edges. div4 edges fall on core edges as described under Clocks and
reset.


Frames
------

Header words, with word 0 first on the wire:

====  ==========================================================
Word  Content
====  ==========================================================
w0    R_CTL [31:24], D_ID [23:0]
w1    CS_CTL [31:24], S_ID [23:0]
w2    TYPE [31:24], F_CTL [23:0]
w3    SEQ_ID [31:24], DF_CTL [23:16], SEQ_CNT [15:0]
w4    OX_ID [31:16], RX_ID [15:0]
w5    PARAMETER (relative offset of FCP_DATA)
====  ==========================================================

The payload (0 to 528 words) follows, and the CRC word is always the last
word. The CRC is CRC-32/BZIP2, with polynomial 0x04C11DB7, initial value
0xFFFFFFFF and no bit reflection. Bits are fed most significant first from
w0[31] on, and the result is complemented. It covers header and payload. The check value of
the ASCII string ``123456789`` is 0xFC891918. The parallel form used for 128
bits per cycle follows the parallel CRC chapter of "Implementation and
Research of the MAC Layer Protocol of a Network Processor".

The block recognises these frames:

============  ======  ======  ===========================================
Frame         R_CTL   TYPE    Payload used by the block
============  ======  ======  ===========================================
FCP_CMND      0x06    0x08    p0[31:16] LUN, p2 bit 0 WRDATA, p7 FCP_DL
FCP_DATA      0x01    0x08    none (length and w5 offset only)
FCP_XFER_RDY  0x05    0x08    p0 relative offset, p1 burst length (bytes)
FCP_RSP       0x07    0x08    p2[7:0] SCSI status, p2[9] SNS_LEN_VALID,
                              p6[11:8] sense key when sense is present
ABTS          0x81    0x00    none
BA_ACC        0x84    0x00    none
BA_RJT        0x85    0x00    none
============  ======  ======  ===========================================

F_CTL bit 23 (Exchange Context) tells the originator's frames (0) from the
responder's (1). Only originator frames are matched on ``fc_rx`` and only
responder frames are matched on ``wan_rx``. The block therefore leaves alone
every exchange in which a local port is the target.


Logins and exchanges
--------------------

Software enables acceleration per login, a login being the pair of a remote
port (D_ID of east frames) and a local port (S_ID of east frames) on one FC
port. The login table has 128 entries, direct mapped, at index
``x[6:0] ^ x[13:7] ^ x[20:14] ^ {4'b0, x[23:21]}`` with ``x = remote_did ^ local_sid``.
An east frame hits a login when the entry at its index is valid and holds the
frame's D_ID, S_ID and ``fc_rx_port``. A login is accelerated when its write
acceleration flag is set. The tape flag has an effect only together with it.

Every FCP_CMND of an accelerated login opens a table exchange. The block gives
it a proxy OX_ID, ``{4'b0, generation[2:0], way, set[7:0]}``, where the set is
``S_ID[7:0] ^ S_ID[15:8] ^ S_ID[23:16] ^ OX_ID[7:0] ^ OX_ID[15:8] ^ {7'b0, port}``
of the command and the generation advances by one each time the entry is
reused. Toward the remote the exchange uses the proxy OX_ID. Toward the host it
keeps the host's OX_ID. The proxy RX_ID that the host sees for a proxied write
equals the proxy OX_ID.

An east originator frame belongs to a table exchange when the exchange's host
side is open, its host OX_ID equals the frame's OX_ID and its login is the
frame's login. A west responder frame belongs to a table exchange when
OX_ID[15:12] is 0 and the entry that the OX_ID names is valid, has the same
generation, and its login's remote and local port IDs equal the frame's S_ID
and D_ID.

A write (WRDATA set) of an accelerated login is proxied, which means answered
locally, when all of these hold:

* FCP_DL is a multiple of 4 and at most 262,140 bytes,
* fewer than 32 proxied writes have their host side open.

Any other command of an accelerated login is a plain table exchange and is
forwarded with the proxy OX_ID.


East frames
-----------

Every frame that ``fc_rx`` accepts is decided once, after its CRC word. The first
row of the table that applies gives the outcome. "Unchanged" means every word,
CRC included, leaves as it arrived. "Proxy OX_ID" means w4[31:16] is rewritten
and a new CRC is generated.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - East frame
     - Outcome
   * - Any frame whose login misses or is not accelerated, any responder
       frame, and any frame other than FCP and ABTS
     - Leaves on ``wan_tx`` unchanged, also with a bad CRC.
   * - Bad CRC, FCP or ABTS frame of an accelerated login
     - Dropped, counted in east CRC errors. It changes no state.
   * - FCP_CMND whose key matches a host-open exchange
     - Leaves unchanged. Counted in duplicate commands.
   * - FCP_CMND whose login and LUN have a deferred tape stream
     - Dropped. The host gets CHECK CONDITION with deferred-error sense. See
       Tape streams.
   * - FCP_CMND whose login and LUN have a tape stream with 8 commands in its
       window
     - Dropped. The host gets BUSY.
   * - FCP_CMND whose set has both ways valid
     - Dropped. The host gets BUSY.
   * - FCP_CMND, proxied write of a disk login, or of a tape login when no
       stream is free
     - Opens an exchange and leaves with the proxy OX_ID at once. The host
       gets a local FCP_XFER_RDY for the first chunk when rows allow. Counted
       in proxied writes.
   * - FCP_CMND, proxied write of a tape login
     - Opens an exchange and joins its stream's window. The command is held and
       leaves with the proxy OX_ID when it is the window's oldest. The host
       gets a local FCP_XFER_RDY as above. Counted in proxied writes.
   * - Other FCP_CMND whose login and LUN have a tape stream
     - Opens a table exchange and joins the window. It is held and leaves like
       a tape write, but gets no early status.
   * - Other FCP_CMND
     - Opens a table exchange and leaves with the proxy OX_ID at once.
   * - FCP_DATA of a proxied write, offset (w5) equal to the bytes received so
       far and inside the granted burst
     - Accepted. It is held until the remote asks for it and then leaves
       re-sequenced (see Write data toward the remote). When the last byte of
       a tape write arrives, the host gets a local GOOD status and the
       exchange's host side closes.
   * - FCP_DATA of a proxied write, any other offset or beyond the grant
     - Dropped. Counted in out-of-order data.
   * - FCP_DATA of a plain table exchange
     - Leaves with the proxy OX_ID.
   * - FCP_DATA of an accelerated login that matches no host-open exchange
     - Dropped. Counted in out-of-order data. Its OX_ID may name another
       exchange that is still open at the remote, so it is never forwarded.
   * - ABTS of an exchange whose command is still held
     - Dropped with the held command and data. The host gets a local BA_ACC,
       and the exchange is closed and leaves its window.
   * - ABTS of any other host-open exchange
     - Leaves with the proxy OX_ID, and for a proxied write with RX_ID set to
       the remote's (0xFFFF before the remote has sent one). Held data is
       dropped and the host side closes. The exchange stays open until the
       remote's BA_ACC or BA_RJT.
   * - ABTS of an accelerated login that matches no host-open exchange
     - Dropped. The host gets a local BA_RJT.

The write's LUN, used for tape streams, is p0[31:16] of the FCP_CMND.


West frames
-----------

A west frame whose kind the engine must know before forwarding it (FCP_XFER_RDY,
FCP_RSP, BA_ACC, BA_RJT) is decided after its CRC word. Other frames are decided
after their header. "Host OX_ID" means w4[31:16] is restored to the host's value
and a new CRC is generated.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - West frame
     - Outcome
   * - Frame that belongs to no table exchange (see Logins and exchanges)
     - Leaves on ``fc_tx`` unchanged.
   * - FCP_XFER_RDY of a proxied write
     - Absorbed. The remote's RX_ID is stored, the remote burst ends at
       p0 + p1 bytes, and the held data up to that end leaves on ``wan_tx``.
   * - FCP_RSP of a proxied disk write
     - Leaves with the host OX_ID and RX_ID set to the proxy RX_ID. Held data is
       dropped, an open grant is cancelled and the exchange closes.
   * - FCP_RSP of a tape write that got early status
     - Absorbed. A good status (0x00) retires the window's oldest command and
       releases the next one. Any other status defers the stream (see Tape
       streams).
   * - FCP_RSP of a tape window command that got no early status
     - Leaves with the host OX_ID (RX_ID set to the proxy RX_ID for a proxied
       write). The command leaves the window, the next command is released, and
       the exchange closes, unless it waits for a BA_ACC or BA_RJT.
   * - FCP_RSP of a plain table exchange
     - Leaves with the host OX_ID. The exchange closes.
   * - BA_ACC or BA_RJT of an exchange that the host aborted
     - Leaves with the host OX_ID. The exchange closes and leaves its window.
   * - Any other frame of a table exchange, such as read data or the
       FCP_XFER_RDY of a write that is not proxied
     - Leaves with the host OX_ID. RX_ID is unchanged.

An exchange whose ABTS was forwarded stays open after any status until its
BA_ACC or BA_RJT arrives. A closed exchange frees its entry, and its held
frames and promised rows are returned at once.


CRC errors
----------

A frame with a bad CRC never changes the state of an exchange, a stream or the
buffer accounting. It is never counted as received and never earns a good
status. Both CRC error counters count every bad frame of their direction.

* East FCP and ABTS originator frames of an accelerated login are dropped. Other
  east frames leave unchanged, with their bad CRC.
* A west FCP_XFER_RDY or FCP_RSP that would be absorbed is dropped.
* A west frame that ``fc_tx`` rewrites leaves with its new CRC inverted, so the
  host still sees a bad frame. Unchanged west frames keep their bad CRC.


Frames built by the block
-------------------------

The block builds the frames below on ``fc_tx``, toward the host that sent the
command or ABTS and on that host's FC port. All header fields not listed are 0
(CS_CTL, DF_CTL, SEQ_CNT, PARAMETER).

=============  ==============  ======  ========  ======  ======  =====
Frame          Cause           R_CTL   F_CTL     SEQ_ID  Status  Words
=============  ==============  ======  ========  ======  ======  =====
FCP_XFER_RDY   grant           0x05    0x890000  0x01            10
FCP_RSP        early GOOD      0x07    0x990000  0x02    0x00    13
FCP_RSP        BUSY            0x07    0x990000  0x02    0x08    13
FCP_RSP        deferred error  0x07    0x990000  0x02    0x02    18
BA_ACC         held ABTS       0x84    0x980000  0x02            10
BA_RJT         unknown ABTS    0x85    0x980000  0x02            8
=============  ==============  ======  ========  ======  ======  =====

TYPE is 0x08 for FCP frames and 0x00 for BA_ACC and BA_RJT. D_ID is the
command's S_ID, S_ID is the command's D_ID, OX_ID is the host's OX_ID, and RX_ID
is the proxy RX_ID of the exchange, or 0xFFFF when the command got no exchange
(BUSY, deferred error, BA_RJT).

Payload words, in order after w5:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Frame
     - Payload
   * - FCP_XFER_RDY
     - relative offset (bytes), burst length (bytes), 0
   * - FCP_RSP, GOOD or BUSY
     - 0, 0, status word, 0, 0, 0, with status word 0x00000000 (GOOD) or
       0x00000008 (BUSY)
   * - FCP_RSP, deferred error
     - 0, 0, 0x00000202, 0, 0x00000014, 0, 0x71000K00, 0x0000000A, 0, 0, 0
   * - BA_ACC
     - 0x00000000, the ABTS's OX_ID [31:16] and RX_ID [15:0], 0x0000FFFF
   * - BA_RJT
     - 0x00090300 (unable to perform, invalid OX_ID-RX_ID combination)

In the deferred-error status, 0x00000202 sets SNS_LEN_VALID and status CHECK
CONDITION, 0x14 is the sense length (20 bytes), and the sense data is in fixed
format for a deferred error (response code 0x71, additional length 0x0A). K is
the sense key, which is the remote's key when its failing status carried sense
data and 0xB (ABORTED COMMAND) otherwise.


Write data toward the remote
----------------------------

Each remote FCP_XFER_RDY opens one remote burst. The held frames of the write
leave in offset order as one sequence per burst:

* OX_ID is the proxy OX_ID and RX_ID the remote's RX_ID.
* SEQ_ID is new for each burst. All frames of a burst share it, and it
  differs from the SEQ_ID of the write's previous burst. The block takes it
  from one counter that advances at every burst, so its value is otherwise
  free.
* SEQ_CNT is 0 on the burst's first frame and rises by one per frame.
* F_CTL bits 19 (End_Sequence) and 16 (Sequence Initiative) are set on the
  burst's last frame and cleared on the others. All other F_CTL bits, DF_CTL
  and PARAMETER are kept.
* A new CRC is generated.

Frames are never split. A frame belongs to the burst in which it starts, so
the remote burst should end on a frame boundary of the host's data. Data that
arrives while a burst is open and nothing is held leaves at once. A remote
burst that starts at another offset than the next unsent byte is taken to
continue from the next unsent byte.


Grants and the buffer reserve
-----------------------------

The buffer holds 256 rows of 64 bytes. A frame takes ``ceil(beats / 4)`` rows,
so a full-size frame (2,112-byte payload) takes 34 rows. A proxied write is
granted in chunks of up to 4 frames of its login's frame size (``frame_words``
of the login, in payload words), counted from the next byte that the host owes.
The local FCP_XFER_RDY offers the chunk as its burst length, or the rest of the
write when that is shorter. The chunk costs
``frames * ceil((frame_words + 7) / 16)`` rows. The next chunk is granted when
the host has sent the last byte of the current one.

A chunk is granted when its cost fits in the grantable rows. These are the free
rows less three amounts:

* the rows promised to earlier grants whose data has not yet arrived,
* 34 rows reserved for pass-through frames,
* another 34 rows, unless the write's remote burst is open.

A remote burst is open while the remote has asked for bytes beyond those sent
to it. Each accepted data frame reduces the promised rows by its login's frame
cost, never below 0.

Chunks are granted in the order of a grant queue, which is tried again
whenever rows are freed. Writes whose remote burst is open come first, and
within each of the two groups chunks keep their order of arrival. The chunk at
the head is granted as soon as it fits, and nothing behind it is granted
before it. When the head's remote burst is open and its full chunk does not
fit, it is granted the largest number of whole frames that fit, if at least
one does. Without this rule, two writes to one remote target could hold all
rows while the target waits for the data of the other.

``fc_rx`` accepts the first beat of a frame only when at least 34 rows are free
beyond those of frames already accepted. A write whose host sends frames
smaller than the login's frame size uses more rows than it was charged for, so
pass-through traffic can then meet this reserve. Each frame start at which
``fc_rx_ready`` is held low for this reason is counted once in reserve hits.
``fc_rx_ready`` is also low while the engine's east event queue is full.


Tape streams
------------

A tape stream is a (login, LUN) pair with a window of up to 8 commands. The
block allocates a stream at the first proxied write to a pair that has none,
from a pool of ``TAPE_STREAMS`` (the specification gives the built value). When
the pool is empty, that write is proxied as a disk write. A stream returns to
the pool when its window is empty and it is not deferred. The STREAMS register
gives the number in use.

Only the window's oldest command is released to the remote. The next one is
released when the oldest has its remote status (a good one, for a write with
early status). Held commands and their data wait in the buffer. The host gets
its early GOOD status when all data of a tape write has arrived, whatever the
position of the write in the window.

When the remote status of an early-status write is not GOOD, the stream becomes
deferred. Every younger command in the window is dropped with its held data,
and its exchange closes without any frame to the host, because none of them has
reached the remote. A host whose write was still open recovers with its own
ABTS, which gets a local BA_RJT. The next FCP_CMND on the stream gets CHECK
CONDITION with deferred-error sense, is not forwarded, and returns the stream
to normal. The stream stays deferred, and allocated, until that command
arrives, even when its window is already empty. Each remote error therefore
gives exactly one deferred error, counted in deferred errors sent.

The remote status of a window command that got no early status (a command
other than a proxied write, or a tape write whose host side was still open)
is forwarded to the host as its own status and never defers the stream.


Where requests meet
-------------------

The engine takes one event per div2 cycle. East frames, west frames, release
completions and login writes wait in their own queues and are taken in turn,
each queue in its own order. Every event sees the state that all earlier
events left, also when events on one exchange follow each other in
consecutive div2 cycles. Where the table below allows both orders, the
testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Back-to-back events on one exchange (for example two data frames, or a
       data frame and the remote FCP_XFER_RDY)
     - Handled in the engine's order, each seeing the state left by the one
       before. No event acts on an older state.
   * - An FCP_CMND and a remote status of one stream in the same div2 cycle
     - Either order. If an error status is taken first, the command gets the
       deferred error. If the command is taken first, it joins the window, the
       error drops it, and the host's next command on the stream gets the
       deferred error. A good status retires the oldest command in both orders.
   * - Two chunks that wait for rows
     - Grant queue order, as in Grants and the buffer reserve.
   * - A grant and the remote FCP_RSP of one proxied disk write
     - Either order. If the grant is first, its FCP_XFER_RDY leaves on ``fc_tx``
       before the forwarded status.
   * - A login write while a command of that login is on its way
     - A command whose FCP_CMND ends on ``fc_rx`` after the LOGIN_COMMAND write
       response has left the node sees the new login. One that ends before the
       write request reached the node sees the old one. In between, either.
       Open exchanges keep their behaviour but need their login's port IDs to
       match, so you must not invalidate a login with open exchanges, nor
       replace it by another pair.
   * - An ABTS and the remote status of one exchange
     - Either order. A status taken first closes the exchange and the ABTS gets a
       local BA_RJT. An ABTS taken first is forwarded, and the status that
       follows leaves for the host before the basic link reply.
   * - A proxied frame and a forwarded west frame on ``fc_tx``
     - At a frame boundary the proxied frame goes first. Order between
       different exchanges is otherwise free.
   * - Pass-through and released frames on ``wan_tx``
     - Order between exchanges is free. Within an exchange, the command leaves
       before its data and data leaves in offset order.
   * - A register read and an increment of that counter in one core cycle
     - The read returns the value before the increment. The increment is kept.
   * - Two requests to this node's registers
     - Handled one at a time in arrival order.


Clocks and reset
----------------

div2 and div4 are divided from ``clk_core`` by a two-bit phase counter. div2 edges
are the core edges that end phases 1 and 3, and div4 edges those that end phase
3. When ``div_sync`` is captured at a core edge E0, the counter reads phase 0 in
the cycle after E1, so the next div2 edges are E3 and E5 and the next div4 edge
is E5. A pulse that agrees with the running phase changes nothing. Otherwise
the current divided cycles are stretched, never shortened, and no beat or lane
is lost or repeated. The counter has no reset and ``div_sync`` acts also during
reset. You must pulse ``div_sync`` at least once while ``rst_core_n`` is low after
power-up, because the phase is undefined until then.

Each reset pin is asynchronous and active low, and its release is synchronized
in the block.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_core_n`` low
     - ``fc_rx_ready``, ``wan_rx_ready``, ``fc_tx_valid`` and ``wan_tx_valid``
       are 0. Frames in flight are lost, and a frame cut on ``fc_tx`` or
       ``wan_tx`` ends without eof. All exchanges, logins, streams, grants,
       counters and registers are cleared. The ring node keeps forwarding and
       answers every request for this node with an error response. Requests
       that had already left the ring for the core may get no response.
   * - ``rst_core_n`` released
     - Core, div2 and div4 leave reset together at a div4 edge. The ready
       outputs rise within 300 core cycles. ``fc_rx`` and ``wan_rx`` ignore beats
       and lanes up to the next sof. You must write the login table again.
   * - ``rst_ring_n`` low
     - ``ring_out_valid`` is 0 and ring flits are ignored. Traffic and all
       registers are unaffected. A request that has reached the core completes
       (a login write takes effect), but its response is lost.
   * - ``rst_ring_n`` released
     - The node forwards flits again from the first ring cycle after the
       release.

No port accepts a transfer while the logic behind it is in reset.


Register ring
-------------

The ring carries 16-bit flits. A packet is 4 flits on consecutive valid ring
cycles, with ``start`` on the first.

====  =============================================
Flit  Content
====  =============================================
f0    kind [15:12], hop [11:8], tag [7:0]
f1    byte address [15:0]
f2    data [31:16]
f3    data [15:0]
====  =============================================

======  ================
Kind    Packet
======  ================
0       empty slot
1       read request
2       write request
8       read response
9       write response
12      error response
======  ================

The node forwards every flit one ring cycle later. A request with a hop count
other than 0 leaves with the count reduced by one. A request with hop 0 is for
this node. It leaves as an empty slot (four zero flits) and goes to the core.
Its response is written into the first empty slot that passes afterwards, with
hop 0, the request's tag and address, and the read data (0 for a write).
Responses and packets of other kinds pass unchanged, and so do empty slots
while no response waits.

A request for this node gets an error response in place (kind 12, hop 0, same
tag and address, data 0) while the core domain is in reset, and when 4 requests
already wait for the core. Keep at most 4 requests outstanding to the node.
The ring crossing is the Gray-pointer FIFO of the asynchronous FIFO section of
the stream-processor interconnect thesis of the National University of Defense
Technology graduate school.


Registers
---------

Registers are 32 bits at byte addresses. Unknown and unaligned addresses read 0
and ignore writes, and writes to read-only registers are ignored. Both get a
normal response. Every register resets with the core domain.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x54574101
     - Block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0x1
     - Bit 0 is stored only and has no effect on traffic
   * - 0x0010
     - LOGIN_REMOTE
     - RW
     - 0
     - [23:0] remote port ID
   * - 0x0014
     - LOGIN_LOCAL
     - RW
     - 0
     - [23:0] local port ID, [24] FC port
   * - 0x0018
     - LOGIN_FLAGS
     - RW
     - 0
     - [0] write acceleration, [1] tape, [25:16] frame size in payload words
   * - 0x001C
     - LOGIN_COMMAND
     - W
     -
     - Reads 0. Writing 1 adds or replaces the login that the three registers above give, writing 2 invalidates it, and other values do nothing. The response returns after the engine has taken the change.
   * - 0x0020
     - EAST_CRC
     - R
     - 0
     - East frames with a bad CRC
   * - 0x0024
     - WEST_CRC
     - R
     - 0
     - West frames with a bad CRC
   * - 0x0028
     - BUSY
     - R
     - 0
     - Local BUSY statuses sent
   * - 0x002C
     - DEFERRED
     - R
     - 0
     - Deferred-error statuses sent
   * - 0x0030
     - RESERVE_HITS
     - R
     - 0
     - Frame starts held back by the 34-row reserve
   * - 0x0034
     - OUT_OF_ORDER
     - R
     - 0
     - East FCP_DATA frames dropped for their offset, their grant or a missing exchange
   * - 0x0038
     - DUPLICATE
     - R
     - 0
     - FCP_CMND frames that reused a host-open key
   * - 0x003C
     - PROXIED
     - R
     - 0
     - Proxied writes
   * - 0x0040
     - STREAMS
     - R
     - 0
     - [7:0] tape streams in use

The counters wrap at 2^32. A login added at an index that holds another pair
replaces it, so you should check the index (see Logins and exchanges) before
adding a login.


Performance figures
-------------------

The testbench prints each figure as ``FIGURE name value`` and the sign-off
compares it with the specification's goal.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Figure
     - Goal
     - Measurement
   * - ``east_bits_per_cycle``
     - at least 126
     - Run ``+test=workload``. 32 times the frame words that leave on ``wan_tx``
       in a window of 20,000 core cycles, divided by 20,000. The window opens
       5,000 core cycles after the first beat of the run.
   * - ``west_bits_per_cycle``
     - at least 126
     - Same run and window, counting the frame words that leave on ``fc_tx``.
   * - ``xfer_rdy_latency_cycles``
     - at most 20
     - Run ``+test=latency``. Core cycles from the edge that accepts the eof beat
       of a proxied write's FCP_CMND to the edge that takes the sof beat of its
       local FCP_XFER_RDY, with ``fc_tx`` idle and ready, rows free and no other
       event waiting. The maximum over commands ending at each of the four
       phases.
   * - ``engine_events_per_div2_cycle``
     - at least 1.0
     - Run ``+test=engine_rate``. Frames accepted on ``fc_rx`` and ``wan_rx``
       together in a window of 4,000 div2 cycles, divided by 4,000. Both inputs
       offer back-to-back 7-word frames of open table exchanges (for example
       FCP_DATA without payload of a read and of a write that is not proxied),
       which is twice what the engine can take. The window opens 1,000 div2
       cycles after the traffic starts.

In the workload run, both inputs stay valid and both outputs stay ready. The
east traffic mixes pass-through frames with proxied disk writes of 64 KB whose
remote FCP_XFER_RDY the testbench returns after a fixed delay. The testbench
sends a pass-through frame whenever no granted data is due. The west traffic is
full-size read data of table exchanges with the remote's transfer-ready and
status frames. Every frame is 535 words except commands and responses.


Limits
------

These are the specification's limits on the block's function:

* A write is proxied only when FCP_DL is a multiple of 4 and at most 262,140
  bytes, and while fewer than 32 proxied writes have their host side open.
* A host that sends frames smaller than its login's frame size can fill the
  pass-through reserve. ``fc_rx_ready`` then stays low until rows are freed.
* Remote bursts should end on the host's frame boundaries, because frames are
  never split.
* A west FCP_XFER_RDY or FCP_RSP that arrives with a bad CRC is lost. A disk
  write then waits for the host's ABTS. A tape stream whose oldest write loses
  its remote status this way stays blocked until a core reset.
* Frames longer than 535 words are not supported.
* The deferred-error sense carries the sense key only. Its additional sense
  code is 0.
