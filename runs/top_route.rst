..
   ===========================================================================
   top_route.rst : srse_top from placement to GDS
   ===========================================================================

==================
Top: tree to GDS
==================

The top runs the same stages as the tile (``5_cts`` to ``8_final``) on the
spine, with the four tiles as macros seen through the tile's final views,
signals on M2 to M7 and the tile GDS merged into the top's. All runs used 8
threads.

Runs
====

=== =========================================== ======== ========= === ===== =======
run change                                      WNS (ps) hold (ps) DRC SLVT  decided
=== =========================================== ======== ========= === ===== =======
A   first pass on the tile views of tile run D  +10.3    +7.3      14  28.4% SLVT
B   no SLVT cells from the tree on              -56.6    +5.5      24  6.3%  swap
C   scan ports timed at 407 ps in the flow      -219.8   +2.0      10  21.4% SDC
D   scan ports with no delay as most, SLVT swap +1.1     +8.6      12  27.8% swap
E   SLVT swap before the fillers                +0.9     +7.2      12  24.0% kept
=== =========================================== ======== ========= === ===== =======

A and B: the SLVT share
=======================

The first routed top met setup with 28.4% SLVT cells, over the 25% limit;
repair at global route had raised the share from 23.9% to 27.8%. Banning
SLVT cells from the tree on (B) swapped resized cells to LVT and missed by
56.6 ps. The final stage now swaps SLVT cells for their LVT twins, which
keep footprint and pins, one at a time in the order of their slack, and
takes back any swap that leaves less than 50 ps at the cell's outputs
(``recover_slvt``). In run D the loop also counted SLVT fillers, which stood
already; in E it runs before the fillers. It swapped 4,825 cells, kept 302
whose slack fell under 50 ps, and left the share at 24.0% with the worst
setup slack unchanged.

C and D: scan ports in the flow
===============================

With the scan ports timed in the flow (``tile_route``, run F), the top's
paths from its ``scan_in`` ports on the south and north edges to the tiles'
``scan_in`` pins were held to the functional budget of 407 ps, and missed by
219.8 ps through eleven buffers. Shift mode runs at a tenth of the rate, so
the flow now times the scan ports with no delay as most and shift mode's
least delay for hold.

E: result
=========

The clock tree of ``core_clk`` reaches 27,832 sinks; the tile pins stand
early by the tiles' own insertion delay (latency 248.0 to 634.6 ps from
the port). Hold repair added 6,854 buffers. Global routing left no
overflow. The router left 12 violations, all end-of-line keep-outs on M5
between a ``res_`` or ``apb_`` pin at the north or south edge and the VSS
strap beside it; the pins need to keep clear of the M5 straps, which is
open. The final extraction reads +0.9 ps setup and +7.2 ps hold, with
128,145 cells and 24.0% SLVT.

F: pins off the straps, the tree kept, and the ECO stage
========================================================

The whole sign-off run of E found the LVS short at the same places as the
router's 12 violations: the pins had been placed before the grid, and 39
stood on or beside an M5 strap, whose via pads on the edge rails reach the
die edge. The grid stage now places the pins again off the x spans of the
M5 and M7 straps widened by 0.2 um; the floorplan check holds them to that
(runs/check_floorplan.rst). A first layout with the tile of run G routed
with no violation at +1.8 ps.

With the tile of run H, the project's clock check failed on the tree:
register skew 45.0 ps at SS against its 40 ps. Setup repair after the tree
had moved four registers to other clock nets and widened the latency span
by 11.8 ps (RSZ-9941). With ``-skip_cell_moves`` the tree stays: skew 32.6
ps at SS and 30.3 ps at FF, the tiles' clock pins 410.4 to 415.4 ps ahead
at SS and 253.8 to 261.5 ps at FF, all items pass.

That layout routed at -3.4 ps after three kept rounds of repair, the fourth
undone for too little gain. An ECO stage like the tile's (7_eco) found no
slew or clock-slew miss and repaired on extracted wires for any gain, to
+3.4 ps.

====================================== ===================================
step                                   result
====================================== ===================================
tree, hold repair                      51 and 7,137 hold buffers; latency
                                       260.1 to 679.2 ps (tiles early)
