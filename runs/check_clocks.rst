..
   ===========================================================================
   check_clocks.rst : runs of the clock tree check
   ===========================================================================

==================
Clock tree checks
==================

Method
======

``flow/check_clocks.tcl`` reads a level's database after clock tree
synthesis at one corner, with the level's functional SDC and propagated
clocks. Wire parasitics are estimated from the placement with the
platform's extraction rules, and clock wires are priced on M5 as in the
layout stages after the tree. For each clock the check takes the clock pins
of the rising-edge registers, leaving out the clock gates, and reports the
macros' clock pins apart: the SRAM banks in the tile and the tile instances
at the top.

================ ==================================================================
figure           definition
================ ==================================================================
min latency      earliest early arrival of the rising edge at a sink, with derates
max latency      latest late arrival at a sink
mean latency     mean of the late arrivals
skew             largest minus smallest late arrival over the register clock pins
lead             registers' mean latency minus the late arrival at a macro's pin
================ ==================================================================

Skew and lead compare late arrivals only, so that the 5% derates of the SDC
do not widen them. The check fails an item where a register clock pin
hangs on the clock port's net (no tree), where the skew or the largest
register latency exceeds its limit, or where a macro's lead falls outside
its window. It also prints the threshold shares of the level's cells, which
the floorplan check does not report.

==================== =================================================================
variable             use
==================== =================================================================
``LEVEL``            ``srse_tile`` or ``srse_top``
``CORNER``           ``SS`` or ``FF``
``DB``               database after clock tree synthesis
``TILE_VIEWS``       the tile's LEF and SS, TT and FF Liberty views, for the top
``CLOCK_SKEW_PS``    largest register skew of a clock
``CLOCK_LATENCY_PS`` largest register latency of a clock
``MACRO_LEAD_PS``    least and greatest lead of a macro's clock pin, such as ``50 90``
==================== =================================================================

Limits
======

The sign-off limits of neither level state a clock skew or latency, so every
limit is set by the caller and none has a default. A missing one stops the
check with an error. The proposed limits are below.

========= ====== ===== ======= ============= ====================================================
level     corner skew  latency lead          basis of the lead
========= ====== ===== ======= ============= ====================================================
srse_tile SS     40 ps 600 ps  50 to 90 ps   70 ps asked of the bank branch, within 20 ps
srse_tile FF     40 ps 600 ps  50 to 90 ps   as at SS
srse_top  SS     40 ps 900 ps  412 to 492 ps tile's mean register latency, 451.6 ps, within 40 ps
srse_top  FF     40 ps 900 ps  234 to 314 ps tile's mean register latency, 274.2 ps, within 40 ps
========= ====== ===== ======= ============= ====================================================

The skew limit is 5% of the core_clk period, and the latency limits leave
20 to 30% over the trees measured here. At the top a tile's pin must
lead the spine's registers by the tile's own insertion delay, so that the
tile's registers clock with the spine's. That window moves with every tile
tree.

Tile
====

The tile's tree from the layout flow (``build/srse_tile/5_cts.odb``) gave
the figures below.

====== ======== ======== =========== =========== ============ ==========
corner sinks    count    min latency max latency mean latency skew
====== ======== ======== =========== =========== ============ ==========
SS     register 20,994   383.1 ps    462.8 ps    451.6 ps     20.2 ps
SS     SRAM     28       325.3 ps    388.7 ps    381.4 ps     16.5 ps
FF     register 20,994   230.0 ps    290.2 ps    274.2 ps     27.2 ps
FF     SRAM     28       199.3 ps    244.2 ps    234.7 ps     17.6 ps
====== ======== ======== =========== =========== ============ ==========

At SS the banks lead the registers by 63.0 to 79.5 ps and every item
passes. At FF they lead by 30.0 to 47.6 ps and the lead fails its 50 ps
floor. The tree builds the lead from a 70 ps latency on the bank pins at
the slow corner, and its cells are faster at FF, so the lead shrinks with
the rest of the tree. The same leads stand in the clock tree stage's own
report. SLVT cells make 12.0% of the tile's cells, LVT 19.8% and RVT 68.2%.

Top
===

The top's tree from the layout flow (``build/srse_top/5_cts.odb``) was built
against the views of the tile run above, and gave the figures below.

====== ======== ======== ====== =========== =========== ============ =======
corner clock    sinks    count  min latency max latency mean latency skew
====== ======== ======== ====== =========== =========== ============ =======
SS     core_clk register 28,081 611.1 ps    744.6 ps    720.1 ps     35.0 ps
SS     core_clk tile     4      245.4 ps    285.0 ps    283.1 ps     3.8 ps
SS     apb_pclk register 278    73.1 ps     90.1 ps     89.1 ps      2.2 ps
FF     core_clk register 28,081 384.6 ps    476.3 ps    456.3 ps     36.8 ps
FF     core_clk tile     4      163.7 ps    193.4 ps    190.1 ps     6.6 ps
FF     apb_pclk register 278    41.4 ps     51.9 ps     50.6 ps      3.0 ps
====== ======== ======== ====== =========== =========== ============ =======

