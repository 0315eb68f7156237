..
   ===========================================================================
   handoff_gap.rst : tile hand-off read-back against sign-off
   ===========================================================================

=====================================
Hand-off read-back against sign-off
=====================================

Method
======

The hand-off read-back of the tile, functional mode, reads -3.8 ps of
setup slack at SS at the output ``tr_data[168]``. The tile's last whole
sign-off run (*Tile: whole sign-off runs*, section Tenth and eleventh runs)
reports +9.1 ps as the tile's worst, at a bank read path, and +36.3 ps for
``tr_data[168]`` in its slack list. The views read were those in
``build/handoff`` (tile of run L).

Each reading was a session of its own with
``report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins}``
to ``tr_data[168]``. Four sessions set the comparison up, listed below.
The layout tool cannot read sign-off's database, so it read sign-off's
DEF of the same layout with the kit's LEF.

=== ============= ==================================================================
run timer         inputs
=== ============= ==================================================================
A   layout tool   the read-back as ``make handoff`` loads it: hand-off netlist,
                  SPEF and resolved SDC, kit Liberty at SS, TT and FF
B   OpenROAD      the same as A
C   layout tool   sign-off's layout, its SS extraction and its SS Liberty set
                  (with its copies of the sequential libraries), and the
                  hand-off SDC with ``u_port.tap_wdata[2753]`` as reference,
                  the register that sign-off's session chose
D   OpenROAD      the same as C
=== ============= ==================================================================

OpenROAD's session in D also read the project's constraints themselves, as
sign-off does, and gave the same +36.3 ps. The reference register then
came out as ``u_port.tap_wdata[2753]``, the one that sign-off's log names.

Results
=======

The slack of each run is listed below in ps.

=== ============ ============ ==========================
run setup slack  hold slack   reference arrival taken
=== ============ ============ ==========================
A   -3.8                      early, 22.9 ps credited
B   +29.1                     late, no credit
C   -0.3         +255.3       early, 18.3 ps credited
D   +36.3        +291.8       late, no credit
=== ============ ============ ==========================

