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
stand flush with the core edge. The tile is built with one transform lane,
and the figures below are those of its scan netlist.

=========================== ================ ===========================================
figure                      value            source
=========================== ================ ===========================================
grid banks                  16 x 1,404.5 um2 fakeram_256x128, 16.72 x 84.0 um
tap banks                   12 x 1,556.1 um2 fakeram7_64x256, 33.25 x 46.8 um
macro area                  41,144.9 um2
cell area, scan netlist     12,587.2 um2     after the scan swap
cell growth                 7%               repair buffers, resizing and taps
target utilization          66%
core area                   82,747 um2       (41,144.9 + 1.07 x 12,587.2) / 0.66
least width                 292.06 um        nine macro columns (200.06 um), four
                                             channels of 18 um and the east strip of 20 um
height                      282.96 um        the largest multiple of 2.16 um at which the
                                             core area over the height holds the least width
width                       292.464 um       core area over height, on the site grid
aspect ratio                1.034            width over height
=========================== ================ ===========================================

At the square root of the core area (287.7 um) the width would leave
87.6 um beside the macro columns, 67.6 um after the east strip, for four
channels that need 18 um each (section Channels). The height is therefore lowered from the
square root in steps of 2.16 um, a whole number of rows and of M4 tracks,
until the width holds the columns and channels. It still holds three
stacked grid banks (256.3 um) over a strip of tapped rows.

The outline was frozen with the RTL at 292.464 x 282.96 um, and the
floorplan builds every layout at these constants. The sizing above stays
as a check: the floorplan stops when the scan netlist's cells with 7% of
growth, the taps and the macros no longer fit the frozen core at 66%, and
the floorplan check fails on any other outline. The routed tile
measured 67.44%, with 14,362 um2 of cells after the clock tree, 6,477 hold
buffers and repair (run ``tile_route``, run J).

Macros
------

The one lane reads and writes all 16 grid banks, two antennas at a time,
and every bank input starts at a register next to the bank. The grid banks
therefore stand in six columns around the lane: the lane channel lies in
the middle of the grid columns, and the west and east bank channels hold
only the registers of the banks that face them. Each channel has a
mirrored column (MY, pins on the east edge) on its west side and a column
in R0 (pins on the west edge) on its east side. Stacked banks stand 2.16 um
apart, since where two banks abut, the bottom pin of the upper one and the
top of the lower one break the M4 spacing rule.

====== ========= ============================== ==========================
column x (um)    banks from north to south      faces
====== ========= ============================== ==========================
0      0.000     s0_a0, s0_a1, s0_a2 (MY)       west bank channel
1      34.722    s1_a0, s1_a1, s1_a2 (R0)       west bank channel
2      51.442    s0_a3, s0_a4, s0_a5 (MY)       lane channel
3      86.346    s1_a3, s1_a4 (R0)              lane channel
4      103.066   s0_a6, s0_a7, s1_a5 (MY)       east bank channel
5      137.808   s1_a6, free, s1_a7 (R0)        east bank channel
====== ========= ============================== ==========================

Column 3 holds two banks, and the lane stands in the lane channel and in
the pocket of rows under column 3, in the middle of the banks' pins.
Column 5 leaves its middle level free, in line with the tap corridor. A
first layout with column 5 full and columns 2 and 3 at two banks each put
that column in front of the corridor: global routing then reported 1,201
tracks of overflow, mostly on M6 over the banks and at the corridor's
west mouth, and with the gap it reported 214. With the bank registers
held beside their banks (below) it reports 854, all on edges with free
tracks, and detailed routing ends with no violation. Column 0 is flush with the
west edge, and columns 1 and 2, 3 and 4, and column 5 and the first tap
column stand back to back.

The placer drew the bank registers towards the lane, up to 50 um from
their bank, and a bank's data input then ran through a long wire (-93.7 ps
at global routing). Each bank's address, data and enable registers (138
per bank) are therefore held to a strip 6 um wide beside its pin edge,
outside the halo, by a region that other cells may share.

The tap banks stand in three columns of four, two flush with the north edge
and two with the south edge, with a corridor of 91.44 um between the pairs
in the middle of the east edge, beside the ``tr_`` pins and ``core_clk``.
The first column (MY) and the second (R0) face the tap channel, which holds
the tap multiplexer and the correction pipeline. The third column (MY)
stands back to back with the second and faces the east strip. A layout
with two columns of six banks walled the grid side off from the east pins:
global routing found 3,721 nets to cross its west edge over 3,051 tracks
(run ``tile_route``). The corridor carries that traffic on M2 and M4 as
well.

