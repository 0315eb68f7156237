..
   ===========================================================================
   integration.rst : integration notes of srse_tile and srse_top
   ===========================================================================

===============================
BUCKSAW-SRSE integration notes
===============================

.. sectnum::

BUCKSAW-SRSE is delivered as the top level ``srse_top``, which places the
hardened tile ``srse_tile`` four times around the spine (``u_tile0`` to
``u_tile3``), together with the tile's views. The layouts described
here are those of commit 7022283, the tile of run L (*Tile: tree to GDS*)
and the top of run K (*Top: tree to GDS*). Flat figures come from ``make
flat-timing`` on these layouts (*Flat timing of the top*, section Layouts
of runs L and K) and its reports ``timing_SS.log`` and ``timing_FF.log``.
The tile's whole sign-off run on its layout ends ``SIGNOFF PASS`` (*Tile:
whole sign-off runs*, section Tenth and eleventh runs). The top's results
are given in *Top: whole sign-off run*, section Ninth run.

Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff``
from the final stage of each level, writes ``manifest.txt`` with the name,
size, SHA-256 and contents of every view, and reads the views back. The
views are listed below. Corner files exist for SS, TT and FF, and mode
files for ``func`` and ``shift``.

=========================== ===== =============================================== ============================
file                        level contents                                        source
=========================== ===== =============================================== ============================
``srse_tile.lef``           tile  abstract, 507 signal pins on M4 at the east     tile view stage, SS session
                                  edge, VDD and VSS on M6 straps
``srse_tile_<corner>.lib``  tile  timing model                                    tile view stage, each corner
``srse_tile.gds``           tile  layout, SRAMs as empty cells                    tile final stage
``srse_top.gds``            top   layout with the four tiles merged               top final stage
``<level>.v``               both  final netlist, with fill and tap cells          final stage of each level
``<level>_<corner>.spef``   both  parasitics of the single extraction             final stage of each level
``<level>_<mode>.sdc``      both  constraints of one mode, resolved               read on the final database
=========================== ===== =============================================== ============================

The abstract and the timing models are the views that the top is built
with, written from the tile's final database with its parasitics,
functional constraints and propagated clocks. The models carry no input
drivers, because a driver on ``core_clk`` would be counted into every arc,
and keep the scan ports timed so that the top can time its shift paths.
The top's final stage merges the tile GDS into its own. The kit provides
``fakeram_256x128`` and ``fakeram7_64x256`` as LEF, Liberty and Verilog
only, so both GDS files hold the SRAMs as empty cells, and the receiver
must supply their layout. ASAP7 has one set of extraction rules, so each
level is extracted once, and its three corner files are copies of that
extraction with equal checksums in the manifest.

The constraints compute their reference arrival with procedures that
sign-off provides. Each mode is therefore read on the final database with
its parasitics and the clock tree marked as built, and written out
resolved, with one register clock pin as reference pin and propagated
clocks. Both modes are read as sign-off reads them, without the layout
flow's setting that leaves ``scan_en`` free.

Each check writes a log and a pass file under ``build/handoff/logs`` and
stops the build on a failure. The timing read-back links each level for
each mode with the kit, SRAM and tile views, the netlist, the parasitics
of all three corners and the mode's constraints. It fails on any warning
of the link, the parasitics or the constraints, on a cell without timing,
on a loaded driver without parasitics, on a corner without a setup or hold
path, and at the top on tile pins that differ between LEF and Liberty,
leave the east edge or lack the M6 straps. The GDS read-back fails on a
wrong top cell, on SRAM counts other than 16 and 12 a tile, on a merged
tile that differs from the tile GDS, and on an empty cell other than the
SRAMs. Each check was seen to fail on a bad copy of a view.

On the layouts of 4eeabe8 every check passed. The tile GDS holds 28 SRAM
instances and the top 112. The read-back extents are 292.464 x 283.067 um
for the tile and 655.128 x 570.347 um for the top, 0.107 um taller than
the outlines of *BUCKSAW-SRSE floorplan*. The extra height is text without
area, the kit cells' ``VSS`` labels on layer 3/251 (P_SUB pin), which lie
0.044 um above the tile's north edge (``AO22x1_ASAP7_75t_L`` in the top
row) and 0.063 um below its south edge (``XOR2x2`` and ``XNOR2x2`` cells in
the bottom row). Drawn shapes cross the north and south edges by at most
0.023 um, and none crosses the east or west edge. They are listed below.
Both edges carry a ``VSS`` rail, and every shape that crosses them lies on
that rail.

