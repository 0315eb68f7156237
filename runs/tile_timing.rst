..
   ===========================================================================
   tile_timing.rst : placed setup slack of the tile
   ===========================================================================

================
Tile setup slack
================

Worst paths
===========

At the slow corner after placement and repair, with scan flops, the clock
gates, derates and 25 ps of uncertainty, the tile first missed by 139.7 ps
(TNS -124.5 ns, 2,680 endpoints). The misses were logic depth, not wire: the
worst path had 20 cells, of which the wires added under 5 ps.

=================================================== ========== ====== =====
start and end registers                             slack      ends   depth
=================================================== ========== ====== =====
u_fft_ctrl.tw_cos to g_lane[0].u_lane.part_rc_low   -139.7 ps  311    20
u_fft_ctrl.tw_sin to g_lane[*].u_lane               -133.3 ps  252    21
g_lane to g_lane, twiddle product                   -126.8 ps  305    19
u_despread.stage_t to u_despread.stage_product      -123.9 ps  9      19
u_despread.cordic_x to u_despread.cordic_y          -119.5 ps  56     20
u_fft_ctrl.tw_exponent to u_fft_ctrl.tw_cos         -118.4 ps  60     21
u_window.issue_slot to u_port.grid_wdata            -98.5 ps   1,261  27
=================================================== ========== ====== =====

The worst path ran from ``tw_cos[2]`` through an XOR and an AND of the
partial-product select, a buffer to 24 loads, and three full adders in
series (the last 151 ps at a slew of 136 ps) into a carry chain of eight
AOI and OAI cells. These paths were reported for the RTL; the next RTL split
the twiddle into near and far terms (``tw_near``, ``tw_far``, ``tw_diff``)
and the miss fell to 48.9 ps.

Trials
======

================================== ========== ========== ========== ====
setting                            slack      TNS        cell area  kept
================================== ========== ========== ========== ====
base                               -139.7 ps  -124.5 ns  17,467 um2
synthesis late derate 1.10         -151.3 ps  -256.9 ns  17,881 um2 no
repair with area_per_period 20     -140.5 ps  -103.5 ns  17,706 um2 yes
new RTL, same flow                 -48.9 ps   -7.1 ns    17,645 um2
all repair moves                   +17.7 ps   0          17,197 um2 yes
================================== ========== ========== ========== ====

A late derate of 10% in synthesis made the netlist 1.3% larger and slower
after placement, so synthesis keeps the constraints as written. Letting
repair spend more area per period cut the TNS by 17% for 1.4% of cell area.

The repair had been given a list of moves (``-sequence``), which also shut
out threshold swaps, logic rebuilding and gate cloning. Without the list
repair swapped 57,578 cells to other thresholds and closed the tile with
17.7 ps to spare, in 2.7% less cell area. The SLVT share rose from 8.2% to
13.4% of the cells.