In C and D the launch halves of the two reports pass the same pins and
agree line by line within 0.5 ps (the clock port's line splits its delay
from the wire's in another way, and every later line is within 0.2 ps).
The data arrival is 737.1 and 737.0 ps, and the port net's wire delay
(1.47 ps) and load (5.14 fF) agree. The required halves differ
in the clock path to the reference pin, as listed below in ps.

======================================== ============== ==============
line of the required half (C and D)      layout tool    OpenROAD
======================================== ============== ==============
``core_clk (in)``                        821.1          824.6
``clkbuf_1_0__f_core_clk/Y``             929.4          947.6
``clkbuf_leaf_127_core_clk/Y``           1,149.0        1,203.1
``u_port.tap_wdata[2753]$_DFF_P_/CLK``   1,150.5        1,205.3
clock uncertainty                        -25.0          -25.0
clock reconvergence pessimism            +18.3          0.0
output external delay                    -407.0         -407.0
data required time                       736.8          773.3
======================================== ============== ==============

The layout tool follows the reference's early clock path (derate 0.95) and
credits the launch and reference paths' common part, which ends at
``clkbuf_1_0__f_core_clk/Y`` (133.8 ps late in the launch, 115.6 ps early
in the reference). OpenROAD follows the late path (derate 1.05), the same
side as the launch, so no credit is left. ``report_arrival`` at the
reference pin reads 336.7 ps early and 391.5 ps late in both timers. The
difference in required time, 391.5 - 336.7 - 18.3 = 36.5 ps, with the
0.1 ps of the launch halves, is the whole 36.6 ps between C and D. For
hold the two timers swap sides in the same way (+255.3 ps against
+291.8 ps).

Sign-off's register-to-register paths take the capturing clock early and
credit the shared part (23.2 ps on its second-worst setup path at SS), as
the layout tool does at the output. The read-back therefore times the
output as a capturing register beyond the edge would be timed, and
sign-off's reading of the outputs is optimistic by the reference's clock
spread less the shared part. The flow, the hand-off views and sign-off's
command were left unchanged.

Candidates
==========

Run A was repeated with one change at a time. The slacks are listed below
in ps.

=============================================================== ==========
change to run A                                                 slack (ps)
=============================================================== ==========
none                                                            -3.8
SS Liberty only in the session                                  -3.8
reconvergence credit off                                        -26.8
derates of 1.0 on cells and nets                                +33.4
derates of 1.0 on clock paths                                   +17.4
no setup uncertainty                                            +21.2
no load on the port                                             +9.0
8 fF on the port                                                -15.3
reference pin given a latency of 0 (ideal)                      -361.0
run B with the arnoldi delay calculator                         +17.5
=============================================================== ==========

The port net is annotated from the SPEF in every run, so no wire load
model applies. The launch halves of A and B also agree within 0.5 ps a
line, with OpenROAD's default delay calculator, which sign-off uses, so the
delay calculation and the parasitic reduction do not account for the gap.
The arnoldi calculator, which sign-off does not select, reads 11.6 ps less.
The earlier readings of the integration notes stand (sign-off's reference
register -7.3 ps, with sign-off's extraction -0.3 ps).

Outline extents
===============

The tile GDS and the top's merged GDS were read with KLayout's Python
module, and every shape of the tile was compared with the outline of
292.464 x 282.96 um. The shapes that cross it are listed below, with the
kit's layer names. Every one lies on the ``VSS`` rail of the north or south
edge (the grid's via stacks at y = 0 and 282.96 um belong to ``VSS`` in the
tile's DEF).

======== ========= ======================================= ======= ======= ==========
layer    name      cells                                   north   south   out (um)
======== ========= ======================================= ======= ======= ==========
3/251    P_SUB pin ``VSS`` labels of 8 kit cells (text)    7       11      0.063
7/0      Gate      kit cells                               1,372   3,420   0.0055
10/0     GCut      kit cells                               98      224     0.022
16/0     LIG       kit cells                               98      225     0.008
18/0     V0        kit cells                               1,274   3,222   0.009
19/0     M1        kit cells, tile rails, via1 arrays      108     230     0.009
20/0     M2        tile rails, via1 arrays and VIA23       29      48      0.009
21/0     V1        via1 arrays of the grid                 2,055   5,126   0.009
25/0     V2        VIA23 of the grid                       57      126     0.009
30/0     M3        VIA23, VIA34 and tile stripe ends       57      126     0.017
35/0     V3        VIA34 of the grid                       38      84      0.012
40/0     M4        VIA34 and VIA45 of the grid             38      84      0.012
45/0     V4        VIA45 of the grid                       37      84      0.012
50/0     M5        VIA45 and tile stripe ends              38      65      0.023
19/251   M1 pin    tile pin shapes, 2 kit cell labels      2       3       0.009
20/251   M2 pin    tile pin shapes at three corners        1       2       0.009
======== ========= ======================================= ======= ======= ==========

The labels set the extents, 0.044 um above the north edge
(``AO22x1_ASAP7_75t_L``) and 0.063 um below the south edge
(``XOR2x2_ASAP7_75t_R``, ``XOR2x2_ASAP7_75t_SL`` and
``XNOR2x2_ASAP7_75t_R``), which gives the 0.107 um. Nothing crosses the
east or west edge.

In the top's GDS each of the four tiles keeps the same shapes outside its
outline. Within 0.2 um of a tile's north or south edge the top has shapes
on layers 60/0 to 90/0 (M6 to M9) and on its boundary layer 235/0 only.
The tile rows are 4.32 um apart. The crossing shapes therefore touch
nothing of the top or of another tile. The north edges of ``u_tile0`` and
``u_tile2`` and the south edges of ``u_tile1`` and ``u_tile3`` lie on the
top's outline (655.128 x 570.24 um), so there the shapes also lie outside
the top, which sets its extents of 655.128 x 570.347 um. The top's own M9
straps (90/0) end 0.009 um past its north and south edges.

Not checked
===========

The other ports' slacks were not read in both timers, only
``tr_data[168]``. The TT and FF differences between the read-back and
sign-off, at a bank read path, were not examined. No DRC was run on the
crossing shapes.