================================= ==================================================== ==========
layers                            shapes                                               out (um)
================================= ==================================================== ==========
7/0, 10/0, 16/0, 18/0, 19/0       kit cells of the edge rows, on their rail            0.022
19/0, 20/0, 21/0                  the grid's M1 and M2 rails on the edges, via arrays  0.009
19/251, 20/251                    pin shapes of the tile at three corners              0.009
25/0 to 50/0                      the grid's via stacks and M3 and M5 stripe ends      0.023
3/251                             ``VSS`` labels of kit cells (text)                   0.063
================================= ==================================================== ==========

In the top's merged GDS the tiles keep these shapes outside their
outlines. Within 0.2 um of a tile's north or south edge the top has shapes
on M6 and above only, while the crossing shapes reach M5 at most, and the
tile rows are 4.32 um apart, so no crossing shape can touch a neighbour
inside the top. The north edges of ``u_tile0`` and ``u_tile2``
and the south edges of ``u_tile1`` and ``u_tile3`` lie on the top's
outline, so there the same shapes also lie outside the top, together with
the top's own M9 straps, which end 0.009 um past its north and south
edges. A block abutted to the top at those edges can touch them only
within 0.023 um of the shared edge, on ``VSS``.

The worst slack of the timing read-back is given below in ps. It is
reported but not judged, since sign-off judges it.

====== ====== ======== ======= ======== ======= ======== =======
level  mode   SS setup SS hold TT setup TT hold FF setup FF hold
====== ====== ======== ======= ======== ======= ======== =======
tile   func   5.0      24.1    50.8     12.9    66.1     7.0
tile   shift  4,477.4  24.1    4,638.7  12.9    4,729.3  7.0
top    func   3.7      25.8    136.3    13.8    188.8    8.5
top    shift  4,148.3  25.8    4,410.2  13.8    4,516.3  8.5
====== ====== ======== ======= ======== ======= ======== =======

These are the readings on the tile of ``tile_route`` run N and the top of
``top_route`` run N. The tile of run N has the figures of run M. The tile's worst setup at SS is a bank read path, as
in the flow and in sign-off. The output ``tr_data[168]`` reads +27.3 ps
there, and sign-off +64.6 ps. On the tile of run L, before the ECO stage
repaired the outputs with a margin of 35 ps (*Hand-off read-back against
sign-off*, section Output margin in the ECO stage), the read-back read
that output at -3.8 ps and sign-off at +36.3 ps; the rest of this section
explains that gap on run L. The constraints for that output are
the same in both (an output delay of 407 ps from a reference register, a
4 fF load, 25 ps of setup uncertainty and derates of 5% either way).

The difference lies in the timers. OpenROAD's timer, which sign-off runs,
times a setup check at an output against the reference register's late
clock arrival, the side of the launch, and gives no reconvergence credit.
The layout tool, which runs the read-back, takes the reference's early
arrival, as for a capturing register, and credits the clock path that the
launch and the reference share. Both tools find the same arrivals at the
reference pin, so the difference is the reference's late arrival less its
early arrival less that credit. The read-back of the output was repeated
with one change at a time, and in OpenROAD's timer, with the results
below (*Hand-off read-back against sign-off*).

================================================================= ==========
read-back of ``tr_data[168]`` at SS, functional mode              slack (ps)
================================================================= ==========
as built (reference ``g_lane[0].u_lane.part_k2[144]``)            -3.8
sign-off's reference register (``u_port.tap_wdata[2753]``)        -7.3
that register and sign-off's own extraction                       -0.3
that register, sign-off's database, extraction and SS libraries   -0.3
the same inputs in OpenROAD's timer                               +36.3
as built in OpenROAD's timer                                      +29.1
constraints resolved in a session of SS alone                     -7.1
SS libraries alone in the read-back session                       -3.8
no reconvergence credit                                           -26.8
no derates                                                        +33.4
no derates on clock paths                                         +17.4
no setup uncertainty                                              +21.2
no load on the port                                               +9.0
================================================================= ==========