global routing                         1 track of overflow, 2,616 more
                                       hold buffers
detailed routing and repair            -3.4 ps setup, +7.6 ps hold, 0
                                       violations
ECO                                    +3.4 ps setup, +7.6 ps hold
final extraction                       +3.2 ps setup, +7.6 ps hold, 0
                                       router violations, 130,304 cells,
                                       22.5% SLVT
====================================== ===================================

Run G: the one-lane tile
========================

The tile of ``tile_route`` run J (292.464 x 282.96 um) makes the top
655.128 x 570.24 um with the spine kept at 70.2 um. The top's tree now
places each tile's clock pin by the tile's mean register latency, which
the views write beside them (runs/flat_timing.rst), instead of by the
view's latest register; the tiles' registers then stand within 3 ps of
the spine's mean at SS after the tree, with no delay buffer needed.

Three runs came first. With the tile of layout c and the first RTL of the
reset crossing, the routed top read -27.4 ps; after the status capture
change the same floorplan read -104.6 ps at global routing and -82.0 ps
at the end, its worst paths from ``u_sequencer.queue_info`` to the
engines' ``u_first_path.threshold_power`` (a 37 x 8 bit product in one
cycle, 720 ps of logic) and inside ``u_lambda_mac``. The clock paths were
read at the tree stage: the capture register's early arrival against the
launch's late one is the 5% derate over about 340 ps of unshared tree,
not a gated branch clocked early (every gated branch of the spine lies
within 15 ps of the registers' mean). A spine of 79.974 um, the widest the
plan allows, placed at +3.5 ps but ended at -56.7 ps and was not kept.
With the tile of run J and the spine at 70.2 um:

====================================== ===================================
step                                   result
====================================== ===================================
placement                              -34.1 ps (ideal clocks)
tree, hold repair                      49 and 6,327 hold buffers
global routing and repair              -49.5 ps, 3,068 hold buffers
detailed routing and repair            -28.2 ps after round 1, 4,057 hold
                                       buffers, 0 violations
ECO                                    +1.5 ps setup, +5.5 ps hold
final extraction                       +1.3 ps setup, +5.4 ps hold, 0
                                       router violations, 133,670 cells,
                                       24.0% SLVT
====================================== ===================================

The margin is thin: the same flow on the two earlier tiles gave -27.4 and
-82.0 ps, so the top's closure rests on the placement that a given tile
abstract produces rather than on a margin in the floorplan.

Run H: clock gates keep their threshold
=======================================

The top's sixth whole sign-off run failed setup by -9.0 ps at three clock
gate enables of the result formatter (``u_result.g_entry[12]``, ``[9]`` and
``[3]``), where the flow's final stage read +1.3 ps. The same enables read
+21.8, +26.4 and +25.0 ps in the routed database before that stage. The
final stage's threshold recovery (``recover_slvt`` in flow/lib/stage.tcl)
swaps SLVT cells to LVT in the order of the slack at their outputs until
24% of the cells are SLVT. A clock gate's output is a clock with no setup
slack of its own, so all 95 SLVT clock gates of the spine counted as the
cells with the most slack and were swapped first: their enable setup time
rose by about 20 ps, and their gated branches' latency changed after the
tree had balanced them.

The recovery now leaves clock gates and every cell that drives a clock net
at the threshold the tree gave them, and takes the least slack over all of
a cell's pins, inputs included, so that a register's or a gate's own check
counts. Only ``final.tcl`` changes its result; the tile swaps nothing (18.1%
SLVT) and its layout is the same bit for bit.

====================================== =================== ===================
figure (flow, final stage)             run G               run H
====================================== =================== ===================
clock gates at SLVT after the stage    22 of 192           117 of 192
cells swapped to LVT                   10,127              10,127
worst enable slack (g_entry[12])       +1.3 ps             +21.8 ps
worst setup slack                      +1.3 ps             +3.5 ps
worst hold slack                       +8.0 ps             +8.0 ps
SLVT share                             24.0%               24.0%
====================================== =================== ===================

The tile then changed (``tile_route`` run K), and the top was built again
on its views with the same flow: +3.5 ps setup and +9.2 ps hold in the
final stage, 0 router violations, 129,547 cells, 24.0% SLVT (3,099 cells
swapped), no clock gate enable within 30 ps of its limit. Sign-off's slack
check on that layout (``signoff run --only slack,electrical``) passes 36
of 36 items: setup +6.6 ps at SS, hold +8.8 ps. This is the top's layout
from commit 8a51220 on.

Run I: on the tile of run L
===========================

The tile's bank clocks were balanced (``tile_route`` run L), which moved
the tile's mean register latency in its views from 353.2 to 371.4 ps at SS
and from 217.1 to 228.5 ps at FF. The top was synthesized and laid out
again on those views with its flow unchanged. The top's tree met the
tiles' new latency without a change: ``make check-clocks-top`` has the
tiles' clock pins 371.5 to 375.4 ps ahead of the spine's registers at SS
(window 331.4 to 411.4 ps) and 227.3 to 232.6 ps at FF.

====================================== =================== ===================
figure (flow)                          run H               run I
====================================== =================== ===================
global routing overflow                2 tracks            2 tracks
global routing, WNS (repaired)         -6.7 ps             +6.4 ps
final extraction, setup / hold         +3.5 / +9.2 ps      +5.8 / +6.8 ps
router violations                      0                   0
cells                                  129,547             129,123
cells swapped to LVT, SLVT share       3,099, 24.0%        6,541, 24.0%
====================================== =================== ===================

Flat timing on the layouts of runs L and I (``make flat-timing``) meets at
SS and FF in both modes: setup +5.8 ps and hold +22.8 ps at SS, hold +6.8
ps at FF, the tiles' register means 7.6 to 13.0 ps after the spine's at
SS. ``res_valid`` now has +33.7 ps of setup (+6.3 ps on runs K and H), and
the thinnest port is ``res_ready`` at +6.8 ps.
This is the top's layout from commit 4eeabe8 on.

Run J: ``in_ready`` after a symbol without users
================================================

The ingress keeps ``in_ready`` high after the final beat of a symbol with
no active user, since that beat frees the symbol's set (commit bf66b5f).
The one-term change to ``ready_q`` was synthesized and laid out again on
the tile of run L with the flow unchanged, so the top's cells were placed
afresh. ``make check-clocks-top`` passes on it.

====================================== =================== ===================
figure (flow)                          run I               run J
====================================== =================== ===================
global routing overflow                2 tracks            3 tracks
global routing, WNS (repaired)         +6.4 ps             +7.2 ps
final extraction, setup / hold         +5.8 / +6.8 ps      +10.0 / +7.5 ps
router violations                      0                   0
cells                                  129,123             127,332
SLVT share                             24.0%               24.0%
====================================== =================== ===================

Flat timing on the layouts of runs L and J (``make flat-timing``) meets at
SS and FF in both modes: setup +8.6 ps and hold +24.1 ps at SS, hold +4.9
ps at FF (``res_valid``), the tiles' register means 2.0 to 10.8 ps after
the spine's at SS and 8.1 to 22.2 ps at FF.
This was the top's layout at commits bf66b5f to 7fd63ef, and went to no
whole sign-off run.

Run K: ``in_ready`` one beat before a symbol's end
==================================================

With both sets busy, ``in_ready`` fell for one cycle one beat before a
symbol's end even when no beat was taken at the pins, or when the beat was
an ``in_first`` that cut the symbol short. The final-beat term of
``ready_q`` now needs ``in_valid``, ``in_ready`` and no ``in_first`` at
the pins (commit 7022283), which puts ``in_valid`` and ``in_first`` ahead
of ``ready_q``. The top was synthesized and laid out again with the flow
unchanged.

====================================== =================== ===================
figure (flow)                          run J               run K
====================================== =================== ===================
global routing overflow                3 tracks            1 track
global routing, WNS (repaired)         +7.2 ps             +7.5 ps
final extraction, setup / hold         +10.0 / +7.5 ps     +5.1 / +6.9 ps
router violations                      0                   0
cells                                  127,332             126,909
SLVT share                             24.0%               24.0%
====================================== =================== ===================

``make check-top check-final-top check-clocks-top`` pass on it (register
skew 33.7 ps, the tiles' clock pins 230.6 to 235.2 ps ahead of the spine's
registers at FF). Flat timing on the layouts of runs L and K meets at SS
and FF in both modes (runs/flat_timing.rst). The new path from ``in_valid``
into ``ready_q`` is the thinnest input port, +28.7 ps at SS.
This is the top's layout from commit 7022283 on.

Runs L and M: the tile of run M, and M8 at the M7 pitch
=======================================================

The tile's run M changed its SS timing view at the outputs, and the top's
synthesis reads that view, so ``make route`` synthesized and laid out the
top again with the flow unchanged (run L). Sign-off's drop check at the
top had read 2.78% on VDD against 2.5% on run K, with each tile's current
placed at the centres and ends of its M6 strap pins, three lines across
the tile, and carried up through the M7 strap nearest each line. The M8
straps, on a layer that carries no signal, stood at twice the M7 pitch.
The same analysis on run L's floorplan read 2.78% with M8 at 21.6 um,
1.98% at 10.8 um, 1.95% with M7 at 5.4 um and 1.70% with both M8 and M9
at 10.8 um (the layout tool's grid stage on run L's floorplan, each
tile's 243 mW, the per-layer resistances that sign-off uses and the M9
pin shapes as sources, in OpenROAD's solver). M8 now stands at the M7
pitch, 10.8 um (commit 1fa0fcc), which costs no signal track; M7 keeps
its pitch, since the spine routes signals on it. Run M is run L with that
grid, from the grid stage on.

====================================== =================== =================== ===================
figure (flow)                          run K               run L               run M
====================================== =================== =================== ===================
global routing overflow                1 track             not kept            1 track
global routing, WNS (repaired)         +7.5 ps             not kept            +8.0 ps
final extraction, setup / hold         +5.1 / +6.9 ps      +13.1 / +8.3 ps     +9.5 / +7.1 ps
router violations                      0                   0                   0
cells                                  126,909             not kept            126,960
SLVT share                             24.0%               not kept            24.0%
drop, sign-off's model, VDD            2.78%               2.78%               1.98%
====================================== =================== =================== ===================

Run L's stage logs were replaced by run M's; its figures are those read
at its ECO stage. ``make check-top check-final-top check-clocks-top
equiv-top`` pass on run M (register skew 33.9 ps at SS and 38.2 ps at
FF, the tiles' clock pins 217.3 to 230.6 ps ahead of the spine's
registers at FF), and so does flat timing at SS and FF in both modes
(runs/flat_timing.rst). Run M is the top's layout from commit 1fa0fcc on.

Run N: the bump mesh and the mended spine
=========================================

Fed at the bumps that the specification gives, run M's M8 and M9 straps
(1.6 um at 10.8 and 21.6 um) dropped 4.65% on VDD against 2.5% in
sign-off's drop check (*Top: whole sign-off run*, section Bump feed). Both
layers now carry straps of 2 um, a VDD and VSS pair every 6 um (commit
fedd200), the mesh that a trial had laid out on run M's tile. The spine's
RTL changed with it: the router's drop clears only the dropped symbol's
waiting words, and the engines' report pass reads taps 0 to 31 a second
time for the new first-path search. Synthesis gave 105,017 cells (105,408
before), 28,191 of them registers. Run N ran every stage from synthesis,
on the tile of run N.

====================================== =================== ===================
figure (flow)                          run M               run N
====================================== =================== ===================
global routing overflow                1 track             1 track
global routing, WNS (repaired)         +8.0 ps             +5.3 ps
final extraction, setup / hold         +9.5 / +7.1 ps      +3.7 / +8.5 ps
router violations                      0                   0
cells                                  126,960             134,114
SLVT share                             24.0%               24.0%
====================================== =================== ===================

The same mesh on run M's spine RTL gave 131,256 cells and +3.5 / +8.3 ps
in this session, so 4,296 of the 7,154 added cells come with the mesh and
the rest with the RTL; which stages added them was not traced. ``make check-top
check-final-top check-clocks-top equiv-top flat-timing scan-shift
fourstate`` pass on run N (register skew 34.3 ps at SS and 38.8 ps at FF,
the tiles' clock pins 224.6 to 232.5 ps ahead of the spine's registers at
FF), and flat timing meets at SS and FF in both modes
(runs/flat_timing.rst). Run N is the top's layout from commit 9fc29fd on.
