Run 16: the shift tree stage with the clock gates passing, judged at global route
================================================================================

Run 16 tries the open item of the shift tree stage (``flow/shift_tree.tcl``):
its session times the shift mode with the kit's sequential libraries, whose
clock gates (ICG) pass no clock edge while ``scan_en`` holds SE at 1, so the
registers behind the div2 and div4 gates are left out of its arrivals and of
its shift-mode hold repair. The trial gave that session the run-time library
copies that the later shift sessions already use (``shift_libs`` of
``flow/shift_session.tcl``, moved to a file of its own), with both corners
loaded as before. It ran in a copy of run 15's build folder, 2026-12-22,
from the shift tree stage to the shift hold stage of global route
(``make build/flow/5_1_shift.odb``), at **4 threads**, while run 15 used 8:
the thread count differs from run 15's, so the differences below are not
all the change's own.

Figures from the stage logs, run 15 beside it:

.. code-block:: text

                                            run 15 (8 threads)   run 16 (4 threads)
   register clock pins in the stage's means  23,827 + 379 ring    29,969 + 379 ring
   ring scan clock delay chosen              12 x BUFx2 SLVT      12 x BUFx2 SLVT
   gap, ring to others (slow / fast)         18.8 / 31.1 ps       22.4 / 30.4 ps
   shift-mode hold buffers, tree stage       9,757                12,679
   hold buffers added at the fast corner     4,483                2,477
   hold buffers after the hold stage         15,421               15,265
   global route, after its repair, setup     +2.03 ps             +0.09 ps
   global route, hold (func, slow)           +15.21 ps            +15.79 ps
   global route overflow                     0                    0
   cells at global route                     169,303              169,154
   shift hold before / after its buffers, slow   +9.70 / +15.21 ps    +9.92 / +15.79 ps
   shift hold before / after its buffers, fast   +2.76 / +2.76 ps     -11.90 / -11.90 ps

The chain length is unchanged, and the gated registers' scan links now get
their hold buffers in the tree stage instead of the func-mode hold stage,
for 156 fewer in all. But the shift session at the fast corner read
-11.9 ps of hold at ``u_clocks.u_core_reset_echo_sync.first_stage`` and
-5.0 to -0.7 ps at five first stages of the ring FIFOs' pointer
synchronizers. None is a scan input, so the shift hold stage, which buffers
scan inputs only, left them, and its closing guard stopped the stage:

.. code-block:: text

   below the margin, not an SI pin: u_clocks.u_core_reset_echo_sync.first_stage$_DFF_PN0_/D at -11.9 ps
   Error: groute_shift.tcl, 79 shift hold -11.9 ps at u_clocks.u_core_reset_echo_sync.first_stage$_DFF_PN0_/D after the buffers

The guard ran here with the fix that goes with this change set: it now
takes the worst path of all path groups (``-sort_by_slack``), not the first
group's. In run 15, whose guard lacked it, ``report_worst_slack -min`` (the
worst of all groups) read +2.76 ps at the fast corner after the buffers, so
the old guard let no miss through there.

Outcome: the change to the shift tree stage is not taken. The open item
stays, now with this figure: giving the stage the gated registers costs
shift hold at the synchronizers' first stages at the fast corner, which no
stage after it repairs. A next attempt needs the shift hold stage to repair
data inputs that are not scan inputs, and an A/B at one thread count.