With the same reference register and inputs, the two reports pass the
same pins and their data arrivals differ by 0.1 ps. The reference's clock
arrives 336.7 ps early and 391.5 ps late, and 18.3 ps of shared clock path
is credited, so the timers' treatment of the reference accounts for the
whole difference of 36.6 ps between -0.3 and +36.3 ps. The reference
register chosen and the extraction account for the rest of the gap
between the read-back's -3.8 ps and sign-off.

For an integrator who times the tile's outputs from these views, the
read-back's figure is the one to use. The reference register stands for
the register that captures the output beyond the edge, and a setup check
takes a capturing clock at its early arrival, as both timers do between
registers. Sign-off's reading of the outputs is optimistic by the spread
of the reference's clock path less the shared part, 36.5 ps at
``tr_data[168]``, and a receiver whose timer treats the reference as
OpenROAD's does will read the outputs as optimistically. The hand-off views, the read-back and
sign-off's command were left unchanged. On run L ``tr_data[168]`` missed
its 407 ps budget by 3.8 ps at SS in the read-back; on run M, whose ECO
stage repairs the outputs against a budget 35 ps tighter, it keeps
+27.3 ps, and +22.6 ps under the worst of the ten registers nearest the
mean clock arrival taken as the reference. The flat run, which times the
spine registers that capture the tile outputs, has every path out of the
tiles met, the least by 51.8 ps at SS on run N (section Per-tile budgets).

Not checked are the GDS pin shapes against the abstract, and the resolved
constraints against the project's constraints line by line. The abstract
also carries rail ends at the outline on M1 and M2 (VDD and VSS) and on M5
(VSS), which the check lists without failing.

Clocks
======

The clocks are asynchronous to each other. Both modes time them with 25 ps
of setup and 10 ps of hold uncertainty and derate cells and nets by 5%
either way. Their periods and pins are listed below.

========= ========= ====== =====================================================
clock     func      shift  pins
========= ========= ====== =====================================================
core_clk  813.8 ps  10 ns  south edge of the spine, middle of the tile's east edge
apb_pclk  10 ns     10 ns  south edge of the spine, top level only
========= ========= ====== =====================================================

Latency
-------

The register clock latency at each level is listed below, as the late
arrival of the rising edge in functional mode, clock gates and banks left
out. The tile's figure is its mean from its clock pin, which the view
stage writes beside the views as
``build/srse_tile/views/srse_tile_{ss,ff}.latency`` (279.8 ps at TT). The
other figures are the flat run's means, with each tile's offset against the
spine's (*Flat timing of the top*, section Layouts of runs N and N). All
offsets are within the project's skew limit of 40 ps.

====================================== ================ ================
figure                                 SS (ps)          FF (ps)
====================================== ================ ================
tile registers from the tile's pin     371.4            228.5
spine registers, flat                  601.9            371.1
``u_tile0`` registers, flat            598.1 (-3.8)     378.8 (+7.7)
``u_tile1`` registers, flat            608.9 (+7.0)     377.1 (+6.0)
``u_tile2`` registers, flat            598.6 (-3.3)     379.2 (+8.1)
``u_tile3`` registers, flat            610.8 (+8.9)     376.8 (+5.7)
====================================== ================ ================

Every port budget counts from the mean clock arrival at the registers of
the level that the constraints describe (``at_mean_arrival``), so that the
level's own clock tree does not eat into the budget. In the tile's
constraints this is the tile's mean. In the top's constraints, read on the
top alone, it is the spine's mean. In a flat netlist the mean takes in the tiles'
registers as well, so the top's budgets hold only while the tiles clock
close to the spine. Each session picks its own register nearest the mean,
so the flow's stages, the hand-off, the flat run and sign-off time the
ports from different registers. On layouts L and K the resolved hand-off
constraints take ``g_lane[0].u_lane.part_k2[144]`` as reference in the
tile, and ``u_ingress.mid_data[152]`` (core_clk) and
``u_apb_regs.iterations[0]`` (apb_pclk) at the top. The spread that this
gives at the ports is measured in *Hand-off read-back against sign-off*
(sections Reference spread and Top ports against the reference spread).

