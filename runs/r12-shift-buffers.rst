Run 12: scan input hold buffers before routing, a new route and ECO
===================================================================

Run 12 starts from run 10's global routes (``5_1_groute.odb``, RTL of
commit 31fb746, flow unchanged up to that stage), adds shift-mode hold
buffers at SI pins, and routes, repairs and signs off again. Flow of commits
1f4ab9e (shift stage), d597d83 and c734532 (ECO), build folder started from
a copy of run 10's, 8 threads, 2026-12-22.

Shift-mode hold buffers on the global routes
--------------------------------------------

The new stage ``groute_shift`` (``flow/groute_shift.tcl``) times the shift
mode one corner a session, with the clock gates timed as the sign-off times
them (``flow/shift_session.tcl``, see run 11), on the global routes'
parasitics. It puts a BUFx2 (RVT) in front of each SI pin below 10 ps of
hold slack, or below 30 ps on a path from a scan_in port:

.. code-block:: text

   slow: reference register of clk_scan: u_fc_rx.pending[8]$_DFFE_PP_/CLK
   round 1: u_engine.u_pipeline.decision_data[9]$_SDFF_PN0_/SI at 9.7 ps from scan_in[6]
   round 1: u_wan_gearbox.wan_tx_port[3]$_SDFFE_PP0P_/SI at 11.7 ps from scan_in[7]
   fast: reference register of clk_scan: u_east_sched.u_regen.tail_beat[7]$_DFFE_PP_/CLK
   round 1: u_data_buffer.next_row[32][5]$_DFFE_PP_/SI at 10.0 ps from u_data_buffer.next_frame[15][3]$_DFFE_PP_/QN
   round 1: u_wan_gearbox.wan_tx_port[3]$_SDFFE_PP0P_/SI at 12.4 ps from scan_in[7]

Four buffers in all (two on ``wan_tx_port[3]``). On the global routes the
two scan inputs read +9.7 and +11.7 ps where the sign-off had read -9.2
and -11.4 ps on run 10's extracted wires, so the 30 ps margin on port paths
was needed to catch them. The first try of the stage, with a 10 ps margin
everywhere, caught only ``scan_in[6]`` and was stopped; a second try had
crashed in ``insert_buffer`` (floating point exception in
``dpl::Opendp::pointOffMacro``) until the detailed placer was set up with
every cell locked. One start of the detailed router was left running from
a stopped ``make`` beside the next one, both writing the same log; both were
stopped and the route was started again alone.

The stage's final guard, which stops it on a negative slack, reads the first
path group's worst path and not the worst of all groups (the same fault as
the ECO's first version below). It is left as it was, since a change to it
reruns the detailed route; the shift report after the ECO and the sign-off
time every path.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations
     - 42,416
     - 5,264
     - 3,225
     - 94
     - 11
     - 11
     - 0
   * - Minutes
     - 22.7
     - 25.9
     - 13.9
     - 6.1
     - 0.4
     - 0.1
     - 2.2

1 hour 11 minutes after 9.5 minutes of pin access; 1 h 22 min 48 s in all
(``/usr/bin/time -v``). 1,241,036 um of wire (M3 438,735 um, M4 319,992 um),
1,865,599 vias. The router's peak was 47,758 MB and the largest resident set
48,903,808 kB, as in run 10; the swap held up to about 2 GB at the peaks
(sampled every 20 s).

ECO
---

The first ECO of this route, with the flow of commit 1f4ab9e, ended at setup
-0.39 ps (slow) and hold -2.11 ps (fast): one round of setup swaps (41)
left an endpoint that had passed before it, and the hold repair stopped
before the launching register of ``u_engine.u_pipeline.counts[3]``, whose
only other cell was RVT already. Commit d597d83 repairs setup in rounds,
lets the hold repair swap the launching register last, and adds a session
that times the slow corner again after the fast corner's hold swaps. Its
first run did no setup round, since its guard read the first path group's
worst path (+548.9 ps) instead of the worst of all; commit c734532 sorts by
slack. The ECO then read:

.. code-block:: text

   slow, before: worst slack max -17.41, tns max -214.18
   setup round 1: 33 endpoints below 1.0 ps, 46 swaps
   setup round 2: 2 endpoints below 1.0 ps, 2 swaps
   slow, after: worst slack max 1.12, worst slack min 24.24
   fast: hold: u_engine.u_pipeline.u_grants.reserve_hit$_SDFF_PP0_ to SDFHx1_ASAP7_75t_R for u_engine.u_pipeline.counts[3]$_SDFF_PP0_/D (-2.1 ps)
   fast: 4 hold swaps, worst slack min 3.41
   slow again, after the fast swaps: worst slack max 1.12, 0 swaps
   42 ECO swaps applied to the routed database

The finish stage read setup +13.7 / +1.1 / +24.5 ps on core, div2 and div4
(slow). The shift-mode sessions on the result:

.. code-block:: text

   slow: ring mean 328.0 ps (379 pins), others 326.1 ps (29969 pins)
   slow hold: worst slack 9.5 ps, 0 endpoints below 0
   fast: ring mean 198.0 ps (379 pins), others 213.2 ps (29969 pins)
   fast hold: worst slack 3.4 ps, 0 endpoints below 0

Router memory probe with larger windows
---------------------------------------

