..
   ===========================================================================
   tile_square.rst : near-square tile outline and the top that follows
   ===========================================================================

==================
Near-square tile
==================

Cause
=====

The tile stood 254.56 x 347.76 um (aspect ratio 1.37), because each grid
column held four banks of 84 um and a channel of rows. The requirements ask
for a near-square tile outline.

Fix
===

The grid banks now stand in six columns of up to three banks (16 = 5 x 3 +
1), flush with the north edge, each column facing a channel with its pins.
The tap banks keep two columns of six near the east edge, three flush with
the north edge and three with the south edge. The height is the square root
of the core area, rounded up to 2.16 um, and the width follows from the
area. The four vertical channels share the width that is left evenly, 28.05
to 28.07 um each. The top keeps a 70.2 um spine and a 4.32 um channel.

Results
=======

Both levels at the slow corner after placement and repair, on the same tile
netlist (16,142 um2 of cells after the scan swap).

=================== ====================== ======================
figure              before                 after
=================== ====================== ======================
tile outline        254.56 x 347.76 um     296.946 x 298.08 um
aspect ratio        1.37                   1.004
tile utilization    66.21%                 66.37%
tile setup WNS      +24.8 ps               +21.0 ps
tile cell area      17,100 um2             17,278 um2
top die             579.31 x 699.84 um     664.092 x 600.48 um
=================== ====================== ======================

The tile's worst paths stayed logic depth in the transform lanes
(``u_fft_ctrl.tw_diff`` to ``g_lane[1].u_lane.part_k2``, 20 cells) and the
window's products, with wires adding little. The picture shows the lanes
spread over their channels and the south strip, and the tap multiplexer
filling the tap channel and the gap between the tap banks.