The tile's timing model holds only its earliest and latest register in the
clock arcs, and the latest sits on a gated branch well behind the mean. The
top's tree stage therefore puts buffers ahead of each tile's clock pin
until the pin's arrival plus the tile's latency file meets the spine
registers' mean at SS, within half a buffer. On run K the tree stage put
one buffer ahead of the clock pins of ``u_tile1`` and ``u_tile3`` and none
ahead of the others, which left the tiles within -6.5 to +1.7 ps of the
registers' mean (*Top: tree to GDS*, section Run K). On run N, the
layout of the figures above, the tiles' clock pins lead the spine's
registers by 369.8 to 377.2 ps at SS and 224.6 to 232.5 ps at FF
(``make check-clocks-top``), and routing left them at the offsets above. A top
level built around the tile must place its clock pins in the same way.

Resets
======

Both resets are active low and asynchronous at the pins. Each is sampled by
a two-stage synchronizer in its own domain, for assertion as well as
release, so the clock of a domain must run while its reset is asserted. The
minimum low times are listed below. A shorter reset has no defined effect.

============ ========= ============================== =================================
reset        domain    minimum low time               reaches
============ ========= ============================== =================================
core_rst_n   core_clk  50 core_clk cycles (40.7 ns)   the spine's core domain, and each
                                                      tile through a spine register
apb_presetn  apb_pclk  4 apb_pclk cycles (40 ns)      the APB registers
============ ========= ============================== =================================

At power-on both resets must be asserted with both clocks running, and the
minimum low times count from then. The resets can be released in either
order. The derivation of the minimum times and the effect of each reset are
given in *BUCKSAW-SRSE block specification*, section Clocks, resets and
modes. At the tile, ``core_rst_n`` is a synchronous reset captured next to
its pin and timed as any other tile input.

``scan_en`` is 0 in functional operation and has no pin register. It may
change only while both resets are asserted, and each reset must then stay
asserted for at least its minimum low time after ``scan_en`` falls, because
shifting bypasses the synchronous resets (*BUCKSAW-SRSE interface*, section
Resets and scan).

Scan
====

``srse_top`` has 64 scan chains on ``scan_in`` and ``scan_out``. Tile ``t``
takes chains ``12t`` to ``12t+11`` on its 12-bit ports, so that
``scan_in[12t+i]`` feeds its ``scan_in[i]`` and its ``scan_out[i]`` drives
``scan_out[12t+i]``. The chains are listed below, with the lengths that the
scan shift run traced in the netlists of 4eeabe8.

=========== ========= ========= ============ ================
chains      level     clock     flops        length
=========== ========= ========= ============ ================
0 to 47     tiles     core_clk  4 x 16,813   1,401 and 1,402
48 to 62    spine     core_clk  27,860       1,857 and 1,858
63          spine     apb_pclk  278          278
=========== ========= ========= ============ ================

Shift mode runs both clocks at 10 ns with ``scan_en`` at 1, and gives the
scan inputs and outputs a budget of 5,000 ps. Each chain stays in one clock
domain and needs no lockup latch. The scan flops have ``QN`` only, so a
chain of odd length delivers its pattern inverted at ``scan_out``, and
pattern generation must allow for it. The reset synchronizer flops are on
no chain, so shifting cannot reset the design (*BUCKSAW-SRSE floorplan*,
section Scan chains). The scan shift run shifted all 12 tile chains and all
64 top chains on the routed netlists. In the flat run's shift mode the scan
ports have at least 4,183.8 ps of setup slack at SS and 30.1 ps of hold
slack at FF.

Power
=====

The static drop limit of 3% a rail is shared between the levels, since
their drops add. The supplies are listed below, with the shares of
*BUCKSAW-SRSE block specification*, section Power.

===== ======================================= ===== =================================
level supply pins                             share measured
===== ======================================= ===== =================================
tile  VDD and VSS on M6 straps across the     0.5%  0.30% on VDD, 0.41% on VSS
      tile, 0.288 um at a pitch of 4.32 um
top   M8 and M9 mesh, 2 um straps, a VDD      2.5%  1.89% on VDD, 2.00% on VSS,
      and VSS pair every 6 um on both               fed at the bumps
      layers, reaching the tiles through M7
===== ======================================= ===== =================================

The SRAMs are modelled by assumed powers of 4.5 mW for each grid bank
(``fakeram_256x128``) and 3 mW for each tap bank (``fakeram7_64x256``),
about 108 mW a tile in macros alone, and 243.3 mW a tile in all. The
tile's drop was read by sign-off's drop check on the layout of run L
(*Tile: tree to GDS*, section Run L), which keeps every clock cell between
the first and last M5 strap of each rail in its row.