============== ========= ======== ======= ========== ======== ======== =======
bank           x (um)    y (um)   orient  bank       x (um)   y (um)   orient
============== ========= ======== ======= ========== ======== ======== =======
u_grid_s0_a0   0.000     198.960  MY      u_tap_u0   154.528  236.160  MY
u_grid_s0_a1   0.000     112.800  MY      u_tap_u1   154.528  187.200  MY
u_grid_s0_a2   0.000      26.640  MY      u_tap_u2   154.528   48.960  MY
u_grid_s1_a0   34.722    198.960  R0      u_tap_u3   154.528    0.000  MY
u_grid_s1_a1   34.722    112.800  R0      u_tap_u4   205.956  236.160  R0
u_grid_s1_a2   34.722     26.640  R0      u_tap_u5   205.956  187.200  R0
u_grid_s0_a3   51.442    198.960  MY      u_tap_u6   205.956   48.960  R0
u_grid_s0_a4   51.442    112.800  MY      u_tap_u7   205.956    0.000  R0
u_grid_s0_a5   51.442     26.640  MY      u_tap_u8   239.206  236.160  MY
u_grid_s1_a3   86.346    198.960  R0      u_tap_u9   239.206  187.200  MY
u_grid_s1_a4   86.346    112.800  R0      u_tap_u10  239.206   48.960  MY
u_grid_s0_a6   103.066   198.960  MY      u_tap_u11  239.206    0.000  MY
u_grid_s0_a7   103.066   112.800  MY
u_grid_s1_a5   103.066    26.640  MY
u_grid_s1_a6   137.808   198.960  R0
u_grid_s1_a7   137.808    26.640  R0
============== ========= ======== ======= ========== ======== ======== =======

The positions are the lower-left corners of the banks.

Channels
--------

A channel between two macro columns must keep at least 14 um of rows after
the 2 um halos on both sides, or its rows get no taps and cells in it lie
more than 30 um from one, so every channel is at least 18 um wide. The
bank channels hold only the registers of six banks (828 in the west, 690
in the east, 138 a bank), which fill about 6% of their rows, so they get
that least width. The lane and
tap channels share what the outline leaves over it, since they hold the
lane and the window unit. The east strip keeps the port registers beside
the pins and faces the last tap column.

=============== ============ ============= ==========================================
channel         width (um)   after halos   holds
=============== ============ ============= ==========================================
west bank       18.00        14.00         registers of columns 0 and 1
lane            18.18        14.18         the lane and its control, registers of
                                           columns 2 and 3; the pocket under column 3
east bank       18.02        14.02         registers of columns 4 and 5; open to the
                                           tap corridor through column 5
tap             18.18        14.18         tap multiplexer, correction pipeline,
                                           pins of tap columns 0 and 1
east strip      20.01        18.01         port registers beside the pins, pins of
                                           tap column 2
tap corridor    91.44        87.44         rows between the north and south tap
                                           banks, beside the ``tr_`` pins
south strip     26.64        24.64         rows under the grid columns
=============== ============ ============= ==========================================

The pocket under column 3 is 16.72 um wide and 112.8 um tall, and joins the
lane channel, so the lane has rows 30.9 um wide after the halos along its
south part. Every macro has a halo of 2 um in
which no rows remain. The rows are cut around the macros and taps stand
every 25 um.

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
(runs/tile_route.rst, run H). Instead, after the tree, every clock cell
(the largest static loads of a row) stands between the first and the last
M5 strap of each rail within its row segment, so that both of its rails
are fed from both sides (runs/tile_route.rst, runs J and K).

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
tile W x H     292.464 x 282.96 um   the tile's abstract
spine S        70.2 um               within 60 to 80 um, on the site grid
channel C      4.32 um               at most 10 um, a multiple of 2.16 um so that
                                     the north tiles stand on rows and M4 tracks
die            655.128 x 570.24 um   2W + S by 2H + C
============== ===================== =============================================

The halo of the tiles is 2.16 um, half the channel, so that no rows remain
between the tile rows. Standard cells stand in the spine alone, whose rows
hold about 37,600 um2.

Tiles
-----

========= ============ ========== ======== ====================================
tile      corner       x (um)     y (um)   orientation
========= ============ ========== ======== ====================================
u_tile0   north-west   0.0        287.28   R0, pins on the east edge
u_tile1   south-west   0.0        0.0      R0
u_tile2   north-east   362.664    287.28   MY, pins on the west edge
u_tile3   south-east   362.664    0.0      MY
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
mesh above it carries the supply pins: M8 straps of 1.6 um at the M7
pitch of 10.8 um, and M9 straps of 1.6 um at 21.6 um, with a cut pitch of
0.114 um on the M8 to M9 vias. M8 carries no signal, so its pitch costs no
track; at the M7 pitch a tile's current reaches M8 within 5.4 um of the
M7 strap that takes it from the tile's M6 straps (*Top: tree to GDS*,
section Runs L and M).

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
srse_tile   0 to 11          core_clk  16,813       1,401 and 1,402
srse_top    48 to 62         core_clk  27,860       1,857 and 1,858
srse_top    63               apb_pclk  278          278
srse_top    0 to 47          tiles     4 x 16,813   through the tiles
=========== ================ ========= ============ ===================

At the top, ``scan_in[12t+i]`` feeds ``scan_in[i]`` of ``u_tile<t>`` and
its ``scan_out[i]`` drives ``scan_out[12t+i]``, as ``srse_top`` connects
them. The four reset synchronizer flops of the top are the only plain flops.

The floorplan check walks every chain from its ``scan_in`` bit through
buffers and inverters. It fails when a chain does not end on its own
``scan_out`` bit, when a net reaches two ``SI`` pins, when a scan flop is on
no chain or on two, when a chain is longer than 2,000 flops or mixes clock
domains, and when a chain ends on a synchronizer's first stage.
