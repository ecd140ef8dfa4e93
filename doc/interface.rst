Bowenite-TWA interface
======================

Bowenite-TWA (``twa_top``) sits between the FC port logic of two 64GFC ports
and the FCIP tunnel engine. East-bound frames enter from the port logic on
``fc_rx_*`` and leave toward the tunnel on ``wan_tx_*``. West-bound frames enter
on ``wan_rx_*`` and leave on ``fc_tx_*``. For logins that you enable through the
register ring, the block answers FCP writes locally, holds their data until
the remote target asks for it, and for tape logins returns good status before
the remote drive does. Every other frame passes through unchanged.

This page gives everything that you can observe at the ports and registers,
and the testbench checks the block against it.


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
w0[31] on, and the result is complemented. It covers header and payload. The
check value of the ASCII string ``123456789`` is 0xFC891918. The parallel form
used for 128 bits per cycle follows the parallel CRC chapter of
"Implementation and Research of the MAC Layer Protocol of a Network Processor".
A frame of fewer than 7 words is treated as a frame with a bad CRC.

The block recognises these frames:

============  ======  ======  ===========================================
Frame         R_CTL   TYPE    Payload used by the block
============  ======  ======  ===========================================
FCP_CMND      0x06    0x08    p0[31:16] LUN, p2 bit 0 WRDATA, p7 FCP_DL
FCP_DATA      0x01    0x08    none (length and w5 offset only)
FCP_XFER_RDY  0x05    0x08    p0 relative offset, p1 burst length (bytes)
FCP_RSP       0x07    0x08    p2[7:0] SCSI status, p2[9] SNS_LEN_VALID,
                              p2[8] RSP_LEN_VALID, p6[11:8] sense key
ABTS          0x81    0x00    none
BA_ACC        0x84    0x00    none
BA_RJT        0x85    0x00    none
============  ======  ======  ===========================================

The sense key of an FCP_RSP is taken only when SNS_LEN_VALID is set and
RSP_LEN_VALID is clear.

F_CTL bit 23 (Exchange Context) tells the originator's frames (0) from the
responder's (1). Only originator frames are matched on ``fc_rx`` and only
responder frames on ``wan_rx``. Frames of the other direction leave unchanged,
and a bad CRC on them is only counted. The block therefore leaves alone every
exchange in which a local port is the target.


Logins and exchanges
--------------------