The top is fed at the SoC's bumps, 16 um pads on a 50 um grid for each
rail, each modelled as source points on its rail's M9 straps under the pad
(*BUCKSAW-SRSE block specification*, section Power). The points are written
by ``make bump-sources`` into the top's sign-off configuration, and the
project's own drop check (``make ir-top``) feeds the rails at the same
points. Sign-off's drop check places a hardened block's current at the
centre and the ends of each of its supply pin shapes, so each tile's
current enters the top's grid on three lines across the tile; the own
check gives the same layout and powers to the layout tool's solver.

On the layout of record (``top_route`` run N) sign-off reads 1.89% on VDD
at ``u_tile0`` and 2.00% on VSS at ``u_tile1``, and the own check 0.73% and
1.11%, against 2.5%. The mesh's straps are the widest that M8 and M9
allow, because each bump's current spreads sideways through them to the
tiles: straps of 1.6 um at 10.8 and 21.6 um read 4.65% on VDD (*Top: whole
sign-off run*, section Bump feed). An integrator's own drop analysis of
the top should feed it at the real bumps and spread each tile's current
over its M6 straps, or use the tile's instance powers.

Per-tile budgets
================

Budgets
-------

Every tile input except ``core_clk`` and ``scan_en`` is captured by a flop
next to its pin, and every output is driven by one. The budgets of each
port group are listed below, in ps from the mean clock arrival at the
tile's registers. The band is the share of the east edge's height that
holds the pins, counted from the south.

================================================ === ========= ======== ======== ========= =========
ports                                            dir edge band func max func min shift max shift min
================================================ === ========= ======== ======== ========= =========
``gw_*``, ``cfg_*``                              in  64 to 97% 407      20       5,000     0
``ctl_start``, ``ctl_set``                       in  64 to 97% 407      20       5,000     0
``ctl_done``, ``ctl_idle``                       out 64 to 97% 407      0        5,000     0
``core_rst_n``                                   in  64 to 97% 407      20       5,000     0
``tr_req``, ``tr_peak``, ``tr_user``, ``tr_tap`` in  36 to 62% 407      20       5,000     0
``tr_valid``, ``tr_data``                        out 36 to 62% 407      0        5,000     0
``cor_*``                                        in  3 to 34%  407      20       5,000     0
``scan_in``                                      in  3 to 34%  untimed  untimed  5,000     0
``scan_out``                                     out 3 to 34%  407      0        5,000     0
================================================ === ========= ======== ======== ========= =========

The inputs are driven by a ``BUFx4`` and the outputs load 4 fF, one
register input and up to 20 um of wire. A path across the edge holds the
spine edge register's clock-to-output, a wire on each side, the skew and a
setup time, and each side gets half the period. The tile keeps its 407 ps
less 25 ps of uncertainty for its wire and setup time. The 20 ps input
minimum is the spine register's least clock-to-output at FF less the skew,
and the output minimum takes its hold time as zero (*BUCKSAW-SRSE
floorplan*, section Budgets). The scan inputs carry no data in functional
mode and are out of timing there, while ``scan_out`` keeps the functional
output budget in the constraints.

Slack in the flat run
---------------------

The worst slack through the inputs and the outputs of each tile instance in
the flat run, functional mode, is listed below in ps. All paths across the
tile edges meet, the least setup slack being 51.8 ps at SS into
``u_tile1`` and the least hold slack 22.7 ps at FF out of ``u_tile3``
(tile of ``tile_route`` run N, top of ``top_route`` run N).

========= ====== ======== ======= ======== =======
instance  side   SS setup SS hold FF setup FF hold
========= ====== ======== ======= ======== =======
u_tile0   into   52.9     172.9   423.3    54.2
u_tile0   out of 65.9     133.0   345.2    68.9
u_tile1   into   51.8     176.1   419.4    65.0
u_tile1   out of 82.9     58.9    416.3    22.8
u_tile2   into   55.0     131.8   420.6    41.4
u_tile2   out of 63.0     170.4   318.2    94.0
u_tile3   into   81.3     181.6   423.0    65.7
u_tile3   out of 78.6     65.1    412.9    22.7
========= ====== ======== ======= ======== =======