While the ECO ran, the memory probe of run 11 was repeated with windows of
14 global-routing cells (first pass alone, 6 threads, beside the ECO
sessions). The router's own figure after the pass:

.. code-block:: text

   Completing 100% with 19447 violations.
   [INFO DRT-0267] cpu time = 02:29:53, elapsed time = 00:26:15, memory = 3816.88 (MB), peak = 25087.66 (MB)

against a peak of 47,476 MB and 42,416 violations after this run's own
first pass with the stock 7-cell windows. Larger windows thus halve the
peak of that pass. A complete route this way needs the router's whole pass
schedule written out with ``drt::detailed_route_step_drt``; that was not
tried, and the route memory stays open.

Sign-off
--------

``make signoff`` (commit c734532, the build of this run, pending list with
the route memory row alone) ran the sign-off with ``--record`` beside the own
checks and the views, and the sign-off passed in 1 hour 13 minutes:

.. code-block:: text

   SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock, size, structure, design, placement, bench, grid, equiv, coverage, lvs (7 of 7),
         gatesim, power, rtl (7 of 7), mutants, crossings, drc (3 of 3), electrical (13 of 13),
         parasitics, slack (39 of 39), corners, ir, macros, constrained, exceptions, clocks,
         sdc, routing (5 of 5, 3,099 s), goals
   N/A   record: 17 figures were written to runs/signoff.csv, not compared

Its figures (``build/signoff/twa_top/report.json``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +1.1
     - +24.2
   * - func
     - TT
     - +266.6
     - +17.9
   * - func
     - FF
     - +341.7
     - +3.4
   * - shift
     - SS
     - +6,607.1
     - +9.5
   * - shift
     - TT
     - +6,937.3
     - +9.2
   * - shift
     - FF
     - +7,117.5
     - +3.4

Power 79.5 mW on the bench's workload window (21.3 mW of it the SRAMs'
Liberty and stated figures), IR drop 2.12% (14.9 mV) on the worse rail,
167,914 placed cells, 1,236,135 um of wire, clock slew 58.0 ps. The
routing check passed where run 10's had 58,785 markers, and DRC and LVS
passed where run 10's broke five rules and 30 wire ends: the patches that
the routed database keeps now reach the GDS.

Own checks
----------

In the same ``make signoff``, every rule of ``flow/check_clocks.tcl`` passed
on the final database:

.. code-block:: text

   PASS insertion clk_core: latest arrival 317.0 ps at slow, 223.5 ps at fast, 255.6 ps at typical, at most 350
   PASS insertion clk_div2: latest arrival 321.5 ps at slow, 208.5 ps at fast, 247.1 ps at typical, at most 420
   PASS insertion clk_div4: latest arrival 304.7 ps at slow, 199.2 ps at fast, 236.1 ps at typical, at most 420
   PASS skew clk_core: 42.3 ps at slow, 35.8 ps at fast, 37.9 ps at typical, at most 80
   PASS skew clk_div2: 31.5 ps at slow, 25.3 ps at fast, 26.5 ps at typical, at most 80
   PASS skew clk_div4: 20.7 ps at slow, 16.7 ps at fast, 17.8 ps at typical, at most 80
   PASS skew clk_ring: 5.2 ps at slow, 5.1 ps at fast, 4.9 ps at typical, at most 80
   PASS crossing skew clk_core to clk_div2: worst pair 33.5 ps at slow, 31.3 ps at fast, 24.2 ps at typical, at most 80, over 7909 register pairs
   PASS crossing skew clk_div2 to clk_core: worst pair 37.6 ps at slow, 36.4 ps at fast, 29.9 ps at typical, at most 80, over 9136 register pairs
   PASS crossing skew clk_core to clk_div4: worst pair 20.3 ps at slow, 19.6 ps at fast, 16.4 ps at typical, at most 80, over 2901 register pairs
   PASS crossing skew clk_div4 to clk_core: worst pair 17.2 ps at slow, 22.7 ps at fast, 18.6 ps at typical, at most 80, over 2065 register pairs
   PASS SLVT share: 4.0% of 167914 standard cells, at most 32% (217888 taps, fillers and decaps left out)
   PASS outline: 232.74 x 255.96 um, height 1.100 times the width, 1.0 to 1.3

The scan shift simulation flushed all eight chains of the final netlist
(30,338 scan flops), the four-state, divider-phase and fc_tx checks passed,
and each bad case failed as it should. ``make views`` wrote the views; the
arc check, now without an exemption for ``wan_rx_sof``, passed on all six
models, and both SDCs are byte-equal to ``constraints/``. The crossing skew
report of this run is committed as ``runs/r12-crossing-skew.rpt``, a copy of
the generated file.

What this run does not show
---------------------------

- It did not start from an empty build folder: it started from a copy of
  run 10's, whose stages up to global routing were built from an empty
  folder by the same committed scripts (their input stamps were unchanged),
  and ran from the new stage ``groute_shift`` on.
- The machine had 40 GB of swap, added by hand, and the router peaked at
  47.8 GB on its 47 GB: the route memory aim (below 40 GB without swap) is
  not met, so ``make signoff`` on a machine without swap is not shown to
  pass.
- The margins are thin: setup +1.1 ps (func, SS) and hold +3.4 ps (func and
  shift, FF).
- The shift tree stage (``flow/open_shift.tcl``) still times the shift mode
  without the registers behind the div2 and div4 gates.