Software enables acceleration per login, a login being the pair of a remote
port (D_ID of east frames) and a local port (S_ID of east frames). The login
table has 128 entries, direct mapped, at index
``x[6:0] ^ x[13:7] ^ x[20:14] ^ {4'b0, x[23:21]}`` with ``x = remote_did ^ local_sid``.
A frame hits a login when the entry at its index is valid and holds its remote
and local port IDs. The FC port is not compared. A login is accelerated when its
write acceleration flag or its tape flag is set. Writes are proxied only with
write acceleration, and tape streams need both flags.

Every FCP_CMND of an accelerated login opens a table exchange, unless one of
the checks under East frames answers it first. The block gives the exchange a
proxy OX_ID, ``{4'b0, generation[2:0], way, set[7:0]}``, where the set is
``S_ID[7:0] ^ S_ID[15:8] ^ S_ID[23:16] ^ OX_ID[7:0] ^ OX_ID[15:8] ^ {7'b0, port}``
of the command and the generation advances by one each time the entry is
reused. Toward the remote the exchange uses the proxy OX_ID. Toward the host it
keeps the host's OX_ID. The proxy RX_ID that the host sees for a proxied write
equals the proxy OX_ID.

An east originator frame belongs to a table exchange when the exchange's host
side is open, its host OX_ID equals the frame's OX_ID and its login is the
frame's login. The host side of an exchange is open from its FCP_CMND until
its status reaches the host, its ABTS is taken, or, for a tape write, its early
status is sent. A west responder frame belongs to a table exchange when
OX_ID[15:12] is 0, the entry that the OX_ID names is valid and has the same
generation, and the frame hits the entry's login with its S_ID as remote and
its D_ID as local port.

A write (WRDATA set) of an accelerated login is proxied, which means answered
locally, when all of these hold:

* the login has write acceleration,
* FCP_DL is a multiple of 4 from 4 to 262,140 bytes,
* fewer than 16 proxied writes still expect data from their hosts.

Any other command of an accelerated login is a plain table exchange, which is
forwarded with the proxy OX_ID and whose remote status is forwarded.


East frames
-----------

Every frame that ``fc_rx`` accepts is decided once, after its CRC word, in the
order in which the frames ended. The first row of the table that applies gives
the outcome. "Unchanged" means every word, CRC included, leaves on ``wan_tx``
as it arrived. "Proxy OX_ID" means w4[31:16] is rewritten and a new CRC is
generated.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - East frame
     - Outcome
   * - Responder frame, frame whose login misses or is not accelerated
     - Unchanged, also with a bad CRC.
   * - FCP_CMND, FCP_DATA or ABTS with a bad CRC
     - Dropped. It changes no state.
   * - Any other frame of an accelerated login with a bad CRC
     - Unchanged.
   * - FCP_CMND whose key matches a host-open exchange
     - Unchanged. Counted in DUPLICATE.
   * - FCP_CMND whose (login, LUN) stream is deferred
     - Dropped. The host gets the deferred CHECK CONDITION and the stream
       returns to normal (see Tape streams).
   * - FCP_CMND whose stream has aborted commands at the head of its window
     - Dropped. The host gets BUSY.
   * - FCP_CMND whose stream has 8 commands in its window
     - Dropped. The host gets BUSY.
   * - FCP_CMND whose set has both ways valid
     - Dropped. The host gets BUSY.
   * - FCP_CMND of a proxied write
     - Opens an exchange and is counted in PROXIED. The host gets a local
       FCP_XFER_RDY when rows allow (see Grants). The command leaves with the
       proxy OX_ID at once, unless it joins a tape stream whose window is not
       empty, in which case it is held until it is the oldest.
   * - Other FCP_CMND
     - Opens a table exchange. It joins the window of its stream if the
       (login, LUN) has one and is held like a tape write. Otherwise it
       leaves with the proxy OX_ID at once.
   * - FCP_DATA that matches no host-open exchange
     - Dropped. Counted in OUT_OF_ORDER. Its OX_ID can equal the proxy OX_ID of
       an exchange still open at the remote, so it is never forwarded.
   * - FCP_DATA of a table exchange that is not proxied
     - Leaves with the proxy OX_ID.
   * - FCP_DATA of a proxied tape write that a remote error aborted
     - Dropped with the write's held data, and counted in OUT_OF_ORDER. The
       host gets the deferred CHECK CONDITION or BUSY (see Tape streams), and
       the host side closes.
   * - FCP_DATA of a proxied write whose offset (w5) is not the bytes received
       so far
     - Dropped. Counted in OUT_OF_ORDER.
   * - Other FCP_DATA of a proxied write
     - Accepted. It leaves re-sequenced at once when the remote burst covers
       its offset and no frame of the write is held, and is held otherwise
       (see Write data toward the remote). When the last byte of a tape
       write arrives, the host gets a local GOOD status and the host side
       closes.
   * - ABTS that matches no host-open exchange
     - Dropped. The host gets a local BA_RJT.
   * - ABTS of a window command that has not been released to the remote
     - Dropped with the held command and data. The host gets a local BA_ACC
       and the exchange closes.
   * - ABTS of any other host-open exchange
     - Leaves with the proxy OX_ID, and for a proxied write with RX_ID set to
       the remote's (0xFFFF before the remote has sent one). Data frames
       that a remote burst has already released leave before the ABTS. Held
       data is dropped, promised rows are returned and the host side closes.
       The exchange stays until the remote's BA_ACC or BA_RJT.
   * - Other FCP frame of a table exchange
     - Leaves with the proxy OX_ID.
   * - Any other frame
     - Unchanged.

The counters EAST_CRC and OUT_OF_ORDER and the others are listed under
Registers. An ABTS answered locally is not counted. The block checks a proxied
write's data only by its offset, so your host must not send more than its
FCP_XFER_RDY offered.


West frames
-----------

FCP_XFER_RDY, FCP_RSP, BA_ACC and BA_RJT are decided after their CRC word,
because the block may absorb them. Other frames are decided after their
header. "Host OX_ID" means that w4[31:16] is restored to the host's value and
a new CRC is generated. For a proxied write, w4[15:0] is also set to the proxy
RX_ID. The first row that applies gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - West frame
     - Outcome
   * - Frame that belongs to no table exchange (see Logins and exchanges)
     - Leaves on ``fc_tx`` unchanged.
   * - FCP_RSP of a tape write that got early status, or its FCP_XFER_RDY
       with a bad CRC
     - Absorbed, also with a bad CRC, and the exchange closes. A good status
       (0x00) retires the write from its window and releases the next
       command. An error status or a bad CRC defers the stream.
   * - FCP_XFER_RDY or FCP_RSP with a bad CRC
     - Dropped. If it belongs to the released oldest command of a window,
       a proxied tape write whose host side is open, that write gets no
       early status. Otherwise it changes no state.
   * - FCP_XFER_RDY of a proxied write
     - Absorbed. The remote's RX_ID is stored, the remote burst ends at
       p0 + p1 bytes, and the held frames that start before that end leave
       on ``wan_tx``.
   * - Other FCP_RSP
     - Leaves with the host OX_ID. Held data is dropped, promised rows are
       returned and the exchange closes, unless the host's ABTS was forwarded,
       in which case the exchange stays until the BA_ACC or BA_RJT. If the
       exchange is the released oldest command of a window, it retires and
       the next command is released. The stream defers when the status is
       an error of a proxied write with younger commands in the window.
   * - BA_ACC or BA_RJT
     - Leaves with the host OX_ID, with the new CRC inverted after a bad CRC.
       The exchange closes, whatever its state, and retires from its window
       if it is the oldest.
   * - Any other frame of a table exchange, such as read data or the
       FCP_XFER_RDY of a write that is not proxied
     - Leaves with the host OX_ID.

A rewritten west frame that arrived with a bad CRC leaves with its new CRC
inverted, so the host still sees a bad frame. A closed exchange frees its
entry, its held frames and its promised rows at once.


Tape streams
------------

A tape stream is a (login, LUN) pair with a window of up to 8 commands in
arrival order. A proxied write of a login with both flags takes a stream from
a pool of 8 (``TAPE_STREAMS``) when its pair has none. When the pool is empty,
that write is proxied as a disk write. Every later command of the pair joins
the window, whether it is a proxied write or not. A stream returns to the pool
when its window is empty and it is not deferred. The STREAMS register gives
the number in use.

Only the window's oldest command is released to the remote. It retires at its
remote status, or at the BA_ACC or BA_RJT of its forwarded ABTS, and the next
command is then released. Held commands and their data wait in the buffer. A
proxied tape write gets its early GOOD status when all its data has arrived,
whatever its position in the window, unless it lost a west frame to a bad CRC
(see West frames). Its remote status is then absorbed. The
remote status of any other window command is forwarded to the host.

A remote error defers the stream when it is the status of a write with early
status, or of a proxied write with younger commands in the window. A bad CRC on
the absorbed status or the FCP_XFER_RDY of a write with early status counts
as an error. On deferral, these steps follow:

* The failed write's held data is dropped and its exchange closes.
* Every younger command in the window is aborted. Aborted commands leave the
  window one at a time from its head. Each one's held command and data are
  dropped, its rows and promised rows are returned, and its exchange closes.
  None of them reaches the remote.
* An aborted command whose host side is still open is answered at its next
  data frame (a write) or when it leaves the window, whichever comes first.
  It gets the deferred CHECK CONDITION if the stream is still deferred, and
  BUSY otherwise. That data frame and all later ones are dropped and counted
  in OUT_OF_ORDER.
* While aborted commands lead the window, a new command on the stream gets
  BUSY, unless the stream is still deferred.

The stream stays deferred, and allocated, until one deferred CHECK CONDITION
has been sent, to an aborted command as above or to the next FCP_CMND on the
stream, even when its window is already empty. That command is dropped and the
stream returns to normal. Each remote error therefore gives one deferred
error, counted in DEFERRED. The sense key of the deferred error is the
remote's when its status carried sense data with a key other than 0, and 0x4
(HARDWARE ERROR) otherwise and whenever the absorbed status had a bad CRC.


Grants
------

The buffer holds 256 rows of 64 bytes. A frame takes ``ceil(beats / 4)`` rows,
so a full-size frame (2,112-byte payload) takes 34 rows. A proxied write is
granted in chunks of 4 frames of its login's frame size (``frame_words``, in
payload words), counted from the next byte that the host owes. Its local
FCP_XFER_RDY offers the chunk, or the rest of the write when that is shorter,
as its burst length. The first chunk is asked for by the command and each
further one by the data frame that completes the chunk before it.

A full chunk costs ``4 * ceil((frame_words + 7) / 16)`` rows, and a shorter
last chunk of ``w`` words costs ``floor((w + 88) / 16)`` rows. The chunk is
granted when its cost fits in the grantable rows, which are the free rows less
three amounts:

* the rows promised to earlier grants whose data has not yet arrived,
* 34 rows reserved for pass-through frames,
* another 34 rows, unless the write's remote burst is open.

A remote burst is open while the remote's last FCP_XFER_RDY for the write ends
beyond the bytes received from the host. Each accepted data frame of
``p`` payload words reduces the rows promised to its write by
``ceil((p + 7) / 16)``, never below 0. The rows still promised to a write are
returned when its data is complete or its exchange ends. The free rows in
these tests are those that the engine's decisions leave, sampled one div2
cycle before the decision. The rows of the frame being decided count as
used, while the rows of later frames that ``fc_rx`` has taken and the engine
has not yet decided count as free, as they were before those frames came.
Each of those frames is tested when it is decided, so no row counts both as
used and as promised, however far the engine lags behind ``fc_rx``.

A chunk that does not fit waits in a grant queue and is tried again whenever
rows are freed. Chunks of writes whose remote burst is open are served first,
oldest first, then the others in the order in which they began to wait. A new
command never overtakes a waiting chunk, and a next chunk with an open remote
burst overtakes only waiting chunks without one. When a chunk with an open
remote burst does not fit, it is granted the largest number of 1 to 3 whole
frames whose rows fit after the promised rows and the pass-through reserve,
charged ``ceil((frame_words + 7) / 16)`` rows per frame. Without this rule two
writes to one remote target could hold all rows while the target waits for
the data of the other.

The reserves bind grants only. ``fc_rx_ready`` falls when the buffer has no
free row for the next row of a frame, or when the engine's east event queue is
full. A host that sends frames smaller than its login's frame size uses more
rows than it was charged for, so pass-through traffic can then wait for rows.
RESERVE_HITS counts the times the free rows fall below 34.


Write data toward the remote
----------------------------

Each remote FCP_XFER_RDY of a proxied write opens one remote burst. The data
of the write leaves in offset order as one sequence per burst:

* OX_ID is the proxy OX_ID and RX_ID the remote's RX_ID.
* SEQ_ID is the burst's end, counted in 4-byte words, folded to 8 bits (the
  low byte XOR the high byte).
* SEQ_CNT is the frame's index in the burst, counting from 0, modulo 256.
* F_CTL bits 19 (End_Sequence) and 16 (Sequence Initiative) are set only on
  the frame whose offset plus payload reaches the burst's end. All other F_CTL
  bits, DF_CTL and PARAMETER are kept.
* A new CRC is generated.

Frames are never split. A frame belongs to the burst in which it starts, so
the remote burst should end on a frame boundary of the host's data. Data that
arrives while a burst is open and nothing is held leaves at once. The command
of an exchange leaves before its data.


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
command's S_ID, S_ID is the command's D_ID, and OX_ID is the host's OX_ID.
RX_ID is the proxy RX_ID of the exchange, or 0xFFFF for a BA_RJT and for BUSY
or a deferred error that answers an FCP_CMND.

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
     - 0x00000000, the host's OX_ID [31:16] and the proxy RX_ID [15:0],
       0x0000FFFF
   * - BA_RJT
     - 0x00090300 (unable to perform, invalid OX_ID-RX_ID combination)

In the deferred-error status, 0x00000202 sets SNS_LEN_VALID and status CHECK
CONDITION, 0x14 is the sense length (20 bytes), and the sense data is in fixed
format for a deferred error (response code 0x71, additional length 0x0A). K is
the sense key given under Tape streams. The additional sense code is 0.


Where requests meet
-------------------

The engine takes one event per div2 cycle. East frames, west frames, release
reports, login writes, grant retries and window steps wait in their own queues
and are taken in turn, each queue in its own order. Every event sees the state
that all earlier events left, also when events on one exchange follow each
other in consecutive div2 cycles. Where the table below allows both orders, the
testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Back-to-back events on one exchange (for example two data frames, or a
       data frame and the remote FCP_XFER_RDY)
     - Handled in the engine's order, each seeing the state left by the one
       before. The frames on ``wan_tx`` are the same in either order.
   * - An FCP_CMND and a remote error status of one stream
     - Either order. If the error is taken first, the command gets the
       deferred CHECK CONDITION. If the command is taken first, it joins the
       window and is aborted, and the deferred CHECK CONDITION goes to the
       first aborted command that is answered, or to the next command. A good
       status retires the oldest command in both orders.
   * - A data frame of a host-open tape write and a remote error of an older
       write on its stream
     - Either order. If the data frame is taken first, it is accepted and
       the write's next data frame, or its removal from the window, gets the
       answer. Nothing of the write reaches ``wan_tx`` in either order.
   * - An ABTS of a held tape command and a remote error of an older write on
       its stream
     - Either order. The ABTS gets a local BA_ACC in both, and the deferred
       CHECK CONDITION goes to another command.
   * - An ABTS and the remote status of one exchange
     - Either order. A status taken first closes the exchange and the ABTS gets
       a local BA_RJT. An ABTS taken first is forwarded, the status that
       follows leaves for the host, and the exchange closes at the BA_ACC or
       BA_RJT.
   * - Two chunks that wait for rows
     - Grant queue order, as in Grants.
   * - A grant and the remote FCP_RSP of one proxied disk write
     - Either order. If the grant is first, its FCP_XFER_RDY leaves on ``fc_tx``
       before the forwarded status.
   * - A login write while a command of that login is on its way
     - A command whose FCP_CMND ends on ``fc_rx`` after the LOGIN_COMMAND write
       response has left the node sees the new login. One that ends earlier
       can see either. Open exchanges need their login to stay as it was, so
       you must not invalidate a login with open exchanges, replace it by
       another pair, or add a login for a pair that has exchanges open.
   * - Three writes from one host with one OX_ID
     - They share one set of two ways, so at most two are in flight. The third
       gets BUSY until one of them ends.
   * - A built frame and a forwarded west frame on ``fc_tx``
     - At a frame boundary the built frame goes first. Order between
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
reset. You must pulse ``div_sync`` once after power-up, best while
``rst_core_n`` is low, because the phase is undefined until then, and the
copies of the phase that the engine and the data buffer keep agree with the
counter only from that pulse on.

Each reset pin is asynchronous and active low. The block synchronizes both
edges.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - ``rst_core_n`` falls
     - ``fc_rx_ready`` and ``fc_tx_valid`` are 0 from the first core edge
       after the fall. ``wan_rx_ready`` and ``wan_tx_valid`` are 0 from the
       first div4 edge after it, and the core, div2 and div4 logic enters reset
       at that edge. A low pulse shorter than a div4 cycle still gives a full
       reset. A frame cut on ``fc_tx`` or ``wan_tx`` ends without an eof.
       Exchanges, logins, streams, grants, counters and registers are cleared.
   * - ``rst_core_n`` rises
     - The synchronizer releases at the second core edge after the rise, and
       the logic leaves reset at the second div4 edge after that.
       ``fc_rx_ready`` and ``wan_rx_ready`` rise a few cycles later, and the
       first cycle with ready high can carry a transfer. The inputs ignore
       beats and lanes up to the next sof. The buffer fills its free list in
       256 core cycles, during which frames are accepted but none leaves. You
       must write the login table again.
   * - ``rst_ring_n`` falls
     - The node enters reset at the first ``clk_ring`` edge after the fall,
       and ``ring_out_valid`` is 0 from the second. Traffic and registers are
       unaffected. A request that has reached the core completes (a login
       write takes effect), but its response is lost.
   * - ``rst_ring_n`` rises
     - The node leaves reset at the third ``clk_ring`` edge after the rise.
       Flits presented up to that edge are dropped, and the one presented
       at the fourth edge is the first that is forwarded.

While the core is in reset, the ring node keeps forwarding and answers every
request for this node with an error response. The node treats the core as in
reset from the first ``clk_ring`` edge after ``rst_core_n`` falls to the third
or fourth ``clk_ring`` edge after the core logic leaves reset. A request whose
last flit reaches the node at or before the first ``clk_ring`` edge after
``rst_core_n`` falls, and that is not yet answered, may get no response. No
port accepts a transfer while the logic behind it is in reset.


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
tag and address, data 0) while the core domain is in reset, when the
four-entry request FIFO is full, and while another error response waits for a
slot. An error response waits when a core reset begins after the request's slot
has left empty and before the request has reached the core. It goes into the
first empty slot that passes afterwards and that no waiting register response
takes. Keep at most 4 requests outstanding to the node. The ring crossing is
the Gray-pointer FIFO of the asynchronous FIFO section of the stream-processor
interconnect thesis of the National University of Defense Technology graduate
school.


