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
stand flush with the core edge. The outline is near square.

=========================== ================ ===========================================
figure                      value            source
=========================== ================ ===========================================
grid banks                  16 x 1,404.5 um2 fakeram_256x128, 16.72 x 84.0 um
tap banks                   12 x 1,556.1 um2 fakeram7_64x256, 33.25 x 46.8 um
macro area                  41,144.9 um2
cell area, scan netlist     16,294 um2       after the scan swap
cell growth                 7%               repair buffers, resizing and taps
target utilization          66%
core area                   88,771 um2       (41,144.9 + 1.07 x 16,294) / 0.66
height                      298.08 um        square root of the core area (297.9 um),
                                             rounded up to a multiple of 2.16 um
width                       297.810 um       core area over height, on the site grid
aspect ratio                1.001            height over width
=========================== ================ ===========================================

The height is a multiple of 2.16 um, a whole number of rows and of M4
tracks, so that banks flush with the north edge sit on both. It must also
hold four tap banks, two gaps between stacked banks and a corridor of at
least 96 um (288.1 um), which the square root exceeds. The placed tile
measured 66.40% after repair, with 17,487 um2 of cells, and 67.27% once
routed, with the clock tree and the hold buffers (run ``tile_route``).

Macros
------

The grid banks fill the west part in six columns of up to three banks, all
flush with the north edge. Stacked banks stand 2.16 um apart: where two
banks abut, the bottom pin of the upper one and the top of the lower one
break the M4 spacing rule (run ``tile_route``). Below the columns a strip of
rows 41.76 um tall runs along the south edge from the west edge to the
tap banks. Each channel between grid columns has a mirrored column (MY, pins
on the east edge) on its west side and a column in R0 (pins on the west
edge) on its east side, so that every bank's pins face the channel.

====== ======== ============================== ======================
column x (um)   banks from north to south      faces
====== ======== ============================== ======================
0      0.000    s0_a0, s0_a1, s0_a2 (MY)       lane 0 channel
1      36.126   s1_a0, s1_a1, s1_a2 (R0)       lane 0 channel
2      52.846   s0_a4, s0_a5, s0_a6 (MY)       lane 1 channel
3      88.992   s1_a4, s1_a5, s1_a6 (R0)       lane 1 channel
4      105.712  s0_a3, s1_a3, s0_a7 (MY)       middle channel
5      141.858  s1_a7 (R0)                     middle channel
====== ======== ============================== ======================

The banks of antennas 0 to 2 face the lane 0 channel and those of antennas 4
to 6 the lane 1 channel. The banks of antennas 3 and 7 face the middle
channel, which also holds the de-spread, the window cut and the control.
Column 0 is flush with the west edge. Columns 1 and 2, 3 and 4, and column 5
and the first tap column stand back to back.

The tap banks stand in three columns of four, two flush with the north edge
and two with the south edge, with a corridor of 106.56 um between the pairs
in the middle of the east edge, beside the ``tr_`` pins and ``core_clk``.
The first column (MY) and the second (R0) face the tap channel, which holds
the tap multiplexer and the correction pipeline. The third column (MY)
stands back to back with the second and faces the east strip. A first
layout with two columns of six banks walled the lanes off from the east
pins: global routing found 3,721 nets to cross its west edge over 3,051
tracks (run ``tile_route``). The corridor now carries that traffic on every
layer.

============== ========= ======== ======= ========== ======== ======== =======
bank           x (um)    y (um)   orient  bank       x (um)   y (um)   orient
============== ========= ======== ======= ========== ======== ======== =======
u_grid_s0_a0   0.000     214.080  MY      u_tap_u0   158.578  251.280  MY
u_grid_s0_a1   0.000     127.920  MY      u_tap_u1   158.578  202.320  MY
u_grid_s0_a2   0.000      41.760  MY      u_tap_u2   158.578   48.960  MY
u_grid_s1_a0   36.126    214.080  R0      u_tap_u3   158.578    0.000  MY
u_grid_s1_a1   36.126    127.920  R0      u_tap_u4   211.248  251.280  R0
u_grid_s1_a2   36.126     41.760  R0      u_tap_u5   211.248  202.320  R0
u_grid_s0_a4   52.846    214.080  MY      u_tap_u6   211.248   48.960  R0
u_grid_s0_a5   52.846    127.920  MY      u_tap_u7   211.248    0.000  R0
u_grid_s0_a6   52.846     41.760  MY      u_tap_u8   244.498  251.280  MY
u_grid_s1_a4   88.992    214.080  R0      u_tap_u9   244.498  202.320  MY
u_grid_s1_a5   88.992    127.920  R0      u_tap_u10  244.498   48.960  MY
u_grid_s1_a6   88.992     41.760  R0      u_tap_u11  244.498    0.000  MY
u_grid_s0_a3   105.712   214.080  MY
u_grid_s1_a3   105.712   127.920  MY
u_grid_s0_a7   105.712    41.760  MY
u_grid_s1_a7   141.858   214.080  R0
============== ========= ======== ======= ========== ======== ======== =======

The positions are the lower-left corners of the banks.

Channels
--------

The width beside the nine macro columns and the east strip is shared evenly
by the four vertical channels. Every channel is wider than 14 um after the
2 um halos on both sides, so its rows keep their taps and every cell lies
within 30 um of one.

=============== ============ ============= ==========================================
channel         width (um)   after halos   holds
=============== ============ ============= ==========================================
lane 0          19.41        15.41         lane 0 of the transform, pins of columns
                                           0 and 1
lane 1          19.43        15.43         lane 1 of the transform, pins of columns
                                           2 and 3
middle          19.43        15.43         de-spread, window cut, control, pins of
                                           columns 4 and 5
