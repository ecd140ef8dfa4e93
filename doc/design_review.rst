Bowenite-TWA design review
==========================

The specification was reviewed before design work by readers who took no part
in writing it, and the exchange engine was reviewed a second time after its
first fixes. Each row gives a case that failed on the reviewed
design, its fix or the reason for none, and the run that covers it. Rows R1 to
R13 come from the first review and C1 to C5 from the second.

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
       answers BUSY.
     - ``+test=tape`` (20 writes on one OX_ID, 5,000 cycles of remote
       latency), ``make model``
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
     - Released data is re-sequenced per remote burst with a new SEQ_ID,
       continuous SEQ_CNT, and End_Sequence with Sequence Initiative on the
       burst's last frame only.
     - ``+test=disk`` (64 KB bursts, then 8 KB bursts, F_CTL, SEQ_ID and
       SEQ_CNT checked on ``wan_tx``)
   * - R4
     - Grants counted in payload bytes miss headers, CRC and row rounding, and
       a second write ten cycles later is granted the same space. The
       pass-through reserve is gone and ``fc_rx_ready`` stays low for a WAN
       round trip.
     - high
     - Grants are counted in rows at the login's frame size, promised rows
       are subtracted until their data arrives, and one full-size frame stays
       reserved. Smaller host frames can still reach the reserve, which is a
       stated limit with a counter.
     - ``+test=limits`` (two 14 KB writes with the remote transfer-ready
       20,000 cycles late, then a 2,112-byte pass-through frame accepted at
       once)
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
     - ``+test=resets`` (an in-flight OX_ID reused in the first cycle after a
       core reset), gate simulation from all ones, four-state run
   * - R7
     - An out-of-phase ``div_sync`` resets the lane counter with two lanes
       filled. East-bound words are lost and west-bound lanes are read twice.
     - high
     - During a stretched divided cycle the east scheduler and the west lane
       reader stall.
     - ``+test=sync`` (``div_sync`` at every wrong phase under traffic both
       ways, every frame checked)
   * - R8
     - After one remote error, the statuses of the younger aborted writes
       raise a second deferred error and abort a later, healthy write.
     - high
     - Superseded by C2. Younger writes never reach the remote, so no status
       of theirs can come back. One remote error gives exactly one deferred
       error.
     - ``+test=errors``, ``make model``
   * - R9
     - The divider counter had a synchronous reset. Held enables stop or speed
       up the divided clocks, and ``fc_rx_ready`` rises while the WAN port
       registers are still in reset.
     - high
     - The counter runs through reset, and core, div2 and div4 leave reset
       together from one synchronizer aligned to a div4 edge.
     - ``+test=resets`` (release at each phase, both inputs driven in the
       first ready cycle), ``+test=sync``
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
     - None. Six 84 um SRAMs, the keep-out and the east pin strip cannot share
       a 150 um die at 53%. The fifth was an estimate from early cell figures, and the
       first synthesis sets the outline.
     - ``flow/check_floorplan.tcl``, outline row of the first synthesis
   * - R12
     - The cell ceiling of 100,000 lets the netlist reach twice the planned
       50,000 cells.
     - high
     - None. Every cell figure is an estimate and synthesis settings move the
       count by about half. The size is set through ``TAPE_STREAMS`` and
       tracked as placed cells.
     - Placed-cell count of each synthesis in ``runs/``
   * - R13
     - A fixed 3 mW per fakeram_256x128 overstates the exchange ways and the
       banks against the specification's 15.8 mW of SRAM power.
     - low
     - The per-macro power is set from the first power run so that the least
       loaded bank and the login table carry their estimates.
     - First power run in ``runs/``
   * - C1
     - A remote error on a tape write with no younger writes in the window
       leaves the stream idle and returns it to the pool, so the error is never
       reported.
     - high
     - The stream stays deferred and allocated until its deferred CHECK
       CONDITION has been sent.
     - ``+test=errors``, ``make model``
   * - C2
     - After one tape write fails at the remote, the younger writes already
       forwarded are still written by the drive behind the failed block.
     - high
     - Only the window's oldest command is released, the next after its good
       remote status. An error drops the held commands and their data.
     - ``+test=errors``, ``+test=tape``, ``make model``
   * - C3
     - A corrupted frame whose header is rewritten gets a freshly generated
       CRC and arrives as a valid frame.
     - high
     - Bad east frames of table exchanges are dropped and counted, never
       counted as received or given good status. West frames rewritten after a
       failed CRC leave with the new CRC inverted.
     - ``+test=errors`` (bad CRC injected in every frame kind both ways)
   * - C4
     - Two writes to one remote target hold all grantable rows, and the
       target waits for the data of the write that cannot be granted.
     - high
     - A second reserve of one full-size frame serves writes whose remote
       burst is open. They are granted first and may take a partial chunk.
     - ``+test=limits``, ``make model``
   * - C5
     - The entry could not hold a write's length and offsets exactly, nor the
       S_ID, nor a separate proxy RX_ID.
     - high
     - In part. Lengths and offsets are kept in 4-byte words (16 bits), the
       S_ID is matched through the login index, and the proxy RX_ID is formed
       from index and generation. Writes above 262,140 bytes or not a multiple
       of 4 bytes are not proxied, a stated limit.
     - ``+test=limits`` (writes of 262,140, 262,142 and 262,144 bytes),
       ``+test=disk``
