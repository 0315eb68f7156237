..
   ===========================================================================
   lanes.rst : choice of the number of transform lanes
   ===========================================================================

===========================
Transform lanes of the tile
===========================

Run
===

``make lanes-tile`` synthesized ``srse_tile`` with ``LANES`` set to 1 and to
2, at the slow corner, with the functional constraints. Slack is the
synthesis estimate of the layout; the area is that of the standard cells.

====== ======= ========= ============ =========== ===========
LANES  cells   registers cell area    slack (est) SLVT share
====== ======= ========= ============ =========== ===========
1      99,503  16,218    12,947 um2   -25 ps      20.3%
2      122,063 19,894    16,090 um2   -44 ps      18.1%
====== ======= ========= ============ =========== ===========

Decision
========

Two lanes stay. One lane saves 22,560 cells (18%), but the transform then
takes 10,560 cycles and the symbol 19,840, above the goal of 16,000 cycles
that the top's limits set. Two lanes give 14,580 cycles. Two lanes also fit
the tile's planned size of 124,000 cells at synthesis.

One lane
========

The sign-off limits now set the one-lane goal of 22,000 cycles, and the
tile is built at one lane. ``make synth-tile`` at one lane, on the frozen
RTL of the second freeze, gave the counts below (standard-cell area, macros
aside).

====== ======= ========= ============ =================
LANES  cells   registers cell area    symbol_cycles
====== ======= ========= ============ =================
1      78,478  16,813    10,440.7 um2 19,427 (workload)
====== ======= ========= ============ =================

The model's schedule gives 19,605 cycles at one lane, 10.9% below the
limit, and the workload run measures 19,427, 11.7% below. The count lies
far nearer the requirements' estimate of 62,000 cells than the 101,908 of
the two-lane freeze.