tap             19.42        15.42         tap multiplexer, correction pipeline,
                                           pins of tap columns 0 and 1
east strip      20.06        16.06         port registers beside the pins, pins of
                                           tap column 2
tap corridor    106.56       102.56        rows between the north and south tap
                                           banks, beside the ``tr_`` pins
south strip     41.76        39.76         rows under the grid columns
=============== ============ ============= ==========================================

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

The static drop peaks where a row ends at a bank's halo: such a rail is fed
from one side only, and the nearest M5 strap can stand up to a pitch from
its end. Straps at 2.16 um, and a strap pair beside each halo, both took
M4 and M5 tracks where the banks' pins are reached and were not kept
(runs/tile_route.rst, run H).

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
budget. The scan ports are held to these budgets in shift mode only, as the
section on scan chains explains.

Top
===

Outline
-------

The top is two tile columns beside the spine. With the tile outline W x H,
the die is 2W + S wide and 2H + C tall.

============== ===================== =============================================
figure         value                 reason
============== ===================== =============================================
tile W x H     296.946 x 298.08 um   placed tile
spine S        70.2 um               within 60 to 80 um, on the site grid
channel C      4.32 um               at most 10 um, a multiple of 2.16 um so that
                                     the north tiles stand on rows and M4 tracks
die            664.092 x 600.48 um   2W + S by 2H + C
============== ===================== =============================================

The halo of the tiles is 2.16 um, half the channel, so that no rows remain
between the tile rows. Standard cells stand in the spine alone, whose rows
hold 39,560 um2. The placed spine has 20,184 um2 of cells (51.0%).

Tiles
-----

========= ============ ========== ======== ====================================
tile      corner       x (um)     y (um)   orientation
========= ============ ========== ======== ====================================
u_tile0   north-west   0.0        302.40   R0, pins on the east edge
u_tile1   south-west   0.0        0.0      R0
u_tile2   north-east   367.146    302.40   MY, pins on the west edge
u_tile3   south-east   367.146    0.0      MY
========= ============ ========== ======== ====================================

All four tiles stand flush against the spine, so that their pins face it.

Pins
----

``in_``, ``apb_``, ``core_clk`` and ``core_rst_n`` are on the south edge of
the spine, ``res_`` and ``scan_`` on its north edge, on M5 and M7. The M5
straps' via pads on the edge rails reach the die edge, so the pins are
placed again once the grid stands, off the x spans of the M5 and M7 straps
widened by 0.2 um; a pin on a strap's track had shorted to it, and one
beside it broke the M5 end-of-line rule.

Power grid
----------

The spine has the rails and the M5 and M6 straps of the tile. M7 straps
(0.544 um, pitch 10.8 um) cross spine and tiles and join the tiles' M6
straps, with a cut pitch of 0.078 um on the M6 to M7 vias. An M8 and M9
mesh (1.6 um, pitch 21.6 um) above it carries the supply pins, with a cut
pitch of 0.114 um on the M8 to M9 vias.

Scan chains
===========

Stitching
---------

Synthesis maps every register to a plain flop. After the floorplan, each
``DFFHQNx<n>`` becomes the ``SDFHx<n>`` of the same drive and threshold, with
``SE`` on ``scan_en``. After global placement the flops of each clock domain
are cut into chains of equal length by height, and each chain runs as a
serpentine through its band in rows about 10 um tall. The number of rows in
a band is even, so a tile chain starts and ends at the band's east end,
near the scan pins. The port's net drives the first flop's ``SI``, each
flop's ``QN`` drives the next ``SI``, and the last ``QN`` drives the
``scan_out`` port, in place of the constant that the RTL ties it to. It does
so through a ``BUFx4`` next to the pin, since a chain may end far from its
pin, and the long wire would otherwise set the drive of the tile's view.

The scan flops have ``QN`` only, so every flop inverts the shifted data and
a chain of odd length delivers its pattern inverted at ``scan_out``. Pattern
generation has to take this into account. A clock domain is found by
tracing each flop's clock pin back to a port through buffers, inverters and
clock gates. A flop behind a clock gate therefore counts as the clock that
feeds the gate, so the gated branches of ``core_clk`` in the tile (three
gates) and in the spine are ``core_clk``. Every chain stays in one domain
and needs no lockup latch.

The flops of ``srse_reset_sync`` stay plain flops and are on no chain, so
that shifting cannot reset the design. The first stage of an ``srse_sync``
may lie anywhere in a chain but at its end. Where a band's order would end
on one, that flop moves up the chain.

In functional mode the scan ports carry no data, since ``scan_en`` holds the
multiplexers on ``D``. The functional constraints therefore take their paths
out of timing, and shift mode times them with its 10 ns clocks.

Chains
------

=========== ================ ========= ============ ===================
level       chains           domain    flops        length
=========== ================ ========= ============ ===================
srse_tile   0 to 11          core_clk  20,994       1,749 and 1,750
srse_top    48 to 62         core_clk  28,079       1,871 and 1,872
srse_top    63               apb_pclk  276          276
srse_top    0 to 47          tiles     4 x 20,994   through the tiles
=========== ================ ========= ============ ===================

At the top, ``scan_in[12t+i]`` feeds ``scan_in[i]`` of ``u_tile<t>`` and
its ``scan_out[i]`` drives ``scan_out[12t+i]``, as ``srse_top`` connects
them. The four reset synchronizer flops of the top are the only plain flops.

The floorplan check walks every chain from its ``scan_in`` bit through
buffers and inverters. It fails when a chain does not end on its own
``scan_out`` bit, when a net reaches two ``SI`` pins, when a scan flop is on
no chain or on two, when a chain is longer than 2,000 flops or mixes clock
domains, and when a chain ends on a synchronizer's first stage.