Spine to bank
=============

A tap or peak read leaves the spine edge register ``u_xbar.tile_tr_*``, is
captured by the tile's input register, sets the address and enable
registers of the tap or grid banks and reaches the bank. Its data returns
through the bank multiplexer register ``u_port.mux_data``, the output
register ``u_port.tr_data`` and the spine edge register
``u_xbar.return_data`` (*BUCKSAW-SRSE block specification*, section Tap
read path). The worst slack of each stage in each tile, in functional mode
in the flat run, is listed below in ps.

====== ================================ ======= ======= ======= ======= ======= ======= ======= =======
corner stage                            u_tile0 u_tile0 u_tile1 u_tile1 u_tile2 u_tile2 u_tile3 u_tile3
                                        setup   hold    setup   hold    setup   hold    setup   hold
====== ================================ ======= ======= ======= ======= ======= ======= ======= =======
SS     spine edge to input register     235.3   212.9   74.7    317.9   217.7   179.4   91.8    345.6
SS     input to tap bank register       98.4    142.6   98.4    142.6   98.4    142.6   98.4    142.6
SS     tap bank register to tap bank    269.9   117.7   270.9   118.6   269.8   117.6   271.0   118.6
SS     input to grid bank register      65.2    176.9   65.2    176.9   65.2    176.9   65.2    176.9
SS     grid bank register to grid bank  289.9   107.9   290.9   108.7   289.8   107.8   291.0   108.8
SS     tap bank to multiplexer          7.7     147.4   8.6     148.5   7.6     147.3   8.6     148.6
SS     grid bank to multiplexer         48.0    184.5   48.9    185.6   48.0    184.4   49.0    185.7
SS     multiplexer to output register   124.6   53.3    124.6   53.3    124.6   53.3    124.6   53.3
SS     output register to spine edge    65.9    133.0   230.8   58.9    63.0    170.4   232.4   65.1
FF     spine edge to input register     532.7   69.0    432.4   138.7   528.0   52.9    443.4   150.6
FF     input to tap bank register       424.2   60.4    424.2   60.4    424.2   60.4    424.2   60.4
FF     tap bank register to tap bank    507.0   25.4    507.8   26.1    507.0   25.4    507.9   26.2
FF     input to grid bank register      371.4   98.5    371.4   98.5    371.4   98.5    371.4   98.5
FF     grid bank register to grid bank  525.9   17.8    526.7   18.5    525.9   17.8    526.8   18.6
FF     tap bank to multiplexer          66.5    159.1   67.2    159.9   66.5    159.1   67.3    160.0
FF     grid bank to multiplexer         91.3    187.2   92.0    188.0   91.3    187.1   92.1    188.0
FF     multiplexer to output register   462.8   16.3    462.8   16.3    462.8   16.3    462.8   16.3
FF     output register to spine edge    345.2   68.9    507.2   22.8    318.2   94.0    510.2   22.7
====== ================================ ======= ======= ======= ======= ======= ======= ======= =======

The stages inside the tile agree between the instances within 1.1 ps,
while the two stages across the pins differ by instance. The least setup
slack on the path is the tap bank's read data into the multiplexer
register, 7.6 ps at SS, and the least hold slack is the multiplexer
register to the output register, 16.3 ps at FF. The four stages that start or end at a
bank are estimates (section Estimates).

Estimates
=========

The figures listed below rest on views or models that are not of sign-off
grade, and are estimates.

================== ===================================================================
basis              figures
================== ===================================================================
SRAM timing views  every stage of section Spine to bank that starts or ends at a
                   bank, and every other tile path from or to an SRAM pin, the
                   tile's worst setup path at FF among them
SRAM power         the static drop of both levels
tile abstract      the top's timing in its flow (+3.7 ps at SS), in the hand-off
                   read-back and in its sign-off run
tile latency file  the placement of the tiles' clock pins by the top's tree
one extraction     the SS, TT and FF figures of both levels
================== ===================================================================

The SRAM timing views are typical only, so their arcs are derated by 0.90
and 1.10 and their checks by 1.10 at every corner, in the tile's
constraints and in the flat run. The SRAM powers are the assumed figures
of section Power. The flat figures of sections Per-tile budgets and Spine
to bank link the tile's netlist and parasitics, not the abstract.
