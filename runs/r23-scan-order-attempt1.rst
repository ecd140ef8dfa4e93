Run 23: scan chains by clock leaf and hold repaired per mode, first attempt
==========================================================================

Run 23 is ``make signoff`` at commit f7816f6, 8 threads, from an empty
build folder, on the machine of run 22 (AMD EPYC, 15 cores, 47 GB, no
swap), 2026-12-23, started 21:31. It is the first attempt at the release
that takes the hold buffer waste out of the layout. Its changes against the
release flow (commit c441ca2, measured in run 22):

- the chains are ordered again after detailed placement and, by clock leaf,
  after the trees (``flow/scan_order.tcl``);
- the shift tree stage sizes the ring's scan clock delay only, and a shift
  hold stage repairs the shift mode's hold one corner a session with the
  clock gates timed as the sign-off times them (``flow/shift_hold.tcl``), so
  the registers behind the div2 and div4 gates are repaired in the shift
  mode too;
- the func-mode hold repairs leave the SI pins to the shift hold stages;
- the hold repairs may use the RVT HB delay cells;
- margins of 16 ps (fast) and 6 ps (slow) from the hold drift of run 22
  (``flow/hold_margins.tcl``): at the fast corner the 8 ps aim plus the
  worsening that 1 endpoint in 1000 saw;
- the shift hold stage at global route also buffers SRAM inputs.

Beside the run, in its build folder and with the same scripts as the make
rules, the census lists of the stage databases, the congestion picture and
the path reports were written as soon as their databases existed, so that
``make signoff`` found them up to date; the census itself, which reads the
sign-off's power table, ran inside ``make signoff``.

Stages
------

.. code-block:: text

   stage (end time)                         run 23                            run 22 (release flow)
   placement (22:03)                        scan links 67,924 -> 41,483 um    -
   clock trees, leaf order (22:08)          29,317 of 30,330 links in a leaf  20,549 in the final layout
                                            link wire 51,204 um
   ring scan clock delay (22:11)            12 x BUFx2 SLVT, gap <= 31.1 ps   12 x BUFx2 SLVT
   shift hold, slow, margin 6 ps (22:13)    735 HB4xp67                       -
   shift hold, fast, margin 16 ps (22:16)   8,200 HB4xp67                     9,757 BUFx2 (both corners, 15 ps)
   setup stage, slow, margin 6 ps (22:19)   0                                 1,182 BUFx2 (15 ps)
   hold stage, fast, margin 16 ps (22:21)   4 HB4xp67                         4,501 BUFx2 (15 ps)
   global route (22:25)                     setup +1.45 ps, hold +21.31 ps,   +2.03 / +15.20 ps,
                                            no overflow, 1,569,566 um         no overflow, 1,585,860 um
   shift hold at global route (22:29)       1 SI pin (slow); 7 SRAM inputs    2 + 1 SI pins
                                            and 1 SI pin (fast)
   detailed route (23:25)                   0 violations after 6 passes,      0 after 4 passes,
                                            55:57, 27.1 GB                    51:41, 27.4 GB
   ECO (23:45)                              1 hold swap (7.9 ps at the fast   9 hold swaps (7 endpoints
                                            corner); setup +2.04 ps at the    below 8 ps), setup +8.53 ps
                                            slow corner, above the ECO's aim
                                            of 1 ps, so no setup swap

Result
------

