..
   ===========================================================================
   floorplan.rst : floorplans of srse_tile and srse_top
   ===========================================================================

=======================
BUCKSAW-SRSE floorplan
=======================

.. sectnum::

This document gives the floorplans of both levels, the position of every
macro, the channel widths, the pin order and the port budgets of the tile.
The floorplan scripts compute the outline from the synthesized netlist, so
the figures below are those of the current netlist and move with the RTL.
The script ``flow/check_floorplan.tcl`` holds each placed level to the rules
given here.

Tile
====

Outline
-------

The core of ``srse_tile`` holds standard cells, taps and macros at 66%
utilization, measured as sign-off measures it: cell, tap and macro area over
the core. The die and the core are the same rectangle, so that macros can
stand flush with the core edge.

=========================== ================ ===========================================
figure                      value            source
=========================== ================ ===========================================
grid banks                  16 x 1,404.5 um2 fakeram_256x128, 16.72 x 84.0 um
tap banks                   12 x 1,556.1 um2 fakeram7_64x256, 33.25 x 46.8 um
macro area                  41,144.9 um2
cell area, scan netlist     16,142 um2       after the scan swap
cell growth                 7%               repair buffers, resizing and taps
target utilization          66%
core area                   88,510 um2       (41,144.9 + 1.07 x 16,142) / 0.66
height                      347.76 um        four grid banks and a 10.8 um channel, on a
                                             2.16 um grid (a whole number of rows and
                                             M4 tracks)
width                       254.56 um        core area over height, on the site grid
=========================== ================ ===========================================

The height is set by the grid columns, each four banks tall with a channel of
rows between the second and the third bank, so the tile is not square but
254.56 x 347.76 um. The channel of rows runs along the west edge, which keeps the
rows, and with them the core that sign-off reads from the layout, as wide
as the die. The placed tile measured 66.2% after repair, with 17,100 um2 of cells.

Macros
------

The grid banks fill the west part in four columns. Columns 0 and 1 hold the
banks of antennas 0 to 3 and face the lane 0 channel, columns 2 and 3 hold
those of antennas 4 to 7 and face the lane 1 channel. Column 0 is flush
with the west edge and columns 1 and 2 stand back to back. Set 0 is mirrored
(MY) so that its pins, on the left edge in R0, face east.

The tap banks stand in two columns near the east edge, facing each other
across the tap channel, which holds the tap multiplexer and the correction
pipeline. Three banks of each column are flush with the north edge and
three with the south edge. The gap between them lies in the middle of the
east edge, beside the ``tr_`` pins.

============== ========= ======== ======= ========== ======== =======
bank           x (um)    y (um)   orient  bank       x (um)   y (um)
============== ========= ======== ======= ========== ======== =======
u_grid_s0_a0   0.000     263.760  MY      u_tap_u0   144.234  300.960
u_grid_s0_a1   0.000     179.760  MY      u_tap_u1   144.234  254.160
u_grid_s0_a2   0.000      84.000  MY      u_tap_u2   144.234  207.360
u_grid_s0_a3   0.000       0.000  MY      u_tap_u3   144.234   93.600
u_grid_s1_a0   42.498    263.760  R0      u_tap_u4   144.234   46.800
u_grid_s1_a1   42.498    179.760  R0      u_tap_u5   144.234    0.000
u_grid_s1_a2   42.498     84.000  R0      u_tap_u6   203.256  300.960
u_grid_s1_a3   42.498      0.000  R0      u_tap_u7   203.256  254.160
u_grid_s0_a4   59.218    263.760  MY      u_tap_u8   203.256  207.360
u_grid_s0_a5   59.218    179.760  MY      u_tap_u9   203.256   93.600
u_grid_s0_a6   59.218     84.000  MY      u_tap_u10  203.256   46.800
u_grid_s0_a7   59.218      0.000  MY      u_tap_u11  203.256    0.000
u_grid_s1_a4   101.736   263.760  R0
u_grid_s1_a5   101.736   179.760  R0
u_grid_s1_a6   101.736    84.000  R0
u_grid_s1_a7   101.736     0.000  R0
============== ========= ======== ======= ========== ======== =======

The positions are the lower-left corners of the banks. Tap banks u0 to u5
are mirrored (MY), u6 to u11 stand in R0.

Channels
--------

The width beside the six macro columns and the east strip is shared evenly
by the four vertical channels. Every channel is wider than 14 um after the
halos, so its rows keep their taps and every cell lies within 30 um of one.

