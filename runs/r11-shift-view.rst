Run 11: the ECO on the routed database, and the shift mode's blind spot
======================================================================

Run 11 is run 10's routed database taken through the corrected ECO stage,
and a set of probes on the same database that decided how run 12 was built.
Flow of commit 6bb5434, build folder of run 10, 8 threads, 2026-12-22.

ECO applied to the routed database
----------------------------------

``make gds`` reran the ECO from run 10's routed database. Its sessions read
what run 10's had read (slow corner: setup -12.0 ps before, +0.24 ps after;
fast corner: hold -1.7 ps before), wrote 18 threshold swaps, and
``flow/eco_apply.tcl`` applied them to the routed database without
extraction:

.. code-block:: text

   18 ECO swaps applied to the routed database

The finish and GDS stages then ran on that database. A sign-off of its DRC
and LVS was started and did not run: the build link was moved to run 12's
folder before those checks opened the GDS, so they found no file. The
layout was not signed off; run 12 supersedes it.

Shift-mode hold: why the flow did not see the misses
----------------------------------------------------

Run 10's sign-off found hold misses of -11.4 ps and -9.2 ps (SS) at two SI
pins, from ``scan_in[7]`` and ``scan_in[6]`` to the first flops of the div4
and div2 chains; the flow's shift session had read +9.7 ps at worst. A probe
asked the flow's session for the path through the scan input buffer
(``report_checks -path_delay min -through scan_in_buffer_78/Y``) and got
``No paths found``, with the flow's own parasitics and with the sign-off's
SPEF alike. The cause is in the kit's clock gate cells: their CLK to GCLK arc
has the condition ``(ENA) + (!ENA * SE)``. In the shift mode scan_en holds SE
at 1, OpenSTA then passes no clock edge through the gate, and every register
behind the div2 and div4 gates has no clock in the flow's shift sessions.
The sign-off reads copies of the sequential libraries without that condition
on those arcs (10 arcs a library, one per ICG cell).

``flow/shift_session.tcl`` now makes the same run-time copies, loads one
corner a session and reads the shift constraints after the parasitics. On
this database it reads what the sign-off read:

.. code-block:: text

   reference register of clk_scan: u_data_buffer.rd_frame_words[6]$_DFFE_PP_/CLK
   slow: ring mean 328.3 ps (379 pins), others 326.6 ps (29969 pins)
   slow hold: worst slack -11.4 ps, 2 endpoints below 0, worst at u_wan_gearbox.wan_tx_port[3]$_SDFFE_PP0P_/SI

The old session counted 23,827 register clock pins besides the ring's; the
new one counts 29,969, the 6,142 more being those behind the div2 and div4
gates. The shift tree stage (``flow/open_shift.tcl``) still uses the old
session, so its shift-mode hold repair has not seen those registers in runs
10 and 12; moving it needs a run from the tree stage.

Probes: a buffer after detailed routing
---------------------------------------

Two probes tried to put the hold buffers into the routed database and route
only their nets.

1. ``global_route -start_incremental``, two BUFx2 inserted and legalized,
   ``global_route -end_incremental`` (4 nets without wires), then
   ``detailed_route``: pin access ran for every cell (9 minutes), track
   assignment took every wire (834,782 vertical and 618,504 horizontal),
   and the first pass held 20 GB when the probe was stopped: the router
   treats the whole block again.
2. The same, with the guides of every other net removed and
   ``-no_pin_access``: the router aborted in
   ``drt::io::GuideProcessor::coverPins`` on an assertion on its pin access
   table (``frPinAccess``). Since two changes were made at once, whether
   removing the guides alone would route only the four nets is not known.

The buffers therefore go in before detailed routing, on the global routes
(stage ``groute_shift``, run 12).

A third way was looked at first and dropped: a swap of the scan input buffer
(BUFx2) for the hold cell of the same width (HB2xp67), which adds 23.5 ps at
SS and 12.7 ps at FF. Its output pin covers x 0.202 to 0.252 um where the
BUFx2's covers 0.145 to 0.252 um, and the router's via on ``scan_in_buffer_67``
sits at x 0.139 to 0.157 um, over the hold cell's internal M1; the swap would
short that via.

Probe: the router's window size and its memory
----------------------------------------------

The router holds a group of windows in memory until the whole group is
done. Run 10's log shows four groups a pass (the violation count moves at
30, 60, 80 and 100%), each rising to 30 to 48 GB. A probe routed run 10's
global routes with the first pass alone in windows of 5 global-routing cells
instead of 7 (``detailed_route -single_step_dr``, then
``drt::detailed_route_step_drt 5 0 3 8 0 8 0.95 1 1``), at 8 threads, beside
other sessions. The groups came about every 10% of the pass, twice as often,
but their peaks were no lower:

.. list-table::
   :header-rows: 1

   * - Windows
     - Peaks of the first groups (resident, sampled)
     - Pass progress
   * - 7 cells (run 10)
     - 29.8, 40.5, 36.9, 28.8 GB
     - whole pass
   * - 5 cells (probe)
     - 28.8, 30.8, 32.7, 35.2 GB
     - first 60%, then stopped

The number of windows in a group thus seems capped, and a window's memory
falls far less than its area. The probe did not try larger windows, which
this reading suggests might lower the peak, nor a complete route with a
changed schedule; no option of ``detailed_route`` sets the group's size.

What run 12 takes from this
---------------------------

- the shift session of ``flow/shift_session.tcl`` for the new stage
  ``groute_shift`` and for the shift report after the ECO;
- hold buffers at SI pins before detailed routing;
- the ECO as in commit 6bb5434, its swaps applied to the routed database.
