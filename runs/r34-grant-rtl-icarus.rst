Run 34: the RTL of 8ef005b, stopped in the shift hold stage at global route
=============================================================================

Commit 8ef005b writes the grant control's per-way promise in a form that
Icarus 13 elaborates, with the same logic as the RTL that run 33 signed off
(``r33-grant-promise-return.rst``). Run 34 lays it out. It is ``make gds
THREADS=12`` in an empty build folder at commit 8ef005b, started at 19:47
on a machine of 15 cores and 47 GB without swap, in the worktree
``/work/rel10`` with its build folder under ``/var/cache``. For its first
half hour the end of run 33's sign-off ran beside it, and from about 20:32 the
landing checks of a clean clone of commit 6b79eb1 ran beside it at the
lowest priority.

Stages
------

Synthesis gave 156,194 cells (run 33: 155,748) and ended before 19:53, the
scan stage at 19:56, placement at 20:07 (setup +44.9 ps at the slow corner
after its repair), the tree stages at 20:19 (setup +40.3 ps after the tree
stage's repair, which found 20 slew violations), and the global route at
20:26 with no overflow (M2 52.94%, M3 55.65%, 1,595,326 um before its
repairs), setup +1.04 ps and hold +10.50 ps. The shift hold stage at
global route buffered 2 flops at the slow corner.

At the fast corner its first round listed 307 endpoints below their margins,
270 of them on paths from ``wan_rx_data`` (port-fed D pins below 18 ps), and
put one buffer at each, many in a strip x 226.8 to 229.7 um, y 75 to 91 um
at the east edge. The stage then stopped, in three starts:

.. code-block:: text

   commit    stage code                                 stop
   8ef005b   as in run 33                               GRT-0183 (heap underflow during 3D maze routing) on
                                                        shift_hold_fast_net43141, its buffer at (228.26, 88.56) um,
                                                        inside the second round's query, given as the warning
                                                        EST-0165; the next query stopped on EST-0104
                                                        (inconsistent parasitics state)
   0036e21   a failed parasitics update routes the      the same: the update does not fail
             whole block again
   376562c   each round ends its incremental route,     GRT-0183 as an error after round 1; the whole-block route
             an error routes the whole block again      that followed stopped in its first overflow round on
                                                        GRT-0171 (invalid index for position (401, 204))

A probe ran the stage's code of 8ef005b on the same input
(``5_1_shift_slow.odb``) up to the legalization of the first round's
buffers and printed the failing net: ``shift_hold_fast_net43141`` joins
the new buffer ``shift_hold_fast43214`` (x 228.64 to 228.91 um, y 116.91
to 117.18 um) to ``u_wan_gearbox.rx_data[403]/D``, whose flop lies in the
row just below it (x 228.64 to 229.99 um, 2.75 um from the east edge and
its M4 pins). Position (401, 204) of GRT-0171 lies at that height of the
east edge if the grid's cells are about 0.58 um. Neither reading was
followed further.

Run 33 passed the same stage code on its own placement, where the fast
corner's first round buffered 266 flops. Neither mend got the stage
through, so commit 8341b73 puts the stage's code back to that of 799370e.
The router's failure on this placement was not traced further, and the
RTL of 8ef005b has no layout.