=============== ============ =====================================================
channel         width (um)   holds
=============== ============ =====================================================
lane 0          25.78        lane 0 of the transform, pins of columns 0 and 1
lane 1          25.78        lane 1 of the transform, pins of columns 2 and 3
middle          25.78        de-spread, window cut, control
tap             25.77        tap multiplexer, correction pipeline
east strip      18.05        port registers beside the pins
grid rows       10.80        rows between the second and third grid bank
=============== ============ =====================================================

Every macro has a halo of 2 um in which no rows remain. The rows are cut
around the macros and taps stand every 25 um.

Pins
----

All signal pins are on the east edge, on M4, which faces the spine. From
north to south they are grouped as below.

================================ ======================= ================
group                            band of the east edge   ports
================================ ======================= ================
``gw_``, ``cfg_``, ``ctl_``,     64% to 97% of height    grid words,
``core_rst_n``                                           configuration
``tr_``, ``core_clk``            36% to 62% of height    tap reads
``cor_``, ``scan_``              3% to 34% of height     corrections, scan
================================ ======================= ================

``core_clk`` stands at the middle of the edge, among the ``tr_`` pins.

Power grid
----------

M1 and M2 rails follow the rows. M5 straps (0.12 um, pitch 4.32 um) and M6
straps (0.288 um, pitch 4.32 um) cross the whole tile, over the banks as
well, and the banks' M4 supply pins join the M5 straps. The M6 straps are
the tile's supply pins, so that the top reaches them from M7. The tile's
top layer is M6 for signals and supply.

Budgets
-------

Every tile input is captured by a flop next to its pin and every output is
driven by one. The spine has an edge register next to the tile pins on its
side. A path across the tile edge therefore holds a clock-to-output, a short
wire on each side, the skew between the spine's and the tile's registers,
and a setup time. The period is split evenly: each side gets half of it.

============== ========= ========= ==============================================================
budget         func      shift     derivation
============== ========= ========= ==============================================================
input, max     407 ps    5,000 ps  half the period for the spine register's clock-to-output
                                   (80 to 100 ps at SS), the wire to the pin and the skew; the
                                   tile keeps 407 ps less 25 ps of uncertainty for its wire to
                                   the input register and the setup time
input, min     20 ps     0 ps      the spine register's least clock-to-output at FF, less skew
output, max    407 ps    5,000 ps  half the period, as for inputs, for the wire from the pin
                                   to the spine register, the skew and its setup time
output, min    0 ps      0 ps      the spine register's hold time, taken as zero
driver         BUFx4     BUFx4     drive strength 4, within the limit of 8, clock included
load           4 fF      4 fF      one register input and up to 20 um of wire
============== ========= ========= ==============================================================

The delays count from the mean clock arrival at the tile's registers
(``at_mean_arrival``), so that the tile's clock tree does not eat into the
budget.

Top
===

Outline
-------

The top is two tile columns beside the spine. With the tile outline W x H,
the die is 2W + S wide and 2H + C tall.

============== ===================== =============================================
figure         value                 reason
============== ===================== =============================================
tile W x H     254.56 x 347.76 um    placed tile
spine S        70.2 um               within 60 to 80 um, on the site grid
channel C      4.32 um               at most 10 um, a multiple of 2.16 um so that
                                     the north tiles stand on rows and M4 tracks
die            579.31 x 699.84 um    2W + S by 2H + C
============== ===================== =============================================

The halo of the tiles is 2.16 um, half the channel, so that no rows remain
between the tile rows; standard cells stand in the spine alone.

Tiles
-----

========= ============ ========== ======== ====================================
tile      corner       x (um)     y (um)   orientation
========= ============ ========== ======== ====================================
u_tile0   north-west   0.0        352.08   R0, pins on the east edge
u_tile1   south-west   0.0        0.0      R0
u_tile2   north-east   324.76     352.08   MY, pins on the west edge
u_tile3   south-east   324.76     0.0      MY
========= ============ ========== ======== ====================================

All four tiles stand flush against the spine, so that their pins face it.

Pins
----

``in_``, ``apb_``, ``core_clk`` and ``core_rst_n`` are on the south edge of
the spine, ``res_`` and ``scan_`` on its north edge, on M5 and M7.

Power grid
----------

The spine has the rails and the M5 and M6 straps of the tile. M7 straps
(0.544 um, pitch 10.8 um) cross spine and tiles and join the tiles' M6
straps, with a cut pitch of 0.078 um on the M6 to M7 vias. An M8 and M9
mesh (1.6 um, pitch 21.6 um) above it carries the supply pins, with a cut
pitch of 0.114 um on the M8 to M9 vias.
