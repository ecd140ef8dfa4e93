Flow runs
=========

Every figure below was read from the run's own reports in ``build/flow/``.
Slack is the worst setup slack at the slow corner with 5% OCV, the
specification's uncertainties, scan flops and clock gates. Runs 1 to 3 time
ideal clocks, and later runs the built trees. Hold is the worst hold slack of
the flow's own timing with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Synthesized cells
     - Placed cells
     - Utilization
     - WNS core / div2 / div4 (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Record
   * - 1
     - first complete RTL, ``TAPE_STREAMS`` = 16
     - floorplan
     - 162,524
     - not placed
     - 49.2% (floorplan)
     - not timed after buffering
     - not timed
     - not run
     - not run
     - not run
     - ``r01-first-synthesis.rst``
   * - 2
     - ``TAPE_STREAMS`` = 8, 40-beat west FIFO, 16 grant slots
     - placement
     - 154,821
     - 159,949
     - 56.0%
     - -4.0 / -4.3 / +67.3
     - -52
     - not run
     - not run
     - not run
     - ``r02-first-placement.rst``
   * - 3
     - commit 2fe749a (engine queue credits, parked-frame bound)
     - placement
     - 152,123
     - 158,319
     - 56.0%
     - -33.6 / -6.5 / +176.9
     - -233
     - not run
     - not run
     - not run
     - ``r03-placement.rst``
   * - 4
     - commit 2fe749a; trees of commit 729c315
     - clock trees
     - 152,123
     - 170,080
     - 57.7%
     - -61.8 / -14.4 / +3.1
     - -272
     - +4.4 ps (10,490 hold buffers)
     - not run
     - not run
     - ``r04-clock-trees.rst``
   * - 5
     - commit 2fe749a; run 4's trees
     - detailed routing, not finished
     - 152,123
     - 170,082
     - 57.7%
     - -95.7 / -104.3 / -9.8 (global route)
     - -31,333 (global route)
     - -33.8 ps (global route)
     - 0
     - 49,380 after the first pass
     - ``r05-routing.rst``
   * - 6
     - commit 2fe749a; trees of commit 953b4b1
     - clock trees (tree stage only)
     - 152,123
     - not repaired
     - not read
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - ``r06-clock-entry.rst``
   * - 7
     - commit 2fe749a; flow of commit 7c3eb5a
     - fill and GDS after one detailed pass, sign-off
     - 152,123
     - 159,915
     - 57.4%
     - -70.3 / -97.3 / +99.4 (extracted)
     - -11,984 (extracted)
     - -16.0 ps (extracted)
     - 0
     - 43,078 after the first pass
     - ``r07-first-layout.rst``
   * - 8
     - commit 2fe749a; synthesis keeping register names (cd4c495)
     - detailed routing converged, finish, GDS and sign-off; ECO crashed and left out
     - 151,943
     - 158,501
     - 56.4%
     - -98.2 / -83.7 / +25.6 (extracted)
     - -29,968 (extracted)
     - -6.2 ps (extracted)
     - 0
     - 0 after 8 passes
     - ``r08-converged-route.rst``
   * - 9
     - commit 9752ec5 (placement D of the record)
     - placement
     - 152,820
     - 158,789
     - 55.9%
     - -3.0 / +2.6 / +140.6
     - -10
     - not run
     - not run
     - not run
     - ``r09-engine-timing.rst``
   * - 10
     - commit 31fb746 (frozen RTL, constant mask bit); flow to 36ad07b
     - detailed routing converged, threshold-voltage ECO, finish, GDS, views and sign-off
     - 153,149
     - 167,910
     - 58.5% (global route)
     - +8.2 / +0.2 / +23.5 (extracted, after the ECO; worst -12.0 before it)
     - 0 (extracted, after the ECO)
     - +3.3 ps fast, +23.7 ps slow (extracted, each corner alone)
     - 0
     - 0 after 6 passes; 58,785 at sign-off, the router's patches lost in the ECO
     - ``r10-closure.rst``
   * - 11
     - commit 31fb746; run 10's route, flow 6bb5434
     - ECO applied to the routed database, finish, GDS; probes
     - 153,149
     - 167,910
     - 58.5% (global route)
     - as run 10 (18 swaps)
     - 0
     - shift mode seen as the sign-off sees it: -11.4 ps slow
     - 0
     - not signed off (DRC and LVS found no GDS)
     - ``r11-shift-view.rst``
   * - 12
     - commit 31fb746; run 10's global routes, flow 1f4ab9e to c734532
     - shift hold buffers, detailed routing converged, ECO, finish, GDS, views and sign-off
     - 153,149
     - 167,914
     - 58.5% (global route)
     - +13.7 / +1.1 / +24.5 (extracted, after the ECO; worst -17.4 before it)
     - 0 (extracted, after the ECO)
     - func +3.4 ps fast, +24.2 ps slow; shift +3.4 ps fast, +9.5 ps slow (each corner alone)
     - 0
     - 0 after 7 passes
     - ``r12-shift-buffers.rst``
   * - 13
     - commit 31fb746; flow 27920de, from an empty build folder, no swap
     - every stage from synthesis, detailed route in the stepped schedule, ECO, finish, GDS, views and sign-off
     - 153,142
     - 167,914
     - not read in this run
     - +1.2, worst of the three clocks (sign-off, func, slow corner; per clock not read); -12.6 before the ECO
     - 0 (extracted, after the ECO)
     - func +2.1 ps fast, +25.4 ps slow; shift +2.1 ps fast, +9.6 ps slow (each corner alone)
     - 0
     - 0 after 7 passes, router peak 26.7 GB; sign-off failed electrical (6 pins 1.7 ps over the slew limit)
     - ``r13-route-memory.rst``
   * - 14
     - commit 31fb746; flow of run 13 with a fanout limit of 32
     - placement to global route, in a copy of run 13's folder
     - 153,142
     - 169,303 (global route)
     - 52.65% M2, 55.71% M3 (global-route usage)
     - +2.0 / +2.7 / +45.9 (global route, after its repair)
     - 0 (global route)
     - +15.2 ps slow (global route)
     - 0
     - not routed
     - ``r14-fanout-probe.rst``
   * - 15
     - commit 31fb746; flow 3668abf (fanout limit of 32), from an empty build folder, no swap
     - every stage from synthesis, detailed route in the stepped schedule, ECO, finish, GDS, views and sign-off
     - 153,142
     - 169,311
     - 57.9% (sign-off)
     - +2.8, worst of the three clocks (sign-off, func, slow corner); -0.5 before the ECO
     - 0 (extracted, after the ECO)
     - func +2.3 ps fast, +22.2 ps slow; shift +2.3 ps fast, +7.5 ps slow (each corner alone)
     - 0
     - 0 after 7 passes, router peak 26.8 GB; sign-off failed clocks (3 register clock pins 60.6 ps at TT, limit 60)
     - ``r15-fanout-signoff.rst``
   * - 16
     - commit 31fb746; flow of run 15 with the shift tree stage timing the gated registers
     - shift tree stage to the shift hold stage of global route, in a copy of run 15's folder, 4 threads
     - 153,142
     - 169,154 (global route)
     - 58.7% (global route)
     - worst +0.09 (global route, after its repair)
     - 0 (global route)
     - +15.8 ps slow; shift hold -11.9 ps fast (stage stopped)
     - 0
     - not routed
     - ``r16-shift-tree-probe.rst``
   * - 17
     - commit 31fb746; flow 10bfbab (leaf cut in the tree stage), in a copy of run 15's folder
     - tree stage onwards: detailed route in the stepped schedule, ECO, finish, GDS, views and sign-off
     - 153,142
     - 169,335
     - 57.9% (sign-off)
     - +8.5, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +4.3 ps fast, +21.8 ps slow; shift +4.3 ps fast, +8.7 ps slow (each corner alone)
     - 0
     - 0 after 4 passes, router peak 26.8 GB; SIGNOFF PASS, 28 checks
     - ``r17-leaf-split-signoff.rst``
   * - 18
     - commit 31fb746; flow 10bfbab at commit c782277, from an empty build folder, no swap
     - every stage from synthesis, detailed route in the stepped schedule, ECO, finish, GDS, views and sign-off; every database equal to run 17's
     - 153,142
     - 169,335
     - 57.9% (sign-off)
     - +8.5, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +4.3 ps fast, +21.8 ps slow; shift +4.3 ps fast, +8.7 ps slow (each corner alone)
     - 0
     - 0 after 4 passes, router peak 26.8 GB; SIGNOFF PASS, 28 checks
     - ``r18-empty-folder-signoff.rst``
   * - 19
     - commit 31fb746; flow of commit 323d193 (landing checks' stop after global placement, fast-corner ECO hold session), from an empty build folder, no swap
     - every stage from synthesis, detailed route in the stepped schedule, ECO, finish, GDS, views and sign-off; every database equal to run 18's
     - 153,142
     - 169,335
     - 57.9% (sign-off)
     - +8.5, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +4.3 ps fast, +21.8 ps slow; shift +4.3 ps fast, +8.7 ps slow (each corner alone)
     - 0
     - 0 after 4 passes, router peak 26.8 GB; SIGNOFF PASS, 28 checks
     - ``r19-current-flow-signoff.rst``
   * - 20
     - commit 31fb746; flow of commit f7bb974 on a new, slower machine, from an empty build folder, no swap
     - every stage from synthesis to the GDS with run 19's figures; stopped 9 minutes into the sign-off to give the machine to run 21
     - 153,142
     - 169,335
     - not read (sign-off stopped)
     - +8.5, worst of the three clocks (ECO, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +4.30 ps fast after the ECO's swaps (ECO's fast hold session)
     - 0
     - 0 after 4 passes, router peak 26.8 GB; sign-off not completed
     - ``r20-new-machine-rebuild.rst``
   * - 21
     - commit 31fb746; flow of commit bc92021 (ECO hold repaired to 8 ps), in a copy of run 20's folder, no swap
     - ECO, finish, GDS, views and sign-off on run 20's routed database
     - 153,142
     - 169,335
     - 57.9% (sign-off)
     - +8.5, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +8.1 ps fast, +21.8 ps slow; shift +8.1 ps fast, +8.7 ps slow (each corner alone)
     - 0
     - 0 after 4 passes, router peak 26.8 GB; SIGNOFF PASS, 28 checks
     - ``r21-eco-hold-margin-signoff.rst``
   * - 22
     - commit 31fb746; flow of commit c441ca2 (the release) on a new machine (AMD EPYC, 15 cores, 47 GB, no swap), from an empty build folder
     - GDS, and the sign-off's power check alone; trials A and B at global route from its placement
     - 153,142
     - 169,335 (15,443 hold buffers)
     - not read
     - +8.5, worst of the three clocks (ECO, func, slow corner)
     - 0 (extracted, after the ECO)
     - routed database with run 20's md5; power 79.729 mW
     - 0
     - 0 after 4 passes, router 51 min, largest resident set 27.4 GB; no full sign-off
     - ``r22-release-baseline.rst``
   * - 23
     - commit 31fb746; flow of commit f7816f6 (scan chains by clock leaf, shift hold per corner, margins 16/6 ps, HB cells), from an empty build folder
     - sign-off: SIGNOFF FAIL on equiv and rtl (a buffer shared with function moved by the reorder) and shift hold at SS
     - 153,142
     - 162,852 (8,948 hold buffers)
     - not read
     - +2.0, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +8.3 ps fast, +24.9 ps slow; shift +6.6 ps fast, -5.6 ps slow (each corner alone)
     - 0
     - 0 after 6 passes, router peak 27.1 GB; power 79.420 mW
     - ``r23-scan-order-attempt1.rst``
   * - 24
     - commit 31fb746; flow of commit ef240a7 (fast hold margin 12 ps, leaf order from the scan input, scan-input margin 45 ps at global route, ECO setup aim 9 ps), from an empty build folder
     - GDS; stopped in its sign-off after the flow's shift report read hold +5.36 ps at FF
     - 153,142
     - 156,273 (2,362 hold buffers)
     - not read
     - +10.7, worst of the three clocks (ECO, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +8.03 ps fast; shift +5.36 ps fast, +13.3 ps slow (flow's reports after the ECO)
     - 0
     - 0 after 8 passes, router 49 min, peak 26.2 GB (26.8 GB resident set)
     - ``r25-hold-buffer-release.rst``
   * - 25
     - commit 31fb746; flow of commit 433e19e (a shift-mode ECO session at the fast corner), in run 24's build folder, from the ECO's shift session on
     - sign-off: SIGNOFF PASS, 28 checks (release 1.5)
     - 153,142
     - 156,273 (2,362 hold buffers)
     - not read
     - +10.7, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - func +8.0 ps fast, +24.0 ps slow; shift +8.0 ps fast, +13.3 ps slow (each corner alone)
     - 0
     - power 79.344 mW, IR drop 2.04%
     - ``r25-hold-buffer-release.rst``
   * - 26
     - commit e94cac1 (repaired RTL); flow of commit 433e19e, from an empty build folder; restarted in its folder at commits a89dd0e, 6bbc5e6 and a46c37a
     - sign-off: SIGNOFF FAIL, slack 38 of 39 items (shift hold at FF -4.9 ps, ``scan_in[2]`` to ``u_fc_rx.pending[122]/SI``); the first two starts stopped at the shift hold stage at global route (GRT-0116, then -0.2 ps at a ring FIFO word)
     - 154,184 (synthesis report)
     - 157,749 (sign-off's clock check)
     - not read
     - +9.6, worst of the three clocks (sign-off, func, slow corner)
     - 0 (extracted, after the ECO)
     - sign-off: func +26.8 ps slow, +8.1 ps fast; shift +7.2 ps slow, -4.9 ps fast
     - none at global route (M2 53.02%, M3 55.33%); the fast shift stage's incremental route congested, the block routed again whole
     - 0 after 7 passes, router 1 h 35 min, peak 26.6 GB (27.2 GB resident set); sign-off DRC passed; power 79.463 mW
     - ``r26-functional-repairs.rst``
   * - 27
     - commit e94cac1 (repaired RTL); flow of commit ae8a745 (scan inputs timed on their own at global route), in a folder filled by ``make signoff`` at commit a46c37a from empty up to the global route
     - sign-off, 26 groups passed (slack 39 of 39), stopped in its routing check when memory ran short; no verdict
     - 154,184 (synthesis report)
     - 157,756 (sign-off's SLVT count)
     - not read
     - +1.35 at global route after repair (-29.38 before); ECO slow +9.23 ps after 10 swaps (-4.22 extracted)
     - not read
     - +7.4 ps at FF in both modes (sign-off's hold reports)
     - none at global route; the fast shift stage's incremental route congested, the block routed again whole (1,588,480 um)
     - 0 after 8 passes, router 1 h 59 min, peak 26.4 GB (27.0 GB resident set)
     - ``r27-scan-input-hold.rst``
   * - 28
     - commit 077aca4 (window commands held to their promised rows); flow of commit ae8a745, from an empty folder; second start at commit 0da8097 from the shift hold stage at global route
     - first start: ECO, stopped by its hold check (-6.70 ps func at FF, ``fc_rx_mask[2]`` to ``u_fc_rx.input_beat[2]``); second start: GDS, ECO hold +8.48 ps at FF; sign-off passed 18 groups (slack 39 of 39) and did not finish; third start (sign-off only, commit 622dd31): 23 groups passed, drc 3 of 3 among them, none failed, cut off by a machine stop; no verdict
     - 153,587 (synthesis report)
     - not finished
     - 56.6% after placement
     - 0.00 at global route after repair (-56.95 before)
     - not read
     - +7.93 ps func at global route; shift +2.99 ps fast after the stage's buffers
     - none at global route (M2 52.50%, M3 54.95%), 1,571,945 um
     - 0 after 7 passes, router 1 h 39 min, peak 26.5 GB (27.1 GB resident set)
     - ``r28-window-hold-rows.rst``
   * - 29
     - commit 65f8b63 (a window command holds a frame beyond its charge while the buffer has unpromised room); flow of commit 0da8097, from an empty folder, 12 threads, at commit f273782 (release 1.6)
     - sign-off: SIGNOFF PASS, 28 checks (release 1.6)
     - 154,733 (synthesis report)
     - 157,816 (census)
     - 56.6% after placement
     - +0.48 at global route after repair (-18.97 before); ECO slow +9.22 ps after 2 swaps (-0.66 extracted); sign-off +9.217 ps
     - 0
     - func +8.06 ps at FF, shift +5.41 ps at SS (sign-off)
     - none at global route (M2 52.81%, M3 55.23%), 1,574,032 um
     - 0 after 7 passes, router 44 min, peak 26.4 GB (27.0 GB resident set); sign-off DRC passed; power 79.463 mW
     - ``r29-window-hold-room.rst``
   * - 30
     - commit 9d6e9e1 (grant control counts each buffer row once, as used or as promised); flow of commit 0da8097, from an empty folder, 12 threads; second start at commit 9846f64 from the shift hold stage at global route
     - first start: stopped by the fast shift hold stage's check at global route (-6.1 ps at ``u_xtab_way1`` ``addr_in[1]`` after a whole-block reroute); second start: GDS, ECO setup +9.06 ps at SS, hold +7.06 ps at FF; sign-off passed 26 groups (slack 39 of 39, drc 3 of 3) and did not finish; cut off by a machine stop; no verdict
     - 154,918 (synthesis report)
     - 158,596 (clock check)
     - not read
     - +0.24 at global route after repair (-36.45 before); ECO slow +9.06 ps after 28 swaps (-30.41 extracted)
     - not read
     - func +19.67 ps at global route; shift +9.63 ps fast after the stage's two passes; ECO fast +7.06 ps
     - none at global route (M2 52.96%, M3 55.43%), 1,585,284 um
     - 0 after 8 passes, router 1 h 2 min, peak 26.4 GB (27.1 GB resident set)
     - ``r30-row-count-once.rst``
   * - 31
     - commit 9d6e9e1 (grant control counts each buffer row once); flow of commit 9846f64, from an empty folder, 12 threads, at commit 38bdfc8 (release 1.7)
     - sign-off: SIGNOFF PASS, 28 checks (release 1.7)
     - 154,918 (synthesis report)
     - 158,596 (census)
     - 56.7% after placement
     - +0.24 at global route after repair (-36.45 before); ECO slow +9.22 ps after 15 swaps (-32.48 extracted); sign-off +9.225 ps
     - 0
     - func +7.998 ps at FF, shift +7.998 ps at FF and +10.3 ps at SS (sign-off)
     - none at global route (M2 52.96%, M3 55.43%), 1,585,284 um
     - 0 after 7 passes, router 52 min, peak 26.4 GB (27.08 GB resident set); sign-off DRC passed; power 79.695 mW
     - ``r31-row-count-once-rebuild.rst``
   * - 32
     - RTL and flow of release 1.7; ``make gds`` from an empty folder, 12 threads, at commit 4f35712, then ``make signoff`` at commit 34c390f (partial-grant rounds of the bench)
     - sign-off: SIGNOFF PASS, 28 checks
     - 154,918 (synthesis report)
     - 158,596 (census)
     - 56.7% after placement
     - +0.24 at global route after repair (-36.45 before); ECO slow +9.06 ps (-30.41 extracted); sign-off +9.055 ps
     - 0
     - func +7.063 ps at FF, shift +7.076 ps at FF and +10.0 ps at SS (sign-off)
     - none at global route (M2 52.96%, M3 55.43%), 1,585,284 um
     - 0 after 8 passes, router 72 min 46 s with bench builds beside it, peak 26.4 GB (27.02 GB resident set); sign-off DRC passed; power 79.699 mW
     - ``r32-partial-grant-bench.rst``
   * - 33
     - grant tests with the deciding frame's promise returned (commit 1f12f5d); ``make gds`` from an empty folder, 12 threads, at commit 1f12f5d, again at commit 799370e (slew repair of the scan-input nets), then ``make signoff`` at commit 799370e
     - sign-off: SIGNOFF PASS, 28 checks; own checks stopped in the four-state run (Icarus 13 could not elaborate the RTL), so not a release
     - 155,748 (synthesis report)
     - 159,281 (census)
     - 56.9% after placement
     - +1.57 at global route after repair (-23.71 before); ECO slow +9.42 ps (-10.14 extracted); sign-off +9.42 ps
     - 0
     - func +7.056 ps at FF, shift +7.056 ps at FF and +3.1 ps at SS (sign-off)
     - none at global route (M2 53.14%, M3 55.58%), 1,591,930 um
     - first start: 0 after 5 passes, then the ECO's check stopped on a scan-input net's slew (377 ps); second start: 0 after 8 passes, router 41 min 46 s, peak 26.48 GB (27.12 GB resident set); sign-off DRC passed; power 79.722 mW
     - ``r33-grant-promise-return.rst``
   * - 34
     - RTL of 8ef005b (the grant tests of run 33 in a form that Icarus 13 elaborates); ``make gds`` from an empty folder, 12 threads, at commit 8ef005b, restarted at 0036e21 and 376562c
     - shift hold stage at global route, fast corner: stopped on GRT-0183, then GRT-0171 (no layout)
     - 156,194 (synthesis report)
     - not counted
     - not read
     - +1.04 at global route after repair (-43.87 before)
     - 0
     - func +10.50 ps at global route
     - none at global route (M2 52.94%, M3 55.65%), 1,595,326 um
     - not routed
     - ``r34-grant-rtl-icarus.rst``
   * - 35
     - RTL of 8ef005b; ``make gds`` from an empty folder, 12 threads, at commit 0318152 (whole-block routes in the shift hold stage at global route), then ``make signoff`` in the same folder (release 1.8)
     - sign-off: SIGNOFF PASS, 28 checks; every own check, failing case, view and layout report passed
     - 156,194 (synthesis report); 156,187 (sign-off)
     - 159,154 (sign-off, census)
     - 56.0% after placement
     - +1.04 at global route after repair (-43.87 before); ECO slow +10.55 ps (-24.31 extracted); sign-off +10.55 ps
     - 0
     - func +8.331 ps at FF, shift +8.331 ps at FF and +2.0 ps at SS (sign-off)
     - none at global route (M2 52.94%, M3 55.65%), 1,595,326 um; none after each of the shift hold stage's whole-block routes
     - 0 after 5 passes, router 43 min 38 s, peak 26.56 GB (27.20 GB resident set); sign-off DRC passed; power 79.797 mW
     - ``r35-shift-stage-whole-route.rst``