**SIGNOFF FAIL twa_top: 25 passed; failed: equiv, rtl, slack; not
applicable: frozen, antenna, rebuilt, levels, faults, record.** ``make
signoff`` took 3 h 17 min (largest resident set 27.1 GB, the router's) and
exited 1 on the sign-off; every own check, failing case, view check and the
layout reports passed. Its ``--record`` rewrote ``runs/signoff.csv`` in the
run's checkout only: that file stays the signed-off release's.

- **equiv and rtl**: the final netlist's ``u_data_buffer.next_row[234][2]``
  (and, against the synthesized netlist, ``rd_next_row[2]``) has another
  next state than the RTL's. The leaf order's first pass, after placement,
  moved the buffer chain that led to ``scan_out[2]`` onto the chain's new
  last register, but the chain's first buffer (``place33170``, from
  placement's repair) also fed two functional pins of the old last
  register, ``u_data_buffer.next_row[234][2]``. Commit bc184e7 moves only
  the buffers whose input net feeds nothing else, and makes the reorder stop
  when any input pin (SI pins aside) or output port is fed from another
  cell than before; on this run's placement the old logic now stops it on
  exactly those two pins.
- **slack**: shift-mode hold at SS -5.6 ps from ``scan_in[5]`` to
  ``u_ring_node.u_request_fifo.storage[0][10]/SI``, the ring chain's new
  first register (1 endpoint of 61,580). The shift mode's worst hold is
  +2.6 ps at TT and +6.6 ps at FF, the latter on the same path (the run's
  path report). The shift stage at global route buffers a port's path only
  below 30 ps, and run 22's drift table gives the ring's registers up to
  31.6 ps of worsening at the slow corner in the shift mode.

Figures of the sign-off, release (run 21's sign-off, run 22's rebuild)
beside run 23:

.. code-block:: text

   figure                                release          run 23
   setup func SS / TT / FF (ps)          +8.5/+217/+299   +2.0/+208.3/+293.8
   hold func SS / TT / FF (ps)           +21.8/+17.2/+8.1 +24.9/+18.0/+8.3
   hold shift SS / TT / FF (ps)          +8.7/+8.8/+8.1   -5.6/+2.6/+6.6
   power on the workload (mW)            79.729           79.420
     internal / switching / leakage      61.445/15.938/1.146   61.220/15.855/1.145
   IR drop (worse rail)                  2.13%            2.04%
   standard cells                        169,335          162,852
   hold buffers, all stages              15,443           8,948
   SLVT share                            4.50%            4.69%
   insertion core/div2/div4, slow (ps)   314.9/321.7/301.6  309.7/318.6/300.8
   skew core/div2/div4/ring, slow (ps)   41.3/32.7/17.9/6.6 38.8/29.3/16.2/6.3
   detailed route                        4 passes, 27.4 GB  6 passes, 27.1 GB

Census of run 23's final layout (``make census`` in the run):

.. code-block:: text

     logic (synthesized)                                       108743
     registers and clock gates                                  30350
     clock tree buffers                                          1259
     hold buffers: shift hold stage, shift mode, slow corner      735
     hold buffers: shift hold stage, shift mode, fast corner     8200
     hold buffers: hold stage, func mode, fast corner               4
     hold buffers: global route, shift mode, slow corner            1
     hold buffers: global route, shift mode, fast corner            8
     other repair buffers and gate clones: placement            12074
     other repair buffers and gate clones: setup stage             37
     other repair buffers and gate clones: global route            34
     port buffers                                                1407
     all hold buffers                                            8948
     standard cells                                            162852
     SLVT share of standard cells                                4.69%

     links within one clock leaf                                29317 (of 30330)
     links within one leaf with a buffer                         5838
     links across leaves with a buffer                            566
     buffers on links                                            6407

   Power by group in mW (sign-off's instance table, without power.macro_mw)
     group                      internal    switching      leakage        total
     clock tree                    5.488       10.169        0.034       15.691
     registers                    33.611        0.547        0.079       34.237
     hold buffers                  0.078        0.102        0.000        0.181
     other combinational           3.129        4.735        0.129        7.993
     SRAMs                        18.914        0.302        0.902       20.119
     all                          61.220       15.855        1.145       78.220

Against the job's targets this attempt gives: hold buffers 8,948 against at
most 7,722 (half the release's 15,443), missed; standard cells 162,852,
6,483 fewer, which is the 6,495 hold buffers removed less 12 more repair
cells; power 79.420 mW, below 79.729; setup at SS +2.0 ps against +8.5,
missed; hold at FF +8.3 (func) and +6.6 ps (shift) against +8, the shift
mode missed; and the sign-off failed. So it is no release.

Why the hold buffers stayed many: the fast corner's margin of 16 ps lies
above the slack that most links within one leaf have on the placement
estimates. At 16 ps the fast shift session inserted 8,200 cells; trial C
(below) inserted 1,585 at 12 ps, and trial B 2,286 at 13 ps. 5,838 of the
final layout's 29,317 links within one leaf carry a buffer.

Why setup fell: global route read +1.45 ps (release +2.03), and the
detailed route came out at +2.04 ps at the slow corner, above the ECO's
setup aim of 1 ps, so the ECO swapped nothing for setup. The release's
route had come out at +8.53 ps with the same aim.

Trial C at global route
-----------------------

In the trial folder of run 22, at 4 threads (so not comparable cell for
cell with the 8-thread runs), the flow of commit f7816f6 with margins of
12 ps at the fast corner (the 8 ps aim plus the worsening that 1 endpoint
in 100 saw), from the tree stage through the shift stage at global route:
735 (shift, slow) + 1,585 (shift, fast) + 1 (func, fast) HB4xp67 cells and
27 BUFx2 at global route, 20 of them in front of SRAM inputs: 2,348 hold
cells. Global route: setup +1.59 ps, no overflow; shift hold after the
global route stage's buffers +11.91 ps (slow) and +8.00 ps (fast). Trial C
ran the reorder before the fix of commit bc184e7.

Next attempt
------------

The second attempt needs, from one ``make signoff`` in an empty folder:
the fixed reorder (commit bc184e7); the fast margin of trial C or another
that the drift table supports; a repair of the ring chain's scan_in path
that covers the ring's drift in the shift mode; and the ECO's setup aim
raised to the release's +8.5 ps, which its threshold swaps can reach with
the SLVT share at 4.7% of a 32% limit.

Files: ``runs/r23-paths-func-slow.rpt`` (20 worst setup endpoints at SS and
the worst setup path of each clock), ``runs/r23-paths-func-fast.rpt`` and
``runs/r23-paths-shift-fast.rpt`` (20 worst hold endpoints at FF and the
worst hold path), ``runs/r23-paths-shift-slow.rpt`` (shift setup at SS),
all written by ``flow/path_report.tcl`` from the run's ``6_final.spef``;
``runs/r23-groute-congestion.png``, written by
``flow/congestion_figure.tcl`` from the run's ``5_1_groute.odb`` and
reduced to 64 colours, with the SRAMs outlined in white.
