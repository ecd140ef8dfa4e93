Run 21: hold repaired to 8 ps in the ECO
=======================================

Run 21 is ``make signoff`` at commit bc92021, 8 threads, on the machine of
run 20 (15 cores, 47 GB, no swap), sign-off version 1.6d, in a copy of run
20's build folder. Run 20 built every stage up to the routed database from
an empty folder at commit f7bb974, and commit bc92021 changes only the
ECO's scripts, so run 21 ran the ECO, finish, GDS, sign-off, own checks and
views.

Cause and fix
-------------

Runs 17 to 20 left +4.3 ps of hold at the fast corner in both modes, on
paths from the div2 pipeline registers into the exchange SRAMs' address and
write-enable pins. The chip times its four instances flat, where hold
inside an ASAP7 block has read 4 to 6 ps worse than in the block alone, so
the ECO now repairs hold to 8 ps instead of 2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (ECO to 2 ps)
     - Run 21 (ECO to 8 ps)
   * - Fast-corner hold swaps
     - 3 (2 endpoints below 2 ps)
     - 9 (7 endpoints below 8 ps)
   * - Hold, func, SS / TT / FF
     - +21.8 / +17.2 / +4.3 ps (run 19's sign-off)
     - +21.8 / +17.2 / +8.1 ps
   * - Hold, shift, SS / TT / FF
     - +8.7 / +8.8 / +4.3 ps (run 19's sign-off)
     - +8.7 / +8.8 / +8.1 ps
   * - Setup, func, SS
     - +8.5 ps
     - +8.5 ps
   * - Power, IR drop
     - 79.7 mW, 2.13%
     - 79.7 mW, 2.13%

Result
------

**SIGNOFF PASS twa_top: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record.** ``make signoff`` exited 0 after 1 h
59 min, with every own check, failing case and view passing. Its largest
resident set was 20,943,448 kB. The worst register clock slew is 51.3 ps,
as in run 17, since the swaps touch no clock net.

What this run does not show: its stages up to the routed database come from
run 20's empty-folder build at commit f7bb974, not from a build of commit
bc92021 itself. No input of those stages differs between the two commits.
