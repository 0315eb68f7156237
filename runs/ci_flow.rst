..
   ===========================================================================
   ci_flow.rst : layout flow from a clean checkout
   ===========================================================================

====================================
Layout flow from a clean checkout
====================================

Run
===

The working tree was copied to a fresh folder with an empty ``build/``, and
``make flow check-tile check-top LAYOUT_THREADS=8`` ran there from scratch,
as continuous integration runs it. It passed both checks and took 2 min
19 s of wall time (600 s of user time, 1.7 GB peak memory).

==================================== ========== ==========
step                                 end        wall (s)
==================================== ========== ==========
tile synthesis                       0:10       10
tile floorplan and power grid        0:13       3
tile placement                       0:53       40
tile views and picture               1:05       12
top synthesis                        1:20       15
top floorplan and power grid         1:23       3
top placement and picture            2:13       50
floorplan checks                     2:19       6
==================================== ========== ==========

The placed results equal those of the main build: the tile closed with
+21.2 ps at 66.39% and the top with +0.3 ps.

Files outside the build folder
==============================

The run wrote nothing outside its build folder but the two layout pictures
under ``doc/images/``. The picture sessions had made a runtime folder under
``/tmp`` before, which now lies in the level's build folder. The build folder
follows ``BUILD``, which the command line may set, and every script reads and
writes through ``BUILD_DIR`` or paths relative to the project root.

Budget
======

Continuous integration has 180 minutes. The flow with its checks takes under
3 minutes. The early sign-off runs on the placed levels passed all their
items and took 3 min 12 s for the tile and 4 min 6 s for the top. Together
that is about 10 minutes, well within the 60 minutes set aside for the
layout part of the run.

=================== ========== ========================================
step                wall       result
=================== ========== ========================================
flow and checks     2 min 19 s both checks pass
early, tile         3 min 12 s lock, placement, exceptions, constrained
                               and sdc pass
early, top          4 min 6 s  the same items pass
=================== ========== ========================================

Whole CI from a clean clone
===========================

``.ci/run`` ran on a clean clone of commit f875123 with an empty build
folder and took 20 min 8 s. Every step passed: the model's self-test, lock,
design and bench at both levels, the mutant check at the top (28 of 30 and
15 of 20 caught, 680 s), the flow of both levels through placement, both
floorplan checks and the early run on each placed level.

============= ========== ========= ======== =====================
level         setup WNS  TNS       cells    SLVT share
============= ========== ========= ======== =====================
srse_tile     +20.4 ps   0         114,633  14.1%
srse_top      -4.2 ps    -5.6 ps   117,815  23.6%
============= ========== ========= ======== =====================

The top's worst path runs inside the result formatter's phase CORDIC
(``u_cordic.z[11]`` to ``z[12]``), which needs 820 ps. The figures differ
from the runs before by the window unit's rewritten pair write and by the
placer's response to it.

A second run on a clean clone of commit e19288a, with the new test cases,
took 21 min 55 s and passed every step, with the mutant check at 699 s and
the same placed slack at both levels.

CI from a clean clone with the case 3 input
===========================================

``.ci/run`` ran on a clean clone of commit 1b60917, with an empty home and
build folder, from 17:07 to 17:47 (40 min 15 s), and ended with exit code
0. Every step passed: lock, design and bench at both levels (13 of 13 and
16 of 16), coverage, the mutant check at the top (719 s), both levels
through detailed routing and GDS, the floorplan checks, the final gate on
each routed level, the four equivalence proofs, the scan shift simulation
of both levels and the early run on each placed level. The final DEF and
GDS of both levels equal those of the layouts of record byte for byte.

CI from a clean clone with layouts M and the bump feed
======================================================

``.ci/run`` ran on a clean clone of commit fe3e146 (tile run M, top run
M), with an empty home and build folder, from 21:00 to about 22:00 beside
the top's whole sign-off run, and again on commit f87893f, whose top
configuration feeds the drop check at the bumps, from 23:20 to 00:06. Both
ended with exit code 0, every step passing, and in both the final DEF of
each level equals that of the layouts of record byte for byte.

CI from a clean clone with layouts N
====================================

``.ci/run`` ran on a clean clone of commit 9fc29fd (tile run N, top run
N, the mended router and the new first-path rule), with an empty home and
build folder, from 12:21 to about 13:23 beside the tile's whole sign-off
run. It ran every step to the last, sign-off's early run on the placed top,
and printed no error; its exit code was not captured. The model's
self-test, the fourteen bench runs, lock, design, bench and coverage at
both levels and the mutant check at the top (1,256 s) passed, and the
final DEF of each level equals that of the layouts of record byte for
byte.

A second run, on a clean clone of commit 17ba031 (the users case with its
two added symbols), ran from 14:23 to 15:21 beside the top's whole
sign-off run and ended with exit code 0. Every step passed, the mutant
check at the top in 1,111 s, and the final DEF of each level again equals
that of the layouts of record byte for byte.