Every item passes at both corners. The tile pins lead the spine's
registers by 435.0 to 438.9 ps at SS and 262.9 to 269.5 ps at FF, so the
tiles' registers clock about 15 ps (SS) and 8 ps (FF) after the spine's
mean. SLVT cells make 20.2% of the spine's cells, LVT 19.8% and RVT 60.0%.

Before the flow had a top tree, a tree built on a copy of the placed top
against the tile views of the run before led the tile pins by 417.0 to
417.7 ps at SS. That tile's registers had a mean latency of 472.5 ps, so the
check, with its window at 432 to 513 ps, failed the lead by up to 15 ps.

Failure on bad input
====================

The check was run at SS on a copy of the placed tile, which has no tree.
It failed all four items and exited with 1:

::

    clock     sinks      count  min (ps)  max (ps) mean (ps) skew (ps)
    -------------------------------------------------------------------
    core_clk  register   20994    5355.0   71878.1   36585.5   64595.5
    core_clk  SRAM          28    7205.7   23897.1   17649.9   14114.8

    FAIL  core_clk has a built tree (10079 register clock pins on the clock port's net)
    FAIL  core_clk register skew 64595.5 ps (at most 40)
    FAIL  core_clk register latency 5355.0 to 71878.1 ps (at most 600)
    FAIL  core_clk SRAM clock pins lead the registers by 12688.4 to 26803.2 ps (50 to 90)
    info  113519 cells, SLVT 14.1%, LVT 20.0%, RVT 66.0%
    4 failed

The other 10,915 register clock pins lie behind the tile's three clock
gates. A run without ``CLOCK_SKEW_PS`` stopped before reading the database,
with ``CLOCK_SKEW_PS is not set: the clock limits have no default``.

Run at commit 37f5a8c
=====================

``make check-clocks-tile check-clocks-top`` on the clock-tree databases of
commit 37f5a8c (tile run G of ``tile_route``, top run E of ``top_route``),
with the limits of the Makefile. The top's tile-pin windows follow the
tile's mean register latency of that run (377.4 ps at SS, 224.5 ps at FF)
within the 40 ps skew limit. Every item passes.

===== ====== ===================== =============== ==================================
level corner register skew (ps)    latency (ps)    lead of SRAM or tile clock pins
===== ====== ===================== =============== ==================================
tile  SS     25.3                  324.2 to 405.2  56.4 to 68.8 ps (50 to 90)
tile  FF     35.4                  192.8 to 257.6  23.8 to 40.6 ps (20 to 90)
top   SS     32.1                  547.9 to 666.3  363.7 to 382.0 ps (337 to 417)
top   FF     36.1                  345.5 to 429.0  221.7 to 245.9 ps (185 to 265)
===== ====== ===================== =============== ==================================

The SRAM branch is built for about 70 ps at SS and leads by less at FF,
where every delay is shorter; the remaining SRAM hold is met by hold
buffers (6,488 in the tile after the tree).

Run at commit 4eeabe8
=====================

``make check-clocks-tile check-clocks-top`` on the clock-tree databases of
commit 4eeabe8 (tile run L of ``tile_route``, top run I of ``top_route``).
The tile's bank branch now balances its banks before the trunk is delayed
(runs/tile_route.rst, run L). Every item passes.

===== ====== ===================== =============== ==================================
level corner register skew (ps)    latency (ps)    lead of SRAM or tile clock pins
===== ====== ===================== =============== ==================================
tile  SS     16.0                  347.1 to 418.8  52.3 to 76.6 ps (50 to 90)
tile  FF     25.0                  214.5 to 271.2  24.9 to 46.9 ps (20 to 90)
top   SS     33.9                  555.4 to 677.4  371.5 to 375.4 ps (331.4 to 411.4)
top   FF     34.3                  353.5 to 437.4  227.3 to 232.6 ps (188.5 to 268.5)
===== ====== ===================== =============== ==================================

On run K the tile failed the SRAM lead at both corners (49.9 ps at SS
against 50, 17.1 ps at FF against 20), with the banks spread over 32 ps.

Run at commit 7022283
=====================

``make check-clocks-top`` on the clock-tree database of top run K of
``top_route``, laid out again for the router's ``in_ready`` change; the
tile is run L, as above. Every item passes.

===== ====== ===================== =============== ==================================
level corner register skew (ps)    latency (ps)    lead of tile clock pins
===== ====== ===================== =============== ==================================
top   SS     30.8                  536.7 to 653.2  375.2 to 383.0 ps (331.4 to 411.4)
top   FF     33.7                  339.2 to 421.2  230.6 to 235.2 ps (188.5 to 268.5)
===== ====== ===================== =============== ==================================
