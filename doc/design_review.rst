Bowenite-TWA design review
==========================

The specification was reviewed before design work by readers who took no part
in writing it, and the exchange engine was reviewed a second time after its
first fixes. The tape protocol and the engine pipeline were then model-checked
before their RTL was final. Each row gives a case that failed on the design as
it stood, its fix or the reason for none, and the runs that cover it. Rows R1
to R13 come from the first review, C1 to C5 from the second, and M1 to M7 from
the two protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A tape host gets early good status for one write and reuses its OX_ID
       for the next while the first is still open at the remote. The remote
       then holds two open exchanges with one OX_ID and cannot tell their
       transfer-readies apart.
     - high
     - Every FCP exchange of an accelerated login gets a table entry and a
       proxy OX_ID made of index and generation. West frames find the entry
       by it, and the host's OX_ID is restored toward the host. A full set
       answers BUSY, so a host that reuses one OX_ID has at most two writes
       in flight.
     - ``+test=tape`` (20 writes on one OX_ID, 5,000 cycles of remote
       latency, BUSY answered by a retry), ``+test=limits`` (third command in
       a full set), ``make model``
   * - R2
     - A 40-byte remote transfer-ready ends in a lane with two valid words.
       With only valid and frame flags per lane, the CRC word, the last-beat
       mask and the FC port of the frame cannot be found.
     - high
     - Every WAN lane in both directions carries a port bit and a count of
       valid words.
     - ``+test=disk`` (frames of 28, 40, 44 and 60 bytes both ways, hosts on
       both ports)
   * - R3
     - A 64 KB write granted locally in 14 KB sequences reaches a remote that
       asks for 64 KB or for 8 KB bursts. The remote gets Sequence Initiative
       too early, or waits for an End_Sequence that never comes.
     - high
     - Released data is re-sequenced per remote burst. SEQ_ID is the burst's
       end in words folded to 8 bits, SEQ_CNT counts from 0 in each burst,
       and End_Sequence with Sequence Initiative is set only on the frame that
       reaches the burst's end.
     - ``+test=disk`` (64 KB bursts, then 8 KB bursts, F_CTL, SEQ_ID and
       SEQ_CNT checked on ``wan_tx``)
   * - R4
     - Grants counted in payload bytes miss headers, CRC and row rounding, and
       a second write ten cycles later is granted the same space. The
       pass-through reserve is gone and ``fc_rx_ready`` stays low for a WAN
       round trip.
     - high
     - Grants are counted in rows at the login's frame size, promised rows
       are subtracted until their data arrives, and 34 rows stay reserved for
       pass-through frames. Host frames smaller than the login's frame size
       can still fill the buffer, a stated limit counted in RESERVE_HITS.
     - ``+test=disk`` (two 14 KB writes with the remote transfer-ready
       20,000 cycles late, then a 2,112-byte pass-through frame taken without
       a stall), ``+test=limits`` (buffer filled by 32-byte frames)
   * - R5
     - Streams were taken per login. Writes to two LUNs behind one remote port
       share a window, the second LUN completes first, and a false deferred
       error follows.
     - medium
     - A stream is a (login, LUN) pair from a pool. With the pool empty the
       write is proxied as a disk write.
     - ``+test=tape`` (two LUNs of one remote port, LUN 1 completing first)
   * - R6
     - Exchange valid state lived in the SRAMs. Gate simulation from all ones
       sees 512 valid entries, four-state simulation sees unknown decisions,
       and a core reset in mid-traffic leaves stale entries that a reused
       OX_ID hits.
     - high
     - The valid bits of all exchanges and logins are flip-flops with a
       synchronous reset.
     - ``+test=resets`` (an in-flight OX_ID reused first after a core
       reset), four-state simulation after reset
   * - R7
     - An out-of-phase ``div_sync`` resets the lane counter with two lanes
       filled. East-bound words are lost and west-bound lanes are read twice.
     - high
     - During a stretched divided cycle the east scheduler and the west lane
       reader stall.
     - ``+test=sync`` (``div_sync`` at every wrong phase under traffic both
       ways, every frame checked), ``make divider-phase`` (divided edges in
       fixed phase after a sync in every phase, no short cycle)
   * - R8
     - After one remote error, the statuses of the younger aborted writes
       raise a second deferred error and abort a later, healthy write.
     - high
     - Superseded by C2. Younger writes never reach the remote, so no status
       of theirs can come back. One remote error gives one deferred error, and
       any other aborted write that still waits gets BUSY.
     - ``+test=tape`` (W1 to W4 with W1 failing, W5 deferred, W6 proxied),
       ``make model``
   * - R9
     - The divider counter had a synchronous reset. Held enables stop or speed
       up the divided clocks, and ``fc_rx_ready`` rises while the WAN port
       registers are still in reset.
     - high
     - The counter runs through reset. The FC ports close at the first core
       edge of a reset, and the WAN ports and all three domains enter and
       leave reset together at div4 edges.
     - ``+test=resets`` (release at each phase, both inputs driven in the
       first ready cycle), ``+test=sync``, ``make divider-phase`` (reset
       released on a div4 edge)
   * - R10
     - A row of the login SRAM and three pairs, 153 um long, beside the 30 um
       keep-out in a 170 um die puts a data bank over the keep-out.
     - high
     - The login SRAM moves to the logic band above the exchange pair, and the
       row of six is 136 um.
     - ``flow/check_floorplan.tcl`` (macros clear of the keep-out and inside
       the core, aspect ratio, utilization)
   * - R11
     - A keep-out that takes a fifth of the east edge, as first estimated,
       needs a 150 um edge, while the planned die is about 180 um tall.
     - high
     - None. The fifth was an estimate from early cell figures. The
       synthesized area sets an outline whose east edge is far longer, and the
       first placement fixes it.
     - ``flow/check_floorplan.tcl``, outline of the first placement
   * - R12
     - The limits' figure of 100,000 cells lets the netlist reach twice the
       planned 50,000 cells, and the size check allows 1.5 times that. As
       built, the synthesized netlist has 152,123 cells at ``TAPE_STREAMS`` =
       8, three times the plan, and 158,319 are placed.
     - high
     - None within the function. ``TAPE_STREAMS`` is set to 8, the bottom of
       the accepted range. The excess lies in the four 128-bit CRC paths, the
       40-beat west FIFO and the per-row buffer descriptors in flip-flops, and
       the engine's windows, grant slots and queues, which the plan did not
       count. The size check passes; the planned size is missed by a factor of
       three.
     - Cell count of each synthesis in ``runs/``, the sign-off size check
   * - R13
     - A fixed 3 mW per fakeram_256x128 overstates the exchange ways and the
       banks against the specification's 15.8 mW of SRAM power.
     - low
     - The SRAM Liberty gives every macro 2.82 mW at 1 GHz from its clock
       alone. The sign-off adds 0.2 mW to each fakeram_256x128, so that the
       least loaded bank carries at least 3 mW. The login table is above its
       0.8 mW without an adder.
     - Power settings in ``signoff/twa_top.toml``; the sign-off power and IR
       checks on the routed database (``runs/r05-routing.rst``)
   * - C1
     - A remote error on a tape write with no younger writes in the window
       leaves the stream idle and returns it to the pool, so the error is never
       reported.
     - high
     - The stream stays deferred and allocated until its deferred CHECK
       CONDITION has been sent.
     - ``+test=tape`` (single failing write, then WRITE FILEMARKS with the
       deferred error), ``make model``
   * - C2
     - After one tape write fails at the remote, the younger writes already
       forwarded are still written by the drive behind the failed block.
     - high
     - Only the window's oldest command is released, the next after its
       remote status. An error aborts the younger commands and drops them with
       their data.
     - ``+test=tape`` (W2 to W4 never reach the remote), ``make model``
   * - C3
     - A corrupted frame whose header is rewritten gets a freshly generated
       CRC and arrives as a valid frame.
     - high
     - Bad east commands, data and ABTS of accelerated logins are dropped and
       counted, never counted as received or given good status. A bad west
       transfer-ready or status is dropped, except the absorbed status of a
       tape write with early status, which defers the stream. West frames
       rewritten after a failed CRC leave with the new CRC inverted.
     - ``+test=errors`` (bad CRC on tape and disk data, read data and
       pass-through frames both ways)
   * - C4
     - Two writes to one remote target hold all grantable rows, and the
       target waits for the data of the write that cannot be granted.
     - high
     - A second reserve of 34 rows serves writes whose remote burst is open.
       They are granted first, and when their chunk does not fit they get 1
       to 3 whole frames against the second reserve.
     - ``+test=disk`` (two writes to one target, the second answered only
       after the first ends). The tape protocol model passed without the
       second reserve at its size.
   * - C5
     - The entry could not hold a write's length and offsets exactly, nor the
       S_ID, nor a separate proxy RX_ID.
     - high
     - In part. Lengths and offsets are kept in 4-byte words (16 bits), the
       S_ID is matched through the login index, and the proxy RX_ID is formed
       from index and generation. Writes above 262,140 bytes or not a multiple
       of 4 bytes are not proxied, a stated limit.
     - ``+test=disk`` (proxied writes of whole words), ``+test=lengths``
       (262,140 bytes proxied, 262,144 bytes forwarded as a plain table
       exchange, each checked at the ports and by the reference model). Both
       passed in the bench run of 2026-12-21 on the working tree of commit
       bdbbb25 plus the mask-bit change.
   * - M1
     - A remote fails tape write W1 at once, before its transfer-ready, while
       the host's ABTS for W1 is on the link. The ABTS, or a late FCP_DATA of
       W1, matches no host-open exchange and was forwarded unchanged, with a
       host OX_ID that can equal the proxy OX_ID of an exchange open at the
       remote.
     - high
     - An FCP_DATA frame of an accelerated login with no host-open exchange is
       dropped and counted, and such an ABTS gets a local BA_RJT.
     - ``make model`` (tape protocol), ``+test=errors`` (the remote fails a
       granted tape write before its data, then the host's ABTS gets a local
       BA_RJT and a late data frame is dropped and counted).
   * - M2
     - The remote's status for W1 crosses the host's forwarded ABTS on the
       WAN. The exchange was freed at the status, so the remote's BA_RJT
       found a free entry and reached the host with the proxy OX_ID.
     - high
     - An exchange with a forwarded ABTS stays until its BA_ACC or BA_RJT,
       which frees it whatever came before.
     - ``make model`` (tape protocol), ``+test=errors`` (status crossing a
       forwarded ABTS, then BA_RJT, both with the host OX_ID).
   * - M3
     - An ABTS for a tape command still held behind the window's oldest was
       forwarded to a remote that had never seen the exchange. When the
       oldest then failed, the aborted entry was freed before the remote's
       BA_RJT returned.
     - high
     - An ABTS for a window command that has not been released gets a local
       BA_ACC, and its held frames are dropped and its entry freed at once.
     - ``make model`` (tape protocol), ``+test=errors`` (ABTS of a held tape
       command gets BA_ACC, then the oldest write fails and exactly one
       deferred error follows).
   * - M4
     - A remote error aborted and freed a younger window write whose host
       side was still open. The host never got a status for it, and the model
       deadlocked.
     - high
     - An aborted write whose host side is open is answered at its next data
       frame or when it leaves the window, with the deferred CHECK CONDITION
       while the stream is deferred and BUSY after that. Its later data frames
       are dropped and counted.
     - ``make model`` (tape protocol), ``+test=errors`` (W1's error swept over
       twelve offsets of W2's data).
   * - M5
     - On a remote error for a write with early status, the failed write's
       own held data was not dropped, and its rows were never freed.
     - medium
     - The failed write's held data is dropped when its exchange closes.
     - ``make model`` (tape protocol), ``+test=errors`` (a write with all its
       data parked fails, then two 14 KB writes are granted at once).
   * - M6
     - Rows promised by a grant were returned only as data arrived. An
       exchange that ended before its granted data arrived (remote error,
       abort) kept them promised for ever.
     - medium
     - The rows still promised to an exchange are returned when it ends.
     - ``make model`` (tape protocol), ``+test=errors`` (a granted write fails
       before its data, then two 14 KB writes get full chunks at once).
   * - M7
     - A login write is written at write-back and the login table has no
       bypass. A command one or two div2 cycles behind it read the old login
       word while the login valid bit was already new.
     - high
     - After a login write the engine takes no event for two div2 cycles.
     - ``make model`` (engine pipeline), ``+test=ring`` (twenty commands
       across a login write switch from the old treatment to the new exactly
       once). The ports cannot show the cycle at which the engine takes the
       write, so a stale read just after it would pass as a later switch.
