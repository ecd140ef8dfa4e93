Run 31: the row counting of commit 9d6e9e1, built again from an empty folder
===========================================================================

Run 30 laid out the RTL of commit 9d6e9e1 to GDS, but its machine stopped
during the sign-off, and the build folder did not survive on the machine
that replaced it (``r30-row-count-once.rst``). Run 31 is ``make signoff
THREADS=12`` in an empty build folder at commit 38bdfc8, started at 18:56
on a machine of 15 cores and 47 GB without swap, with nothing else
running beside it. Commit 38bdfc8 holds the RTL of commit 9d6e9e1 and the
flow of commit 9846f64, whose shift hold stage buffers again after a
whole-block global route.

Stages
------

Synthesis ended at 19:06, the scan stage at 19:10, placement at 19:27, the
trees at 19:41, the global route at 19:45, the shift hold stage at 19:51,
the detailed route at 20:43, the ECO at 20:57 and the GDS at 21:03. Up to
the shift hold stage every figure that the stages print equals run 30's:

.. code-block:: text

                                              run 30                    run 31
   synthesized cells (synthesis report)       154,918                   154,918
   setup after placement, slow                -352.06 ps                -352.06 ps
   placement stage: cells, utilization        not read                  161,645, 56.7%
   tree stage's hold buffers                  7                         7
   setup at global route, before / after      -36.45 / +0.24 ps         -36.45 / +0.24 ps
   func hold at global route                  +19.67 ps                 +19.67 ps
   global route wirelength, overflow          1,585,284 um, none        1,585,284 um, none
   shift hold stage at global route, slow     3 flops, +19.99 ps        3 flops, +19.99 ps
   shift hold stage at global route, fast     274 flops, +9.63 ps       274 flops, +9.63 ps

The fast shift hold stage ran both passes in one start, since commit
9846f64 was in place from the beginning. From the detailed route on the two
runs part: run 30's detailed route started from the databases of its
second start, and the flow does not repeat to the byte from the tree stage
on.

Detailed routing ended with 0 violations after 7 passes (29,140 after the
first, 470, 11, 3, 2, 1 and 0), in 52 min 1 s of wall time at the stage's
fixed 8 threads, router peak 26.4 GB, largest resident set 27.08 GB
(``/usr/bin/time -v``), no swap; wirelength 1,259,041 um.

.. code-block:: text

                                 run 30                    run 31
   ECO slow, setup before/after  -30.41 / +9.06 ps         -32.48 / +9.22 ps
   ECO slow, hold                +22.09 ps                 +24.52 ps
   ECO fast, hold before/after   -2.34 / +7.06 ps          -1.43 / +7.78 ps (84 swaps kept)
   ECO shift, hold before/after  +4.56 / +7.08 ps          +7.02 / +8.00 ps (3 swaps)
   ECO hold check, every swap    not read                  +8.00 ps, one endpoint below 8 ps
   ECO check, slow setup         +9.05 ps                  +9.22 ps, 0 swaps

The slow session kept 15 swaps. The fast session's last endpoints are again
the proxy queue's and the command queue's D pins, fed straight from the
pipeline's ``proxy_data`` and ``wb_command0`` registers, whose launching
flops it swaps to RVT; with the shift session's swaps in place the hold
check reads +8.00 ps as printed, with one endpoint a fraction of a
picosecond below the 8 ps aim.

Sign-off
--------

The sign-off (``signoff run --record`` with 12 jobs, beside the own checks
and the views) started at 21:03 and ended at about 22:00::

   SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

                                      run 29 (release 1.6)     run 31 (release 1.7)
   setup func SS / TT / FF            +9.217 / +207.1 / +294.2  +9.225 / +255.7 / +324.2 ps
   hold func SS / TT / FF             +26.2 / +17.4 / +8.1      +34.1 / +18.0 / +7.998 ps
   hold shift SS / TT / FF            +5.4 / +7.1 / +8.1        +10.3 / +10.8 / +7.998 ps
   IR drop VDD / VSS                  2.10% / not read          1.99% / 1.98%
   power on the workload (TT)         79.463 mW                 79.695 mW
   standard cells / hold buffers      157,816 / 2,366           158,596 / 2,751
   synthesized cells (sign-off)       154,726                   154,911
   lines / branches covered           99.41% / 98.90%           99.42% / 98.92%
   mutants, all / control             28 of 30 / 20 of 20       28 of 30 / 20 of 20
   east / west bits per core cycle    126.85 / 127.07           126.60 / 126.88
   wirelength (sign-off)              1.24971e6 um              1.25904e6 um

The worst hold at FF, in both modes, is
``u_engine.u_pipeline.proxy_data[28]`` (LVT) through one RVT gate to
``u_engine.u_proxy_queue.storage[5][28]``, a crossing from div2 to core.
The ECO's fast session made no swap on it; it walks its list of endpoints
below 8 ps once, and the later swaps left this one at 7.998 ps, 0.002 ps
under the flow's aim. The worst shift hold at SS is now a ring data input,
``ring_in_data[15]`` to ``u_ring_node.capture_data_high[15]``, at +10.3 ps.
The bench's east throughput fell from 126.85 to 126.60 bits per core cycle
with the new row counting, still above the 126 that the specification
asks.

Own checks in the same make: insertion delay 313.6 / 304.0 / 305.8 ps core
/ div2 / div4 (slow), skew 38.9 ps core, 25.7 div2, 22.2 div4, 6.3 ring
(slow), worst register pair of a crossing 39.8 ps (div2 to core, fast),
every connected pair timed, SLVT 4.3% of 158,596 standard cells
(``runs/r31-crossing-skew.rpt``); scan shift of every chain on the final
netlist passed; the four-state run, the divider phase run and the fc_tx
handshake check passed, and each failing case failed as it should. The
worst paths are in ``r31-paths-func-slow.rpt``, ``r31-paths-func-fast.rpt``,
``r31-paths-shift-slow.rpt`` and ``r31-paths-shift-fast.rpt``
(``flow/path_report.tcl``). The census (``make census``) counts 2,751 hold
buffers: 763 and 1,677 of the shift hold stage at the slow and fast
corners, 7 of the tree's hold stage and 304 of the shift hold stage at
global route.