Registers
---------

Registers are 32 bits at byte addresses. Unknown and unaligned addresses read 0
and ignore writes, and writes to read-only registers are ignored. Both get a
normal response. Every register resets with the core domain, and the counters
wrap at 2^32.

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
     - [23:0] local port ID, [24] FC port on which the local port's frames
       arrive. Frames built for the login leave on it.
   * - 0x0018
     - LOGIN_FLAGS
     - RW
     - 0
     - [0] write acceleration, [1] tape, [25:16] frame size in payload
       words, which must be from 1 to 528
   * - 0x001C
     - LOGIN_COMMAND
     - W
     -
     - Reads 0. Writing 1 adds or replaces the login that the three registers
       above give, writing 2 invalidates it, and other values do nothing.
       The response returns after the engine has taken the change.
   * - 0x0020
     - EAST_CRC
     - R
     - 0
     - East frames with a bad CRC
   * - 0x0024
     - WEST_CRC
     - R
     - 0
     - West frames with a bad CRC, each counted once as it leaves the west
       FIFO, whether it is forwarded or dropped
   * - 0x0028
     - BUSY
     - R
     - 0
     - Local BUSY statuses sent
   * - 0x002C
     - DEFERRED
     - R
     - 0
     - Deferred CHECK CONDITION statuses sent
   * - 0x0030
     - RESERVE_HITS
     - R
     - 0
     - Times the free buffer rows fell below 34
   * - 0x0034
     - OUT_OF_ORDER
     - R
     - 0
     - East FCP_DATA frames dropped for their offset, for a missing host-open
       exchange, because their write was aborted, or beyond the frames or rows
       that a window command that is not released may hold (see Limits)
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

