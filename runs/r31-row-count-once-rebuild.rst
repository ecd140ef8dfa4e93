Run 31: the row counting of commit 9d6e9e1, built again from an empty folder
===========================================================================

Run 30 laid out the RTL of commit 9d6e9e1 to GDS, but its machine stopped
during the sign-off, and the build folder did not survive on the machine
that replaced it (``r30-row-count-once.rst``). Run 31 is ``make signoff
THREADS=12`` in an empty build folder at commit 38bdfc8, started at 18:56
on a machine of 15 cores and 47 GB without swap, with nothing else
running beside it. Commit 38bdfc8 holds the RTL of commit 9d6e9e1 and the
flow of commit 9846f64, whose shift hold stage buffers again after a
whole-block global route.

Stages
------

Not yet finished at the time of this record.
