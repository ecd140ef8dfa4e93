Run 22: the released layout measured, and the causes of its hold buffers
=========================================================================

Run 22 is ``make gds`` at commit c441ca2, the released flow, from an empty
build folder, 8 threads, on a machine of 15 cores (AMD EPYC) and 47 GB
without swap, 2026-12-23. It took 2 h 01 min (``/usr/bin/time -v``: largest
resident set 27.4 GB, the detailed router's, which ran 51 min). Its routed
database has run 20's md5 (ebbee95773a3276e2ad4bcec13a74493), so the stages
up to detailed routing repeat exactly across the two machines. The sign-off's
power check alone then ran on its final database
(``signoff run signoff/twa_top.toml --only power``), for the power by group.
The figures below are this release's baseline for run 23.

Cell census
-----------

``flow/census.tcl`` on lists written by ``flow/census_dump.tcl`` from each
stage's database; a cell is put to the first stage whose database has it,
and its stage and name give its kind. The stages of the released flow were
given as ``synth=2_1_floorplan pdn=2_4_pdn scan=2_5_scan place=3_place
tree=4_1_tree shift_tree=4_2_shift setup=4_3_setup hold=4_cts
groute=5_1_groute shift_slow=5_1_shift_slow shift_fast=5_1_shift
route=5_2_route eco=5_3_eco final=6_final``. The census stops on a cell that
no rule fits: renaming one hold buffer of the hold stage in the lists
(``hold47160`` to ``renamed_hold47160``) stopped it with "cell
renamed_hold47160 (BUFx2_ASAP7_75t_R), first seen at stage hold, fits no
kind" (exit 1); ``make census-bad`` repeats this on every build. Its first
runs on this layout also stopped, on the tree builder's dummy loads
(``clkload*``) and on placement's gate clones (``clone*``), which now have
rules of their own.

.. code-block:: text

   Standard cells of the final layout by kind (taps, fillers, decaps and SRAMs apart)
     logic (synthesized)                                       108743
     registers and clock gates                                  30350
     clock tree buffers                                          1259
     hold buffers: tree stage, shift mode, both corners          9757
     hold buffers: setup stage, func mode, slow corner           1182
     hold buffers: hold stage, func mode, fast corner            4501
     hold buffers: global route, shift mode, slow corner            2
     hold buffers: global route, shift mode, fast corner            1
     other repair buffers and gate clones: placement            12080
     other repair buffers and gate clones: setup stage             17
     other repair buffers and gate clones: global route            36
     port buffers                                                1407
     all hold buffers                                           15443
     standard cells                                            169335
     SLVT share of standard cells                                4.50%
     taps                                                        7155
     fillers                                                    98097
     decaps                                                    112449
     SRAMs                                                          7

   Shift mode chain links (register to register)
     links                                                      30330
     links within one clock leaf                                20549
     links within one leaf with a buffer                         3620
     links across leaves                                         9781
     links across leaves with a buffer                           6629
     buffers on links                                           11050
     buffers from scan_in ports to the first registers             29

The 169,335 standard cells are the README's figure. A third of the chain
links cross from one clock leaf to another, and two thirds of those carry a
buffer; of the links within one leaf, one in six does, since the stages'
margin of 15 ps exceeds the slack of many links with no skew at all.

Power on the workload
---------------------

The sign-off's power check alone on this run's final database
(``signoff run signoff/twa_top.toml --only power``, SIGNOFF PARTIAL, the
power check passed): **79.729 mW**, internal 61.445, switching 15.938,
leakage 1.146 mW; by the sign-off's own groups clock 15.730, sequential
34.206, combinational 8.471, macro 21.321 mW. The census sums the check's
table of instances (``power/instances.tsv``) by its own kinds:

.. code-block:: text

   Power by group in mW from the sign-off's table of 387043 instances (power/instances.tsv)
   (the table leaves out the sign-off's power.macro_mw, which its total adds)
     group                      internal    switching      leakage        total
     clock tree                    5.489       10.175        0.034       15.698
     registers                    33.610        0.525        0.078       34.214
     hold buffers                  0.293        0.275        0.002        0.569
     other combinational           3.139        4.659        0.129        7.926
     SRAMs                        18.914        0.304        0.902       20.121
     all                          61.445       15.938        1.146       78.529

The table's sums of internal, switching and leakage power are the
check's figures; its total is the check's less 1.2 mW, the 0.2 mW that the
configuration adds to each of the six fakeram_256x128 macros. The hold
buffers draw 0.57 mW, 0.7% of the block, although they are 9% of its cells:
11,050 of them sit on chain links, each a small load (one SI pin) on a
register output.

Causes of the fast corner's func-mode hold buffers
--------------------------------------------------

``flow/hold_endpoints.tcl`` on ``4_3_setup.odb`` (the database that the hold
stage repairs), fast corner alone, func constraints with scan_en free,
placement estimates, endpoints below the stage's margin of 15 ps:

.. code-block:: text

     cause                                endpoints   worst ps   sum below ps
     scan input                               2495       -1.3           7069
     D pin clk_div4 to clk_div4                536       -5.9           7537
     SRAM wd                                   322      -44.5          11832
     D pin clk_core to clk_div2                 80        5.5            245
     D pin clk_div2 to clk_core                 67        7.2            189
     D pin clk_core to clk_div4                 61        5.0            136
     SRAM addr                                   7      -26.7            240
     D pin clk_div2 to clk_div2                  5        5.0             20
     SRAM we                                     3      -33.6             73
     SRAM ce                                     1        6.6              8

``flow/hold_causes.tcl`` on ``4_cts.odb`` follows each of the stage's 4,501
buffers to the pins it feeds: 2,469 feed scan inputs alone, 915 div4 data
pins, 331 SRAM write-data pins, 551 pins with no timed path (a buffer shared
with timed pins), and the rest mixed. So more than half of the stage's
buffers mend chain links, in the func mode's view of them: the flow's func
sessions leave scan_en free, which the sign-off's func mode does not (it
holds scan_en at 0, where no SI pin is read). The crossings between core and
the divided clocks took few (80, 67 and 61 endpoints, none below 5 ps). The
SRAM write-data pins are the deepest misses: 37 ps below the margin on
average, several buffers' delay on one path.

Delay cells: the same repair on ``4_3_setup.odb`` with the RVT HB cells
allowed (a session of its own, fast corner, margin 15 ps) inserted 3,503
cells, all HB4xp67_ASAP7_75t_R, where the stage had inserted 4,501 BUFx2,
and ended at +15.00 ps of hold.

Hold drift from the repairs' wires to the extracted route
----------------------------------------------------------

``flow/hold_drift.tcl`` wrote every endpoint's worst hold slack under three
wire models on the same netlist: placement estimates and global routes on
``5_1_shift.odb`` (the database that goes to detailed routing), extracted
wires on ``5_2_route.odb`` (detailed routing changes no cell). One corner a
session, func constraints with scan_en free, or the shift mode as the flow's
shift sessions read it. ``flow/hold_drift_report.tcl`` gives the change,
extracted less model, of the endpoints under 30 ps (100 ps at the slow
corner, where few are under 30):

.. code-block:: text

   corner mode  from        endpoints  least  1 in 1000  1 in 100  1 in 20  median
   fast   func  placement       39560  -21.9       -7.1      -3.7     -1.6     0.1
   fast   func  global route    36099  -12.0       -7.9      -4.3     -2.5    -0.9
   fast   shift placement       39732  -21.9       -7.5      -3.7     -1.6     0.1
   fast   shift global route    36321  -17.8       -8.3      -4.3     -2.5    -0.9
   slow   func  placement       52970  -31.6      -11.6      -5.5     -2.2    -0.0
   slow   shift placement       53081  -31.6      -23.0      -5.9     -2.2    -0.0

From placement estimates to global routes alone, the fast corner's worst
change was -16.1 ps, at the exchange SRAMs' pins. The slow corner's shift
mode tail is the ring's registers (up to 31.6 ps worse), whose scan clock
comes through the ring delay chain. ``flow/hold_margins.tcl`` derives the
margins of run 23 from this table.

Trials at global route
----------------------

Both trials ran in a copy of this run's folder from its ``3_place.odb``, 8
threads, through the shift hold stage of global route
(``make build/flow/5_1_shift.odb``).

- Trial A, the chains ordered by leaf after the trees (and first by 10 um
  bands after placement, which lengthened the links from 67,924 to
  103,358 um before the leaf order undid it; the bands gave way to a
  nearest-neighbour path, kept only where shorter): 29,317 of 30,330 links
  within one clock net, link wire 51,204 um; hold buffers 5,814 (tree stage,
  shift) + 1,182 (slow, func) + 3,925 (fast, func) = 10,921 against this
  run's 15,440 at that point. It stopped in the fast shift session at global
  route on -3.7 ps at ``u_engine.u_xtab_way1.u_macro/we_in``, an SRAM input
  that the stage did not buffer (this run's worst shift hold at that point was +2.69 ps).
- Trial B, the flow of run 23 with margins of 13 ps (fast) and 5 ps (slow):
  the shift hold stage per corner, with the gated registers timed, took 723
  (slow) and 2,286 (fast) HB4xp67 cells; the func-mode stages, with the SI
  pins left to the shift mode, took none (worst func hold at the fast corner
  +12.90 ps before its repair); the shift stage at global route 5 BUFx2 at
  SI pins. 3,014 hold cells in all. Global route: setup +2.29 ps (this run
  +2.03), func hold at the slow corner +14.47 ps, no overflow, wire length
  1,556,025 um (1,585,860), 156,904 cells at global route (169,327). Shift
  hold at the fast corner +3.46 ps after its buffers, at the exchange way 1
  SRAM's ``addr_in[7]``.

Run 23 takes trial B's flow with the margins derived above (16 and 6 ps),
and the shift stage at global route buffers SRAM inputs too, which have at
least 103 ps of setup slack at the slow corner on this run's global routes.
