..
   ===========================================================================
   tile_outline.rst : sizing of the tile core for 66% utilization
   ===========================================================================

==================
Tile core sizing
==================

First placement
===============

The first placement of the RTL sized the core for 4% of cell growth over the
scan netlist. Repair then added 9.5% (18,369 um2 to 20,118 um2), and the tile
ended at 67.57%, outside 66 +- 1.

Fix: the growth allowance is 9%. The next run ended at 66.42%.

Core as read from the layout
============================

``flow/check_floorplan.tcl`` read the placed DEF in a fresh session and
found 71.32%, while the flow reported 66.30%. A DEF has no core of its own:
the core is the box around the rows. Grid column 0 stood flush with the west
edge over the whole height, so no row reached x = 0 and the core lost the
column's 18.7 um.

Fix: the grid stacks leave a 10.8 um channel of rows between the second and
the third bank. Its rows run to the west edge, so the core read from the
layout is the die again. The next run read 66.30% in both sessions, and the
tile grew from 336.96 to 347.76 um in height.

Channels
========

When the RTL shrank to 16,240 um2 of cells, the fixed lane and tap channels
of 30 um left 14.9 um for the middle channel, and the floorplan stopped.

Fix: the width beside the macro columns and the east strip is shared evenly
by the four channels. With 16,190 um2 of cells each channel is 26.2 um wide,
and the run ended at 66.42% with a slack of -168.7 ps.

Growth after full repair
========================

Once repair could swap thresholds, it needed less area: the cells grew by
5.7% over the scan netlist and the tile ended at 65.78%. The allowance is
now 7%, and the last run ended at 66.21%.

One lane
========

At one lane the scan netlist holds 12,587.2 um2 of cells. The floorplan
script sizes the core at 66% with 7% of growth, (41,144.9 + 1.07 x
12,587.2) / 0.66 = 82,747 um2, and lowers the height from the square root
(287.7 um) in steps of 2.16 um until the width holds the nine macro
columns (200.06 um), four channels of 18 um and the 20 um east strip.

======================== ==========================
figure                   value
======================== ==========================
macro area               41,144.9 um2
cell area, scan netlist  12,587.2 um2
outline                  292.464 x 282.96 um
die area                 82,755.6 um2
aspect ratio             1.034
placed                   66.45%
routed (run J)           67.44%, 14,361.8 um2 of cells
======================== ==========================

This outline is the one frozen with the RTL at one lane
(*BUCKSAW-SRSE block specification*, RTL freeze); sign-off records it as
die_area_um2 = 82,756.
