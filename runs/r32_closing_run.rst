R32 and R33: the closing run and the ECO's marker rounds
========================================================

R32 is ``make signoff`` from a clean clone of commit 44c4709 with an empty
build folder, at eight threads a run. It stopped in the partition's ECO.
R33 takes the fix of commit d2da2b5 on from R32's final partition database.
Both ran on an otherwise quiet machine.

R32: the partition up to its ECO
--------------------------------

Synthesis to the final routed database took 67 minutes and gave the same
figures as R29 and R31, whose flow it shares up to the ECO. The final
database's summary is identical to R31's line for line.

======  =========  =========  ===============
stage   setup WNS  hold WNS   cell area
======  =========  =========  ===============
place   -23.5 ps   -9.7 ps    10,018 um2, 46%
tree    +25.7 ps   +7.6 ps    10,675 um2, 49%
groute  +28.5 ps   +10.0 ps   10,711 um2, 49%
final   -2.4 ps    -0.9 ps    10,711 um2, 49%
======  =========  =========  ===============

The ECO of commit f246a03 lets hold repair use the HB2 to HB4 delay cells.
Repair made 450 new or resized cells, 448 of them HB4 hold cells, against
466 buffers in R31. The first route went from 434 markers to 7 (five shorts
on M2, two on M3), each beside an HB4 cell's input::

    violation type: Short  srcs: net:_003242_ net:u_engine.u_chain.g_level\[2\].side\[247\]
        bbox = (42.8350, 24.7140) - (42.9170, 24.7320) on Layer M2
    ECO: 7 routing violations left; 13 nets lose their wires
    ECO: 7 routing violations left; 186 cells beside them move apart
    ECO: 7 routing violations left; 9 delay cells beside them swapped for a smaller one
    Error: eco.tcl, 634 detailed route left 7 violations (database in 7_eco_failed.odb)

All three rounds ran in the ECO's own session, and the 7 markers stayed
at the same coordinates after each, although 13 nets had lost their wires,
cells had moved up to 7.8 um and nine HB4 cells had become HB3. The run
stopped after 2 h 07 min, and the top, the sign-off runs and the own checks
did not run.

Cause
-----

The same ECO on R31's final database, which is identical, took the same
path to the same 7 markers. That database, written after the second round,
was read into a new session. The nine HB4 cells near the markers were
swapped for HB3 there, and the marked nets lost their wires. The route then
went from 30 markers to none. So the rounds had no effect because they ran
in the session of the first route, not because of what they did. R30's
top had shown the same: in its session the second round left 97 markers,
and on its stopped database in a new session it left none.

A variant of the ECO that frees HB2 and HB3 only made 452 cells, and its
first route left 12 markers (11 shorts and a spacing marker on M2 and M3).
It was stopped there. The delay cells stay as HB2 to HB4.

Fix
---

Commit d2da2b5 writes the database when the route leaves markers, and runs
each round in a session of its own on the written database
(``flow/scripts/eco_round.tcl``). Each round ends with the route again.
The make rule runs up to three rounds and fails if markers are left after
the third.

R33: the partition's ECO in rounds
----------------------------------

R33 runs ``make eco views LEVEL=pcdm_matcher`` at commit d2da2b5 on R32's
final database, which the flow before the ECO rebuilds unchanged from the
committed sources. It is not a one-command run from a clean clone.

The ECO's own session took 1,152 s at eight threads. Repair and the first
route went as in R32, from 434 markers to 7; a DRT-1231 stop on one net was
met by the retry that destroys its wires, and the route again ended with
7 markers. The database was written, and round 1 ran in a new session on
it: the 13 marked nets lost their wires, and the route went from 19
markers to 1 and then to none, in 473 s. No second round was needed.

=========  =========  =========  ===============
stage      setup WNS  hold WNS   cell area
=========  =========  =========  ===============
final      -2.4 ps    -0.9 ps    10,711 um2, 49%
ECO        +6.5 ps    +6.8 ps    10,757 um2, 49%
=========  =========  =========  ===============

The ECO figures are the flow's own report after extraction, not a
``signoff run``. The GDS and the slow and typical views were written; the
run ended while the fast view was being written, when the machine was
stopped, and its logs were lost with it.

What did not run
----------------

The top's flow, the sign-off runs at both levels, the own checks and the
hand-off build did not run in R32 or R33. The closing run at a later
commit takes them on.
