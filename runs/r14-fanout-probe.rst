Run 14: a fanout limit of 32 before routing, judged at global route
====================================================================

Run 14 answers run 13's slew miss at its cause. Run 13's final layout had
88 signal nets with more than 64 loads, each behind one buffer, because
Liberty and the SDC set no fanout limit; one of them (119 loads behind a
BUFx5) failed the sign-off's slew limit by 1.7 ps. The flow now sets
``set_max_fanout 32 [current_design]`` before each ``repair_design`` (the
placement, tree-repair and global-route stages; the sign-off's SDCs are
unchanged). Run 14 built the flow with that change up to global routing
(``make build/flow/5_1_groute.odb``), 8 threads, 2026-12-22, in a copy of
run 13's build folder, so synthesis to scan insertion were run 13's and the
placement stage and all after it ran again. It stopped there, as planned:
the detailed route and the sign-off were left to a later run.

Figures from the stage logs, run 13 beside it:

.. code-block:: text

                                         run 13      run 14
   placement repair_design               38 buffers  946 fanout violations, 1,404 buffers in 963 nets
   placement, after repair_timing        core +44.9, div2 +97.1, div4 +102.6 ps
                                                     core +10.2, div2 +55.6, div4 +106.9 ps (RSZ-0062: margin of 50 ps not reached)
   tree repair stage                     core +40.2, div2 +79.2, div4 +68.2 ps
                                                     core +40.2, div2 +46.6, div4 +75.0 ps
   global route, after its repair        core +0.9, div2 +8.1, div4 +40.6 ps
                                                     core +2.0, div2 +2.7, div4 +45.9 ps
   global route overflow                 0           0 (M2 52.65%, M3 55.71%)
   cells at global route                 167,905     169,303
   signal nets over 32 loads (odb)       not counted 0

The slack figures are the flow's own, slow corner, with OCV and
uncertainty. The limit costs placement about 35 ps on the core clock, which
the tree stage wins back; at global route the three clocks end within a few
picoseconds of run 13's. Whether the extracted route then meets the slew
limit was not shown by this run.
