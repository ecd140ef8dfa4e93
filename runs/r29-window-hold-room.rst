Run 29: layout of the window hold rule with unpromised room
============================================================

Commit 65f8b63 changed the engine's drop rule for a window command that is
not released. Run 28's RTL dropped such a write's frame once its rows
exceeded the rows still promised to the write, so a host whose frames were
a little smaller than the login's frame size lost the last frame of each
chunk while the buffer had room. The engine now holds such a frame as long
as the free rows after it still cover every other write's promised rows
and both reserves (the grant control's ``short_rows``). The bench's
``hold_small`` scenario fails on the RTL before that commit and passes on
it (commit b141f3d).

The change reaches the engine's drop decision and the grant control, so
every stage from synthesis on is built again. Run 29 is ``make signoff`` at
commit ba14ce0 (RTL of commit 65f8b63, flow of commit 0da8097) in an empty
build folder, with 12 threads on a machine of 15 cores and 47 GB without
swap. Its first start, at 21:53 on the machine of run 28, reached the
shift hold stage at global route by 23:02 and was cut off with it when that
machine stopped. The second start began at 23:14 on a new machine of the
same kind, from an empty folder, with nothing else running.

Stages
------

Figures follow as the stages end.
