..
   ===========================================================================
   flat_timing.rst : flat timing of srse_top across the tile boundary
   ===========================================================================

======================
Flat timing of the top
======================

Method
======

``flow/flat_timing.tcl`` links the tile's netlist into the top's, where
``u_tile0`` to ``u_tile3`` are instances of the module ``srse_tile``. It
reads the top's SPEF and then the tile's SPEF once for each instance, with
``read_spef -path``. The east tiles stand in MY, a mirror image of the west
ones, so one tile SPEF serves all four. Each corner runs in a session of its
own, and both modes run in that session one after the other, since a new
link deletes the constraints of the last mode.

The constraints are ``constraints/srse_top_func.sdc`` and
``constraints/srse_top_shift.sdc``. The top's SDC has no SRAM, so the script
adds the tile SDC's derates of the SRAM views (0.90 and 1.10 on their arcs,
1.10 on their checks). Clocks stay ideal for netlists without a tree. With
``CLOCK_TREE=1`` they are propagated, and the SDC's port budgets count from
the mean register latency, which then takes in the tiles' registers too.

The report gives, for each mode, the setup and hold WNS, TNS and failing
endpoints, the worst path from or to each group of the top's ports, the
worst path through the inputs and through the outputs of each tile
instance, and in functional mode the stages of the tap read path of each
tile. A negative slack is marked ``VIOLATED``. With propagated clocks it
also gives the late clock arrival at the register clock pins of the spine
and of each tile (clock gates and banks left out), with each tile's mean
against the spine's. A tile whose mean lies further from the spine's than
the clock skew limit is marked ``OVER`` and listed in the verdict, because
the SDC's port budgets then count from a mean that belongs to neither
level. The script exits non-zero when a netlist or SPEF cannot be read,
when a cell is neither a module of the netlists nor a Liberty cell (tap,
filler and decap cells aside), when a section finds no path, or, with
propagated clocks, when a driver of a clock net has no parasitics, since
such a net reads as a wire without delay.

=================== ============================================================
variable            use
=================== ============================================================
``CORNER``          ``SS`` or ``FF``, the Liberty files of the session
``TILE_NETLIST``    netlist of ``srse_tile``
``TOP_NETLIST``     netlist of ``srse_top``
``TILE_SPEF``       parasitics of the tile, read for each instance, empty for none
``TOP_SPEF``        parasitics of the top, empty for none
``CLOCK_TREE``      1 where the netlists hold clock trees, 0 for ideal clocks
``CLOCK_SKEW_PS``   largest distance of a tile's mean register latency from
                    the spine's, the clock check's skew limit
``EXPORT_DB``       a placed level to write as ``EXPORT_NETLIST`` and
                    ``EXPORT_SPEF``, with the parasitics estimated from its
                    placement
=================== ============================================================

The inputs of the three kinds of run are listed below.