A login added at an index that holds another pair replaces it, so you should
check the index (see Logins and exchanges) before adding a login.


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
       event waiting. The maximum over at least three commands ending in each
       of the four phases.
   * - ``engine_events_per_div2_cycle``
     - at least 1.0
     - Run ``+test=engine_rate``. Frames accepted on ``fc_rx`` and ``wan_rx``
       together in a window of 4,000 div2 cycles, divided by 4,000. Both inputs
       offer back-to-back 7-word frames of open table exchanges (for example
       FCP_DATA without payload of a read and of a write that is not proxied),
       which is twice what the engine can take. The window opens 1,000 div2
       cycles after the traffic starts. A frame counts in the window in which
       its last beat is accepted.

In the workload run, both inputs stay valid and both outputs stay ready. The
traffic mixes proxied disk writes, tape writes and reads of table exchanges,
each of 31 full-size frames, with full-size pass-through frames in both
directions. The hosts keep four disk writes, one tape write and four reads
open. The remote answers 400 core cycles after the ``wan_tx`` frame that
calls for an answer: a write's FCP_CMND with one FCP_XFER_RDY for all of its
data, a write's last data frame with its FCP_RSP, and a read's FCP_CMND with
its data and FCP_RSP.


Limits
------

These are the specification's limits on the block's function:

* A write is proxied only when FCP_DL is a multiple of 4 from 4 to 262,140
  bytes, and while fewer than 16 proxied writes expect data from their hosts.
* SEQ_CNT counts modulo 256 within a remote burst, so a burst of more than 256
  frames repeats SEQ_CNT values. Frames of 1 KB or more cannot reach this.
* At most 122 frames of one exchange are held in the buffer at a time,
  counting the frames that the engine has decided to hold. Up to five frames
  that ``fc_rx`` has taken and not yet decided come on top. While an
  exchange holds 120 or more, every east frame waits, so ``fc_rx_ready`` falls
  for all hosts until the remote asks for that data or the exchange ends. A
  window command that has not been released holds at most 119 frames,
  because the remote cannot ask for its data. A data frame of such a write
  with ``ceil((p + 7) / 16)`` rows more than the rows still promised to it
  (see Grants) is held only while the free rows, with its own rows taken,
  still cover the rows promised to all other writes and both reserves. A
  further data frame that would be its 120th held frame, or that fails this
  test, is dropped and counted in OUT_OF_ORDER, so its later frames fail the
  offset check, it gets no early status, and its host must abort it. The
  free rows are counted as for grants (see Grants). Only hosts that send
  frames smaller than their login's frame size can reach these limits.
* SEQ_ID folds the burst end to 8 bits, so two bursts of one write can carry
  the same SEQ_ID (burst ends of 258 and 513 words both give 0x03).
* A host that reuses one OX_ID can have at most two writes in flight, because
  the exchange set has two ways.
* A host that sends frames smaller than its login's frame size can fill the
  buffer with the data of released writes. ``fc_rx_ready`` then stays low
  until the remote asks for the data. Data held for window commands that are
  not released goes beyond the rows that their grants charged only into rows
  that no grant has promised and no reserve keeps, so on any number of tape
  streams the older writes' data and the hosts' ABTS frames still enter.
* Remote bursts should end on the host's frame boundaries, because frames are
  never split.
* A west FCP_XFER_RDY or FCP_RSP that arrives with a bad CRC is lost, except
  for a tape write with early status, whose stream defers. A disk write then
  waits for the host's ABTS. A tape stream whose oldest command loses one of
  these frames this way waits until the host aborts that command, which
  then gets no early status.
* A west FCP_XFER_RDY, FCP_RSP, BA_ACC or BA_RJT longer than 24 beats (96
  words) is treated as a frame with a bad CRC.
* The deferred-error sense carries the sense key only.