======== =========================================== ============================================= ==========
run      netlists                                    parasitics                                    clocks
======== =========================================== ============================================= ==========
placed   written from each level's ``4_place.odb``   estimated from the placement                  ideal
final    ``final/srse_tile.v``, ``final/srse_top.v`` ``final/*.spef`` of each level                propagated
sign-off ``build/signoff/NAME/layout/final.v``       ``build/signoff/NAME/parasitics/CORNER.spef`` propagated
======== =========================================== ============================================= ==========

Each session takes 17 to 19 s for both modes with four threads on the placed
netlists, and 41 to 43 s on the routed netlists with extracted SPEF. The
first timing update of the same placed design took 137 s in OpenSTA's own
executable with four threads, against 2.4 s in the router, so the script
runs in the router.

Placed run
==========

This run is placed and estimated. The netlists were written from the placed
databases of both levels, and their parasitics were estimated from the
placement. Clocks are ideal and no hold repair has run. The top was placed
against the views of an earlier tile placement, which has the same ports.
The 823 drivers left without parasitics (291 in the top and 133 in each
tile) are 691 outputs without a load, 107 tie cells, 24 unused input ports
and one pin without a net.

========= ===== ========== ========== ======== ========== ============ ========
corner    mode  setup WNS  setup TNS  failing  hold WNS   hold TNS     failing
========= ===== ========== ========== ======== ========== ============ ========
SS        func  -2.3 ps    -9.2 ps    4        -21.1 ps   -1,134.4 ps  130
SS        shift 3,668.2 ps 0          0        -21.1 ps   -1,118.8 ps  130
FF        func  182.4 ps   0          0        -17.6 ps   -33,085.1 ps 9,859
FF        shift 4,293.8 ps 0          0        -17.6 ps   -33,085.1 ps 9,859
========= ===== ========== ========== ======== ========== ============ ========

The setup miss lies inside the tiles, from ``u_fft_ctrl.tw_near[45]`` to
``u_fft_ctrl.tw_sum[70]``, once in each of the four instances. At SS all 130
hold misses run from input ports to spine registers with a minimum input
delay of 0 against an ideal clock, the worst from ``apb_presetn`` to
``u_apb_reset_sync.stage1``. At FF 131 run from ports and 9,728 lie inside
the tiles, 2,432 in each. No path across a tile boundary misses setup or
hold.

Tile boundaries
---------------

The table gives the worst path through the inputs and through the outputs
of each instance in functional mode, for setup at SS and hold at FF. Every
one runs from register to register.

========= ====== ========== ======== ====================================================================
instance  side   setup SS   hold FF  worst setup path
========= ====== ========== ======== ====================================================================
u_tile0   into   177.6 ps   34.3 ps  ``u_ingress.gw_valid[0]`` to ``u_tile0/gw_valid_q``
u_tile0   out of 111.3 ps   109.3 ps ``u_tile0/u_port.tr_data[87]`` to ``u_xbar.return_data[87]``
u_tile1   into   236.1 ps   34.2 ps  ``u_sequencer.tile_cor_data[85]`` to ``u_tile1/cor_data_q[19]``
u_tile1   out of 203.7 ps   33.4 ps  ``u_tile1/ctl_idle`` to ``u_sequencer.state[2]``
u_tile2   into   151.5 ps   33.2 ps  ``u_ingress.gw_addr[22]`` to ``u_tile2/gw_addr_q[0]``
u_tile2   out of 90.1 ps    109.5 ps ``u_tile2/u_port.tr_data[83]`` to ``u_xbar.return_data[595]``
u_tile3   into   238.2 ps   36.1 ps  ``u_sequencer.tile_cor_data[255]`` to ``u_tile3/cor_kind_q[1]``
u_tile3   out of 212.4 ps   39.5 ps  ``u_tile3/ctl_idle`` to ``u_sequencer.state[2]``
========= ====== ========== ======== ====================================================================

In shift mode the paths through the tile pins are the tiles' scan chains,
from ``scan_in`` to the first flop of a chain and from the last one to
``scan_out``, with at least 3,668 ps of setup slack at SS and 33.2 ps of
hold slack at FF.

Spine to bank
-------------

A tap or peak read leaves the spine edge register ``u_xbar.tile_tr_*``, is
captured by the tile's input register ``u_port.in_*``, sets the address and
enable registers of the tap banks (``u_port.tap_*``) or of the grid banks
(``u_port.grid_*``), and reaches the bank. Its data returns through the bank
multiplexer register ``u_port.mux_data``, the output register
``u_port.tr_data`` and the spine edge register ``u_xbar.return_data``
(*BUCKSAW-SRSE block specification*, section Tap read path). The stages
that cross a tile's pins differ by instance.

========= ================================ ========== ========
instance  stage                            setup SS   hold FF
========= ================================ ========== ========
u_tile0   spine edge to input register     459.9 ps   35.9 ps
u_tile0   output register to spine edge    111.3 ps   109.3 ps
u_tile1   spine edge to input register     239.3 ps   166.5 ps
u_tile1   output register to spine edge    357.7 ps   33.4 ps
u_tile2   spine edge to input register     468.2 ps   38.8 ps
u_tile2   output register to spine edge    90.1 ps    109.5 ps
u_tile3   spine edge to input register     264.3 ps   169.6 ps
u_tile3   output register to spine edge    290.4 ps   39.5 ps
========= ================================ ========== ========

The stages inside the tile have the same slack in every instance, within
0.1 ps.

================================ ========== ========= ===================================================
stage                            setup SS   hold FF   worst setup path
================================ ========== ========= ===================================================
input to tap bank register       95.3 ps    105.6 ps  ``u_port.in_tap[3]`` to ``u_port.tap_addr[9]``
tap bank register to tap bank    466.1 ps   -7.9 ps   ``u_port.tap_addr[71]`` to ``u_tap_u11`` ``addr_in``
input to grid bank register      46.0 ps    148.7 ps  ``u_port.in_req`` to ``u_port.grid_we[7]``
grid bank register to grid bank  367.5 ps   -6.8 ps   ``u_port.grid_addr[5]`` to ``u_grid_s0_a0`` ``addr_in``
tap bank to multiplexer          81.0 ps    231.8 ps  ``u_tap_u8`` ``rd_out[81]`` to ``u_port.mux_data[81]``
grid bank to multiplexer         65.4 ps    273.0 ps  ``u_grid_s0_a2`` ``rd_out[24]`` to ``u_port.mux_data[88]``
multiplexer to output register   195.7 ps   18.4 ps   ``u_port.mux_req`` to ``u_port.tr_data[77]``
================================ ========== ========= ===================================================

The worst request stage of every tile is the input register to the grid
bank's write enable (46.0 ps at SS). The two hold misses into the banks at
FF are measured with ideal clocks. The clock tree leads the banks' clock
pins, which adds that lead to these hold slacks.

First routed run
================

This run was made on the first routed layouts (tile run C of
``tile_route``). The layout flow had routed both levels, the top against the views of the
routed tile, and wrote their netlists and extracted SPEF under
``final/``. The run on these has propagated clocks. Every driver left
without parasitics (259 in the top and 277 in each tile) drives no load.

========= ===== ========== ============= ======= ======== ========= =======
corner    mode  setup WNS  setup TNS     failing hold WNS hold TNS  failing
========= ===== ========== ============= ======= ======== ========= =======
SS        func  -137.2 ps  -142,154.6 ps 3,576   20.2 ps  0         0
SS        shift 3,832.8 ps 0             0       -73.2 ps -167.2 ps 4
FF        func  -5.1 ps    -102.3 ps     28      5.5 ps   0         0
FF        shift 4,396.8 ps 0             0       -45.9 ps -116.2 ps 4
========= ===== ========== ============= ======= ======== ========= =======

Every setup miss lies inside the tiles, 894 endpoints in each instance at
SS: 451 in the transform lanes (``g_lane``), 305 in ``u_port``, 131 in
``u_window``, 5 in ``u_fft_ctrl`` and 2 in ``u_despread``. The worst, from
``proc_set`` to ``u_window.cut_word[79]``, is the tile's own worst routed
path and has the same slack there. At FF the 28 misses run from grid banks
into ``g_lane``. The four hold misses in shift mode run from ``scan_in[61]``
to the first flop of its chain in ``u_ingress``, a path of the top alone.

Every path through a tile's pins meets, with at least 44.2 ps of setup
slack at SS and 37.8 ps of hold slack at FF.

========= ====== ========== ======== ====================================================================
instance  side   setup SS   hold FF  worst setup path
========= ====== ========== ======== ====================================================================
u_tile0   into   113.8 ps   43.4 ps  ``u_ingress.cfg_valid[0]`` to ``u_tile0/cfg_valid_q``
u_tile0   out of 47.7 ps    118.4 ps ``u_tile0/u_port.tr_data[115]`` to ``u_xbar.return_data[115]``
u_tile1   into   107.4 ps   60.4 ps  ``u_ingress.gw_data[173]`` to ``u_tile1/gw_data_q[45]``
u_tile1   out of 108.7 ps   37.8 ps  ``u_tile1/ctl_idle`` to ``u_sequencer.state[3]``
u_tile2   into   122.1 ps   43.0 ps  ``u_ingress.gw_addr[24]`` to ``u_tile2/gw_addr_q[2]``
u_tile2   out of 44.2 ps    121.5 ps ``u_tile2/u_port.tr_data[118]`` to ``u_xbar.return_data[630]``
u_tile3   into   110.1 ps   55.4 ps  ``u_sequencer.tile_cor_data[216]`` to ``u_tile3/cor_data_q[22]``
u_tile3   out of 66.6 ps    42.9 ps  ``u_tile3/ctl_done`` to ``u_sequencer.tiles_done[3]``
========= ====== ========== ======== ====================================================================

On the tap read path the stages across the pins meet in every instance.
Inside the tiles the grid bank's read data misses the multiplexer register
by 85.7 ps at SS, from ``u_grid_s1_a1`` ``rd_out[2]`` to
``u_port.mux_data[34]``. The bank lead and hold repair have lifted the hold
slack into the banks to 16.6 ps (tap) and 22.6 ps (grid) at FF.

========= ================================ ========== ========
instance  stage                            setup SS   hold FF
========= ================================ ========== ========
u_tile0   spine edge to input register     236.8 ps   81.7 ps
u_tile0   output register to spine edge    47.7 ps    118.4 ps
u_tile1   spine edge to input register     164.6 ps   126.0 ps
u_tile1   output register to spine edge    122.8 ps   37.8 ps
u_tile2   spine edge to input register     292.6 ps   81.4 ps
u_tile2   output register to spine edge    44.2 ps    121.5 ps
u_tile3   spine edge to input register     147.7 ps   115.9 ps
u_tile3   output register to spine edge    186.2 ps   42.9 ps
all       input to tap bank register       34.4 ps    77.7 ps
all       tap bank register to tap bank    286.5 ps   16.6 ps
all       input to grid bank register      7.3 ps     95.1 ps
all       grid bank register to grid bank  270.7 ps   22.6 ps
all       tap bank to multiplexer          22.8 ps    159.5 ps
all       grid bank to multiplexer         -85.7 ps   219.4 ps
all       multiplexer to output register   203.2 ps   17.9 ps
========= ================================ ========== ========

Failure on bad input
====================

Two runs at SS were given inputs that do not fit, and both stopped with a
non-zero exit before any report. With the top's netlist given as the tile's,
``srse_tile`` had no module and the link check stopped:

::

    cells with neither a module nor a Liberty cell: {srse_tile (4)}

With the top's SPEF given as the tile's, the read for ``u_tile0`` stopped
with an error, since the file's net ``apb_irq`` leaves the instance through a
port that ``srse_tile`` does not have.

Routed run at commit 37f5a8c
============================

``make flat-timing`` on the final netlists and SPEF of commit 37f5a8c
(tile run G of ``tile_route``, top run E of ``top_route``), with
propagated clocks, one corner a session.

========= ===== ========== ============ ======= ======== ======== =======
corner    mode  setup WNS  setup TNS    failing hold WNS hold TNS failing
========= ===== ========== ============ ======= ======== ======== =======
SS        func  -10.6 ps   -163.8 ps    84      20.9 ps  0        0
SS        shift 4,181.7 ps 0            0       20.9 ps  0        0
FF        func  104.7 ps   0            0       7.2 ps   0        0
FF        shift 4,548.5 ps 0            0       7.2 ps   0        0
========= ===== ========== ============ ======= ======== ======== =======

The setup misses at SS lie inside the tiles and equal the tile's own
routed figure (-10.6 ps). The shift-mode hold misses of the first run are
gone, since the flow now repairs hold on the scan ports. Every path through
a tile's pins meets:

========= ====== ========== ======== ============================================================
instance  side   setup SS   hold FF  worst setup path
========= ====== ========== ======== ============================================================
u_tile0   into   58.7 ps    35.7 ps  ``u_ingress.gw_addr[3]`` to ``u_tile0/gw_addr_q[3]``
u_tile0   out of 52.3 ps    87.1 ps  ``u_tile0/u_port.tr_data[226]`` to ``u_xbar.return_data[226]``
u_tile1   into   58.5 ps    58.1 ps  ``u_sequencer.tile_cor_data[67]`` to ``u_tile1/cor_data_q[19]``
u_tile1   out of 67.7 ps    28.2 ps  ``u_tile1/ctl_idle`` to ``u_sequencer.state[3]``
u_tile2   into   68.3 ps    38.2 ps  ``u_ingress.gw_valid[2]`` to ``u_tile2/gw_valid_q``
u_tile2   out of 58.8 ps    88.9 ps  ``u_tile2/u_port.tr_data[154]`` to ``u_xbar.return_data[666]``
u_tile3   into   69.0 ps    51.6 ps  ``u_sequencer.tile_cor_data[164]`` to ``u_tile3/cor_data_q[20]``
u_tile3   out of 134.3 ps   24.6 ps  ``u_tile3/ctl_idle`` to ``u_sequencer.state[3]``
========= ====== ========== ======== ============================================================

The worst spine-to-bank path of each tile, stage by stage, at SS (setup)
and SS (hold):

========= ================================ ========= ========= ========= =========
stage                                      u_tile0   u_tile1   u_tile2   u_tile3
========= ================================ ========= ========= ========= =========
setup     spine edge to input register     238.6 ps  119.4 ps  268.5 ps  121.2 ps
setup     input to tap bank register       90.7 ps   90.7 ps   90.7 ps   90.7 ps
setup     tap bank register to tap bank    236.3 ps  235.9 ps  236.4 ps  236.0 ps
setup     input to grid bank register      30.0 ps   30.0 ps   30.0 ps   30.0 ps
setup     grid bank register to grid bank  150.1 ps  149.7 ps  150.2 ps  149.7 ps
setup     tap bank to multiplexer          23.0 ps   22.6 ps   23.1 ps   22.6 ps
setup     grid bank to multiplexer         27.7 ps   27.4 ps   27.8 ps   27.4 ps
setup     multiplexer to output register   147.3 ps  147.3 ps  147.3 ps  147.3 ps
setup     output register to spine edge    52.3 ps   207.3 ps  58.8 ps   246.2 ps
hold      spine edge to input register     199.6 ps  276.2 ps  183.5 ps  282.9 ps
hold      tap bank register to tap bank    116.1 ps  115.7 ps  116.2 ps  115.8 ps
hold      grid bank register to grid bank  113.7 ps  113.3 ps  113.8 ps  113.3 ps
hold      output register to spine edge    173.0 ps  71.4 ps   166.5 ps  72.8 ps
========= ================================ ========= ========= ========= =========

The bank paths meet in every tile; the worst is the tap or grid bank read
into the port's multiplexer register (22.6 ps), whose SRAM clock leads by
the bank branch. The grid bank read that missed by 85.7 ps in the placed
run now has 27.4 ps.


Routed run at commit 701cfc4
============================

``make flat-timing`` on the final netlists and SPEF of commit 701cfc4
(tile run H of ``tile_route``, top run F of ``top_route``), with
propagated clocks, one corner a session.

========= ===== ========== ============ ======= ======== ======== =======
corner    mode  setup WNS  setup TNS    failing hold WNS hold TNS failing
========= ===== ========== ============ ======= ======== ======== =======
SS        func  -20.0 ps   -20.0 ps     1       24.3 ps  0        0
SS        shift 4,023.1 ps 0            0       24.3 ps  0        0
FF        func  82.5 ps    0            0       5.6 ps   0        0
FF        shift 4,503.8 ps 0            0       5.6 ps   0        0
========= ===== ========== ============ ======= ======== ======== =======

Every register-to-register path meets, inside the tiles too. The one
setup miss is the output port ``in_ready`` (from
``u_core_reset_sync.stage2``), -20.0 ps against its 370 ps budget. The
SDC counts that budget from the mean register latency, and in the flat
netlist the mean takes in the tiles' registers: the reference pin is a
tile register at 527.5 ps, where the top's own registers' mean is 688.5 ps
at SS (``make check-clocks-top``). The top's flow, which times the top with
the tiles' views, reads +3.2 ps over all its paths; the sign-off run of
the top times it the same way. Held to the top's own mean, this port would
have about 160 ps more; it is listed here, not closed.

Paths through the tiles' pins, setup at SS and hold at FF:

========= ====== ========== ======== ============================================================
instance  side   setup SS   hold FF  worst setup path
========= ====== ========== ======== ============================================================
u_tile0   into   79.4 ps    84.5 ps  ``u_ingress.gw_set[0]`` to ``u_tile0/gw_set_q``
u_tile0   out of 50.6 ps    47.8 ps  ``u_tile0/u_port.tr_data[36]`` to ``u_xbar.return_data[36]``
u_tile1   into   60.9 ps    101.9 ps ``u_sequencer.tile_cor_data[53]`` to ``u_tile1/cor_data_q[5]``
u_tile1   out of 118.2 ps   19.8 ps  ``u_tile1/ctl_idle`` to ``u_sequencer.state[1]``
u_tile2   into   81.8 ps    87.9 ps  ``u_ingress.gw_set[2]`` to ``u_tile2/gw_set_q``
u_tile2   out of 56.1 ps    59.9 ps  ``u_tile2/u_port.tr_data[44]`` to ``u_xbar.return_data[556]``
u_tile3   into   71.8 ps    106.2 ps ``u_xbar.tile_tr_tap[18]`` to ``u_tile3/u_port.in_tap[0]``
u_tile3   out of 107.5 ps   20.5 ps  ``u_tile3/ctl_idle`` to ``u_sequencer.state[1]``
========= ====== ========== ======== ============================================================

The worst spine-to-bank path of each tile, stage by stage, at SS (setup
and hold):

========= ================================ ========= ========= ========= =========
stage                                      u_tile0   u_tile1   u_tile2   u_tile3
========= ================================ ========= ========= ========= =========
setup     spine edge to input register     296.2 ps  69.0 ps   199.8 ps  71.8 ps
setup     input to tap bank register       94.0 ps   94.0 ps   94.0 ps   94.0 ps
setup     tap bank register to tap bank    180.2 ps  179.9 ps  180.2 ps  179.9 ps
setup     input to grid bank register      29.5 ps   29.5 ps   29.5 ps   29.5 ps
setup     grid bank register to grid bank  241.0 ps  240.8 ps  241.0 ps  240.8 ps
setup     tap bank to multiplexer          40.3 ps   40.0 ps   40.3 ps   40.0 ps
setup     grid bank to multiplexer         27.1 ps   26.8 ps   27.1 ps   26.9 ps
setup     multiplexer to output register   116.8 ps  116.8 ps  116.8 ps  116.8 ps
setup     output register to spine edge    50.6 ps   282.6 ps  56.1 ps   277.7 ps
hold      spine edge to input register     194.7 ps  416.0 ps  231.4 ps  421.3 ps
hold      input to tap bank register       142.9 ps  142.9 ps  142.9 ps  142.9 ps
hold      tap bank register to tap bank    116.7 ps  116.5 ps  116.7 ps  116.5 ps
hold      input to grid bank register      192.8 ps  192.8 ps  192.8 ps  192.8 ps
hold      grid bank register to grid bank  106.0 ps  105.7 ps  106.0 ps  105.8 ps
hold      tap bank to multiplexer          146.1 ps  145.8 ps  146.1 ps  145.8 ps
hold      grid bank to multiplexer         193.2 ps  193.0 ps  193.2 ps  193.0 ps
hold      multiplexer to output register   57.1 ps   57.1 ps   57.1 ps   57.1 ps
hold      output register to spine edge    132.9 ps  75.4 ps   142.7 ps  73.5 ps
========= ================================ ========= ========= ========= =========

Tile clock arrival at commit f992c0e
====================================

The routed run above reads ``in_ready`` at -20.0 ps against a reference
pin in a tile at 527.5 ps, where the clock check gives the spine's
registers a mean of 688.5 ps. That comparison sets an early arrival (the
capture edge of a setup check) against a late mean taken on the tree
stage's estimated wires, so it overstates the gap. The clock arrival was
therefore measured on copies of the final layouts of commit f992c0e in
three ways at SS and FF: flat with both SPEF files, the top alone against
the tile's Liberty views, and the tile alone with its own SPEF and no
driver on its clock port, as the views are written. The flat run's figures
equal those of the run at 701cfc4 above.

Measurements
------------

Late arrivals of the rising edge, with the SDC's derates, are listed below.
A tile's registers clock at its pin's arrival plus its own latency.

=============================================== ===================== =====================
figure                                          SS                    FF
=============================================== ===================== =====================
spine register mean, flat and top alone         646.3 ps              400.3 ps
tile clock pin, top alone                       249.4 to 250.1 ps     157.6 to 161.3 ps
tile's first buffers, flat                      252.9 to 253.8 ps     161.4 to 165.3 ps
tile register mean from its pin, tile alone     345.4 ps              212.4 ps
tile register mean, flat                        598.0 to 600.4 ps     370.6 to 374.2 ps
tile registers against the spine, flat          -45.8 to -48.2 ps     -26.1 to -29.7 ps
view ``max_clock_tree_path`` (no slew, no OCV)  444.8 ps              302.9 ps
view ``min_clock_tree_path``                    221.5 ps              144.1 ps
=============================================== ===================== =====================

The three analyses agree. The spine's mean is the same flat and alone, the
tile's pin differs by the 3 ps of the tile's own port wire, and the tile's
registers lie 345 ps (SS) behind the pin in both the flat run and the tile
alone. Every clock net is annotated in the flat run. The 1,150 drivers
without parasitics contain no clock driver, and the flat net at each tile
pin carries the top's wire and the tile's port wire together (7.86 fF
against 0.56 fF and 7.30 fF). Without the tile SPEF the script stops with
1,302 clock drivers without parasitics in each tile, and the tiles then
read 186 ps early.

The tiles' registers clock 46 to 48 ps before the spine's at SS, over the
40 ps skew limit, and 26 to 30 ps before at FF. The clock check did not see
this. It holds the tile pins' lead (410.4 to 415.4 ps at SS on the tree
stage's estimates) to a window of 337 to 417 ps, which was set from the
tile of commit 37f5a8c (377.4 ps), and its statement that the tiles clock
about 15 ps after the spine came from an earlier tile still (451.6 ps).
The tile's clock check itself works on placement estimates with a driver
on the clock port and gives 386.8 ps at the tree stage and 374.9 ps on the
final database, against 345.4 ps from the extracted tile.

Cause
-----

The top's tree places each tile's clock pin by the view's
``max_clock_tree_path``, which is the tile's latest sink (467.0 ps at SS
with the 5% derate), not its mean. The latest sinks are 543 of the
window's 3,208 registers, on one branch behind the window's clock gate
(``u_icg_window``), at 400 to 467 ps on the extracted wires. The gate's
output net is 55.6 fF extracted against 31.4 fF estimated, and the next net
on the branch 41.4 fF against 19.4 fF. Every other register of the tile
lies at 319 to 387 ps. A tree built on a copy of the placed top with the
view's ``max_clock_tree_path`` lowered by 115.8 ps (the latest sink less
the mean) moved the tile pins' lead by 101 ps, from 404.4 to 409.4 ps to
301.9 to 309.3 ps, which shows that the tree follows that figure.

Also note that ``in_ready`` loses 60 ps in the flat run against the top
alone (+40.0 ps), not 160 ps. The reference pin is 29.9 ps earlier (527.5
against 557.4 ps) and, lying in a tile, shares less clock path with the
launching register, so 30.0 ps less pessimism is removed (26.5 against 56.5
ps).

Change to the tree stage
------------------------

The view stage writes the tile's mean register latency beside each view
(``srse_tile_ss.latency``, 345.4 ps, and ``srse_tile_ff.latency``, 212.4
ps), and the top's tree stage, after the tree is built, puts buffers ahead
of each tile's clock pin until the tile's registers meet the spine's mean at
SS, within half a buffer. The SS and FF views written with the change are
the same as before. A tree built with it on a copy of the placed top of
f992c0e gave the leads below, on the tree stage's estimates, where the
spine's mean is taken from every seventh register.

======== ======== ============ ============ ============== =======
corner   tile     lead before  lead after   tile's latency buffers
======== ======== ============ ============ ============== =======
SS       u_tile0  404.4 ps     336.3 ps     345.4 ps       4
SS       u_tile1  408.3 ps     342.1 ps     345.4 ps       4
SS       u_tile2  404.5 ps     337.1 ps     345.4 ps       4
SS       u_tile3  409.4 ps     343.4 ps     345.4 ps       4
FF       u_tile0  249.9 ps     208.2 ps     212.4 ps       4
FF       u_tile1  256.4 ps     215.7 ps     212.4 ps       4
FF       u_tile2  250.0 ps     208.8 ps     212.4 ps       4
FF       u_tile3  257.6 ps     217.0 ps     212.4 ps       4
======== ======== ============ ============ ============== =======

At that stage the tiles' registers come 1.3 to 7.9 ps after the spine's at
SS. Adding each tile's change in lead to its offset on the routed layout
gives 19 to 20 ps after the spine at SS and 11 to 16 ps after at FF, within
the limit. The lead of this layout shrank by about 16 ps at SS from the tree
stage to extraction, which accounts for most of that. These figures are an
estimate, since no layout has been routed with the change.

Ports
-----

The worst setup and hold slack from or to each group of the top's ports,
on the final layouts of f992c0e, is listed below.

============================ ========= ========= ========= ========= ========= ========= ========= =========
ports                        SS func   SS func   SS shift  SS shift  FF func   FF func   FF shift  FF shift
                             setup     hold      setup     hold      setup     hold      setup     hold
============================ ========= ========= ========= ========= ========= ========= ========= =========
``in_valid``, ``in_first``,  49.1      56.2      4,605.3   56.2      243.0     10.6      4,799.2   10.6
``in_data``
``in_ready``                 -20.0     170.6     4,536.2   170.6     169.8     79.3      4,726.0   79.3
``res_ready``                70.2      34.9      4,586.4   34.9      248.8     5.6       4,765.0   5.6
``res_valid``, ``res_last``, 60.3      94.3      4,576.5   94.3      219.2     45.8      4,735.4   45.8
``res_data``
``core_rst_n``               46.3      71.4      4,639.5   71.4      226.7     17.3      4,819.9   17.3
APB inputs                   4,023.1   47.1      4,023.1   47.1      4,503.8   15.4      4,503.8   15.4
APB outputs                  4,726.0   127.7     4,726.0   127.7     4,858.7   56.5      4,858.7   56.5
``scan_in[0:62]``            ..        ..        4,303.4   48.2      ..        ..        4,572.2   8.5
``scan_out[0:62]``           ..        ..        4,240.8   155.1     ..        ..        4,565.4   68.2
``scan_in[63]``              ..        ..        4,214.3   563.6     ..        ..        4,571.3   314.5
``scan_out[63]``             ..        ..        4,177.0   646.3     ..        ..        4,566.3   338.3
============================ ========= ========= ========= ========= ========= ========= ========= =========

Slacks are in ps, and the scan ports are false paths in functional mode
(``..``). Only ``in_ready`` misses. The whole run is otherwise as at
701cfc4 (setup -20.0 ps and hold 24.3 ps at SS, 82.5 ps and 5.6 ps at
FF), with no section missing and the tiles over the skew limit at SS in
both modes.

Not run
-------

The layout flow has not been run with the change, so no flat run on a
layout with balanced tile pins exists, and the port slacks above are those
of the early tiles. The TT view was not written with the change, and the
tree stage's timing repair was not run after it. The tile's window branch,
up to 122 ps behind the tile's mean on extracted wires while the tile's
clock check reads a skew of 25.5 ps on estimates, is left as it is. The clock check's window for the tile pins'
lead still follows the tile of 37f5a8c. Held to the current tile's 345.4
ps and 212.4 ps within 40 ps, it would be 305 to 385 ps at SS and 172 to
252 ps at FF.

One-lane layouts, commit e1840e2
================================

``make flat-timing`` on the final layouts of the one-lane tile (run J of
``tile_route``) and the top of run G with the engines' threshold copy
(commit e1840e2). Both levels linked, every clock driver annotated, both
modes at SS and FF. The script's verdict: no check with negative slack,
no register group off the spine's clock, no section missing, at both
corners.

The register clock latency per level in functional mode is listed below
(late arrival, rising edge, the means in ps, the offset against the
spine's mean).

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    582.3     0.0       352.1     0.0
u_tile0  605.6     +23.3     383.9     +31.8
u_tile1  591.6     +9.3      362.8     +10.7
u_tile2  604.4     +22.1     383.2     +31.1
u_tile3  592.8     +10.5     365.0     +12.9
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode is listed below
(ps).

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 62.0         85.1        232.1        38.4
in_ready                    97.6         68.2        243.0        22.6
res_ready                   22.7         79.3        165.4        48.7
res_valid, res_last,        87.4         78.2        223.7        12.7
res_data
core_rst_n                  51.3         108.7       209.6        51.0
APB inputs                  4,050.6      43.3        4,513.8      12.3
APB outputs                 4,751.3      137.2       4,870.4      57.1
=========================== ============ =========== ============ ===========

All paths: setup +1.3 ps and hold +23.8 ps at SS, setup +88.8 ps and hold
+6.6 ps at FF in functional mode; shift mode +4,050.6 ps and +23.8 ps at
SS, +4,513.8 ps and +6.6 ps at FF. The tiles' registers now lie 9 to 23 ps
after the spine's at SS, against 46 to 48 ps before them at f992c0e, and
``in_ready`` meets with 97.6 ps, against -20.0 ps.

An earlier top of the same day, with the tile of layout c and before the
threshold copy, read -6.7 ps at ``res_ready`` and the south tiles 43 ps
after the spine: its tile pins had been placed within 3 ps on the tree
stage's estimates, and routing moved the north pins 26 ps earlier and the
south ones 13 ps later. That spread is not controlled by the flow, only
measured here.

Layouts of runs K and H, commit 8a51220
=======================================

``make flat-timing`` on the tile of ``tile_route`` run K and the top of
``top_route`` run H. Both levels linked, every clock driver annotated,
both modes at SS and FF. The script's verdict: no check with negative
slack, no register group off the spine's clock, no section missing, at
both corners.

The register clock latency per level in functional mode is listed below
(late arrival, rising edge, the means in ps, the offset against the
spine's mean).

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    577.7     0.0       358.7     0.0
u_tile0  586.5     +8.8      370.3     +11.6
u_tile1  587.2     +9.4      365.2     +6.5
u_tile2  586.3     +8.6      370.2     +11.4
u_tile3  593.3     +15.6     369.5     +10.8
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode is listed below
(ps).

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 77.3         79.0        245.5        32.2
in_ready                    95.9         59.5        234.1        21.1
res_ready                   73.1         51.9        233.4        27.0
res_valid, res_last,        6.3          54.5        189.4        7.7
res_data
core_rst_n                  76.4         77.3        227.6        30.5
APB inputs                  4,197.3      41.1        4,589.0      13.3
APB outputs                 4,751.6      124.2       4,871.7      54.8
=========================== ============ =========== ============ ===========

All paths: setup +3.5 ps and hold +23.9 ps at SS, setup +70.5 ps and hold
+6.0 ps at FF in functional mode; shift mode +4,197.3 ps and +23.9 ps at
SS. Every port meets its budget. The thinnest is ``res_valid`` (+6.3 ps at
SS), whose path starts at the core reset synchronizer in the south of the
spine, runs through three repeaters and a NOR gate to the north edge, and
passes a hold buffer ahead of the output buffer. The port is gated by the
synchronized reset after its register, a choice that now costs most of
its budget; it was 87.4 ps on the layouts of e1840e2. The reference pin
that the flat constraints take for the mean (``u_tile0/u_window.select_word[3]``)
is a tile register, with an early arrival of 506.8 ps at SS.

Layouts of runs L and I, commit 4eeabe8
=======================================

``make flat-timing`` on the tile of ``tile_route`` run L, whose bank
clocks are balanced, and the top of ``top_route`` run I. The script's
verdict at both corners: no check with negative slack.

The tiles' mean register latency rose by 18 ps at SS with the third trunk
buffer of the bank branch, and the top's tree, balanced to the tiles'
views, clocks the spine's registers 41.7 ps later than on run H. The
register clock latency per level in functional mode is listed below (late
arrival, rising edge, the means in ps, the offset against the spine's
mean).

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    619.4     0.0       383.8     0.0
u_tile0  626.9     +7.6      392.7     +8.9
u_tile1  632.3     +13.0     395.5     +11.8
u_tile2  629.1     +9.8      394.2     +10.4
u_tile3  631.1     +11.7     394.1     +10.3
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode is listed below
(ps).

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 42.8         85.1        209.9        30.1
in_ready                    12.2         178.6       184.2        96.9
res_ready                   6.8          31.0        202.4        21.3
res_valid, res_last,        33.7         87.6        215.3        23.5
res_data
core_rst_n                  49.4         84.4        215.3        33.4
APB inputs                  4,179.8      41.1        4,584.3      10.7
APB outputs                 4,742.9      128.0       4,867.7      56.5
=========================== ============ =========== ============ ===========

All paths: setup +5.8 ps and hold +22.8 ps at SS, setup +67.1 ps and hold
+6.8 ps at FF in functional mode; shift mode +4,154.4 ps and +22.8 ps at
SS, and hold +6.8 ps at FF. Every port meets its budget. The later spine
clock moved the port slack: ``res_valid`` gained 27 ps, while ``in_ready``
and ``res_ready`` lost 84 and 66 ps, and ``res_ready`` (+6.8 ps at SS, into
the result formatter's skid register) is now the thinnest.

Layouts of runs L and J, commit bf66b5f
=======================================

``make flat-timing`` on the tile of ``tile_route`` run L and the top of
``top_route`` run J, which was laid out again for the ``in_ready`` change.
The script's verdict at both corners: no check with negative slack.

The register clock latency per level in functional mode is listed below
(late arrival, rising edge, the means in ps, the offset against the
spine's mean).

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    607.3     0.0       368.3     0.0
u_tile0  618.1     +10.8     390.5     +22.2
u_tile1  609.3     +2.0      376.4     +8.1
u_tile2  616.9     +9.6      389.6     +21.3
u_tile3  609.8     +2.5      378.9     +10.6
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode is listed below
(ps).

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 48.4         78.7        228.6        33.5
in_ready                    64.2         73.7        222.4        22.3
res_ready                   78.7         44.2        236.5        29.6
res_valid, res_last,        45.1         51.4        216.5        4.9
res_data
core_rst_n                  83.0         67.5        224.6        30.7
APB inputs                  4,165.5      43.1        4,577.6      11.6
APB outputs                 4,752.2      123.6       4,875.0      56.8
=========================== ============ =========== ============ ===========

All paths: setup +8.6 ps and hold +24.1 ps at SS, setup +67.2 ps and hold
+4.9 ps at FF in functional mode; shift mode +4,165.5 ps and +24.1 ps at
SS, and hold +4.9 ps at FF. Every port meets its budget. The tile
boundaries have at least +51.0 ps of setup at SS (``gw_addr`` into
``u_tile2``). The thinnest hold is ``res_valid`` at FF (+4.9 ps), where
run I had +23.5 ps, and the FF offsets of ``u_tile0`` and ``u_tile2``
(+22.2 and +21.3 ps) stay within the 40 ps skew limit.

Layouts of runs L and K, commit 7022283
=======================================

``make flat-timing`` on the tile of ``tile_route`` run L and the top of
``top_route`` run K, laid out again for the second ``in_ready`` change. The
script's verdict at both corners: no check with negative slack.

The register clock latency per level in functional mode is listed below
(late arrival, rising edge, the means in ps, the offset against the
spine's mean).

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    592.9     0.0       365.6     0.0
u_tile0  596.0     +3.1      375.3     +9.7
u_tile1  609.0     +16.1     379.2     +13.5
u_tile2  595.8     +2.9      374.9     +9.3
u_tile3  612.5     +19.6     379.5     +13.9
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode is listed below
(ps).

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 28.7         66.8        211.8        24.3
in_ready                    64.5         93.4        213.7        28.1
res_ready                   46.9         72.8        224.5        32.3
res_valid, res_last,        80.4         70.7        212.5        14.3
res_data
core_rst_n                  77.6         71.7        226.9        29.3
APB inputs                  4,233.4      41.2        4,613.0      12.2
APB outputs                 4,753.0      126.3       4,872.1      56.8
=========================== ============ =========== ============ ===========

All paths: setup +5.1 ps and hold +22.1 ps at SS, setup +66.4 ps and hold
+6.9 ps at FF in functional mode; shift mode +4,142.7 ps and +22.1 ps at
SS, and hold +6.9 ps at FF. Every port meets its budget. The thinnest port
is now ``in_valid`` into ``ready_q`` (+28.7 ps at SS), the path that the
change added. The tile boundaries have at least +51.4 ps of setup at SS.

Layouts of runs M and M, commit fd538fc
=======================================

``make flat-timing`` on the tile of ``tile_route`` run M (output margin in
the ECO stage) and the top of ``top_route`` run M (laid out again on the
tile's new views, with M8 at the M7 pitch). The script's verdict at both
corners: no check with negative slack.

The register clock latency per level in functional mode (late arrival,
rising edge, means in ps, offset against the spine's mean):

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    614.3     0.0       369.9     0.0
u_tile0  622.4     +8.1      391.7     +21.8
u_tile1  621.3     +7.0      386.2     +16.3
u_tile2  621.2     +6.9      390.8     +20.9
u_tile3  628.6     +14.3     385.8     +15.9
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode (ps):

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 47.0         34.4        191.6        32.0
in_ready                    37.8         199.1       195.1        96.4
res_ready                   65.5         55.3        225.3        29.6
res_valid, res_last,        77.0         65.5        230.9        11.5
res_data
core_rst_n                  70.2         75.2        220.2        34.6
APB inputs                  4,084.0      41.1        4,533.7      11.9
APB outputs                 4,745.6      128.0       4,868.6      56.7
=========================== ============ =========== ============ ===========

All paths: setup +8.6 ps and hold +23.5 ps at SS, setup +67.2 ps and hold
+7.0 ps at FF in functional mode; shift mode +4,084.0 ps and +23.5 ps at
SS, and hold +7.0 ps at FF. Every port meets its budget; the thinnest is
``in_ready`` (+37.8 ps at SS). The tile boundaries have at least +55.2 ps
of setup at SS (out of ``u_tile0``, ``tr_data[105]``), where run K's
layouts had +51.4 ps.

Layouts of runs N and N, commit 9fc29fd
=======================================

``make flat-timing`` on the tile of ``tile_route`` run N (the frozen
outline as constants) and the top of ``top_route`` run N (the bump mesh
and the mended spine). The script's verdict at both corners: no check with
negative slack.

The register clock latency per level in functional mode (late arrival,
rising edge, means in ps, offset against the spine's mean):

======== ========= ========= ========= =========
group    SS mean   SS offset FF mean   FF offset
======== ========= ========= ========= =========
spine    601.9     0.0       371.1     0.0
u_tile0  598.1     -3.8      378.8     +7.7
u_tile1  608.9     +7.0      377.1     +6.0
u_tile2  598.6     -3.3      379.2     +8.1
u_tile3  610.8     +8.9      376.8     +5.7
======== ========= ========= ========= =========

The worst slack of each group of ports in functional mode (ps):

=========================== ============ =========== ============ ===========
ports                       SS setup     SS hold     FF setup     FF hold
=========================== ============ =========== ============ ===========
in_valid, in_first, in_data 53.0         60.2        213.9        29.0
in_ready                    58.7         88.8        217.9        21.5
res_ready                   21.8         76.3        203.9        42.2
res_valid, res_last,        33.1         88.5        185.2        23.5
res_data
core_rst_n                  78.2         78.7        219.9        37.0
APB inputs                  4,148.5      48.2        4,575.4      15.4
APB outputs                 4,750.6      129.4       4,869.6      54.6
=========================== ============ =========== ============ ===========

All paths: setup +3.7 ps and hold +24.1 ps at SS, setup +66.5 ps and hold
+7.0 ps at FF in functional mode; shift mode +4,148.5 ps and +24.1 ps at
SS, and hold +7.0 ps at FF. Every port meets its budget; the thinnest is
``res_ready`` (+21.8 ps at SS, into the result unit's skid register). The
tile boundaries have at least +51.8 ps of setup at SS (into ``u_tile1``,
``cor_data``).
