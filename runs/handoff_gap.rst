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

Output margin in the ECO stage
==============================

The output budgets count from a reference register near the mean clock
arrival, which each session picks for itself. The trial measured how far
that choice moves the outputs' setup slack in the layout tool's reading,
which takes the reference's early arrival with reconvergence credit, and
tried a margin on the outputs in the tile's ECO stage that covers it. The
trial started from the routed database of run L in a build folder of its
own. Its layout was not kept in the layout of record, whose databases,
hand-off views and sign-off runs are unchanged.

Reference spread
----------------

Each reading was a session of the read-back at SS (hand-off netlist, SS
extraction, the kit's SS Liberty files) with the hand-off's functional
constraints, in which the reference pin was replaced. The registers were
ranked by the distance of their clock arrival at SS, midway between early
and late, from the mean of the 16,841 registers (362.2 ps). The setup
slack of ``tr_data[168]``, the worst output under every reference, is
listed below in ps for the ten nearest registers and for the registers
picked by the hand-off, by sign-off and by the flow's stages.

============================================= ========= ======== ========
reference register                            from mean before   after
============================================= ========= ======== ========
``u_fft_ctrl.tw_sum[66]``                     0.000     -7.1     +24.0
``u_window.queue[14][44]``                    0.000     -7.8     +23.3
``g_lane[0].u_lane.operand[778]``             0.001     -4.3     +26.8
``u_port.tap_wdata[510]``                     0.002     -7.7     +23.4
``u_window.queue[12][44]``                    0.002     -7.8     +23.3
``u_despread.cordic_y[60]``                   0.003     -8.4     +22.8
``u_window.queue[0][42]``                     0.004     -7.8     +23.3
``gw_data_q[108]``                            0.004     -8.4     +22.8
``gw_data_q[101]``                            0.005     -8.5     +22.6
``g_lane[0].u_lane.part_k2[270]``             0.005     -3.9     +27.2
``g_lane[0].u_lane.part_k2[144]`` (hand-off)  0.009     -3.8     +27.3
``u_port.tap_wdata[2753]`` (sign-off)         0.784     -7.3     +23.8
``u_port.tap_wdata[1563]`` (flow's stages)    12.614    +21.1    +52.2
============================================= ========= ======== ========

Among the ten nearest registers the slack spans 4.6 ps, and every
``tr_data`` output moves by the same amount. The scan outputs, launched
by registers on other branches of the tree, spread by up to 38 ps but keep
at least 46.1 ps. The next worst output is ``tr_data[161]`` at +39.6 ps under the
worst reference, before and after.

The flow's stages read the constraints before any wire is extracted, and
their pick lies 12.6 ps from the extracted mean. It shares more clock path
with the output registers than the others do (35.0 ps of reconvergence
credit at ``tr_data[168]``, against 22.9 ps for the hand-off's pick), so
the flow reads ``tr_data[168]`` at +21.1 ps, 29.6 ps above the worst
reading of the read-back (``gw_data_q[101]``, -8.5 ps). The read-back with
the flow's pick gives the flow's figure, so the reference alone accounts
for the gap. The flow's worst, +5.0 ps, lies at a bank read path and
hides it.

Change
------

The ECO stage picks the reference register again right after the routed
database is loaded, before any extraction, which gives the constraints'
own register (``u_port.tap_wdata[1563]``). For the repair on extracted
wires the output delay of ``tr_valid``, ``tr_data``, ``ctl_done`` and
``ctl_idle`` against that register is raised to 442 ps, and it is set
back to 407 ps after the repair. The stage's reports, the final stage and
the hand-off constraints therefore see the budget unchanged. The margin is
derived in the table below. The stage's added lines were::

    set core [at_mean_arrival core_clk]
    ...
    set outputs       [get_ports {tr_valid tr_data* ctl_done ctl_idle}]
    set output_budget 407.0
    set output_margin 35.0
    set_output_delay {*}$core -max [expr {$output_budget + $output_margin}] $outputs
    repair_routed_timing ...
    set_output_delay {*}$core -max $output_budget $outputs

The first line follows ``load_stage``, the others surround the repair on
extracted wires.

=================================================== =======
term                                                ps
=================================================== =======
gap between the flow's pick and the worst reading   29.6
slack wanted in the read-back                       5.0
the repair's own setup margin                       -3.0
fill and the final extraction, rounded up           3.4
margin on the functional outputs                    35.0
=================================================== =======

The repair found one end under its aim, ``tr_data[168]`` at -13.5 ps, and
changed two cells on its path in one round. The inverter ``_093467_``
after the output register went from ``INVx2_ASAP7_75t_SL`` to
``INVx8_ASAP7_75t_SL``, and the port buffer ``output20384`` from
``BUFx2_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_SL``. Four nets were routed
again. The path's arrival at the port fell from 742.8 to 711.7 ps at SS,
31.1 ps where 16.5 ps would have met the aim. The changed lines of the
path at SS (load, slew, delay and arrival) read::

   before  34.71  198.01   51.60  522.19 ^ _093467_/Y (INVx2_ASAP7_75t_SL)
           18.81   92.40  144.39  666.58 ^ rebuffer34611/Y (BUFx3_ASAP7_75t_L)
            5.19   38.92   74.74  741.32 ^ output20384/Y (BUFx2_ASAP7_75t_L)
   after   34.64   47.94   15.11  509.40 v _093467_/Y (INVx8_ASAP7_75t_SL)
           18.07   70.01  133.20  642.60 v rebuffer34611/Y (BUFx3_ASAP7_75t_L)
            5.06   29.12   67.61  710.21 v output20384/Y (BUFx2_ASAP7_75t_SL)

Results
-------

The read-back, ``make handoff`` for the tile alone in the trial's build
folder, gives the worst slacks below in ps. The rows before the trial
repeat the read-back of run L exactly.

====== ====== ======== ======= ======== ======= ======== =======
tile   mode   SS setup SS hold TT setup TT hold FF setup FF hold
====== ====== ======== ======= ======== ======= ======== =======
before func   -3.8     24.1    50.8     12.9    66.1     7.0
after  func   +5.0     24.1    50.8     12.9    66.1     7.0
before shift  4,477.4  24.1    4,638.7  12.9    4,729.3  7.0
after  shift  4,477.4  24.1    4,638.7  12.9    4,729.3  7.0
====== ====== ======== ======= ======== ======= ======== =======

After the trial the read-back's worst setup path at SS is the flow's own,
``u_tap_u4.u_sram/rd_out[92]`` to ``u_port.mux_data[92]``. The flow's own
figures and the costs are listed below.

==================================== ========== ==========
figure                               before     after
==================================== ========== ==========
setup at SS (ps)                     5.0        5.0
hold at SS (ps)                      24.1       24.1
setup at FF (ps)                     66.1       66.1
hold at FF (ps)                      7.0        7.0
least slew slack (ps)                6.4        6.4
least capacitance slack (fF)         8.75       8.75
router violations                    0          0
cells                                100,130    100,130
cell area (um2)                      14,476.4   14,476.5
SLVT share (%)                       20.0       20.0
``tr_data[168]`` in the flow (ps)    +21.1      +52.2
==================================== ========== ==========

The final check of the tile and the GDS read-back pass. The flat run, with
the top's final netlist and extraction, finds no tile boundary worse in
functional mode. Its setup out of ``u_tile0`` at SS rises from 79.3 to
85.1 ps, and the hold of every boundary is unchanged. In shift mode one
setup figure, 4,576.9 ps out of ``u_tile1`` at FF, moves by 0.1 ps.

The ECO stage took 60 s and the final stage 17 s, at their fixed count of
eight threads on four cores. A second run of both, with the script as
committed, gave the same DEF. Each read-back session of the reference
table took about 3 s, and the tile's read-back of both modes 28 s.

Not checked in the trial are sign-off, the top rebuilt with the new tile
views and the outputs' spread at TT and FF. The gap of 29.6 ps belongs to
this layout. On another layout the flow's stages may pick another
register, and the gap is then to be measured again.

In the layout of record
-----------------------

The stage's change entered the flow at commit 8bc4abb, and ``make route``
rebuilt the tile from its routed database (``tile_route`` run M). The
final DEF, netlist and SPEF are byte for byte those of the trial's
after-state (equal SHA-256), so the trial's readings above hold for run
M. The top's synthesis reads the tile's SS view, so the top was
synthesized and laid out again (``top_route`` runs L and M). On these
layouts:

========================================= ============== ==============
reading of ``tr_data[168]`` at SS         run L of tile  run M of tile
========================================= ============== ==============
hand-off read-back (``make handoff``)     -3.8 ps        +27.3 ps
worst of the ten references nearest mean  -8.5 ps        +22.6 ps
sign-off, ``output_setup/func/SS``        +36.3 ps       +64.6 ps
========================================= ============== ==============

The read-back's worst setup at SS is now the bank read path
``u_tap_u4.u_sram/rd_out[92]`` to ``u_port.mux_data[92]``, +5.0 ps, as in
the flow. The tile's twelfth whole sign-off run on run M ended ``SIGNOFF
PASS`` (*Tile: whole sign-off runs*, section Twelfth run). The outputs'
spread at TT and FF was not measured.

Top ports against the reference spread
======================================

The top's port budgets count from a reference register near the mean
clock arrival of the spine's registers, one for ``core_clk`` and one for
``apb_pclk``. The measurement repeats the tile's trial on the top of run K
with its hand-off views in ``build/handoff``, and reads every functional
port path under each reference. Nothing in the layout, the views or the
constraints was changed.

Reference registers
-------------------

The registers picked by each session are listed below. The flow's picks
were found by reading the constraints again, as the stages read them, on
the saved databases ``5_cts``, ``6_groute``, ``7_route`` and ``7_eco``,
which the groute, route, ECO and final stages load. The tree stage reads
them on its own database before its repair, which is not saved, so its
pick was not repeated. The flat run's picks were found by linking the
flat netlist and parasitics as the flat run does, in a session for each
corner. The hand-off's and sign-off's picks are read from their resolved
constraints. The distances in ps are those of each register's clock
arrival (midway between early and late) from the mean of the read-back at
SS and at FF, for ``core_clk`` and then ``apb_pclk``.

================== ====================================================== ======================================== ============= =============
session            ``core_clk`` reference                                 ``apb_pclk`` reference                   from mean, SS from mean, FF
================== ====================================================== ======================================== ============= =============
flow's stages      ``g_engine[2].u_engine.u_first_path.fraction_den[15]`` ``u_apb_regs.apb_prdata[3]``             +0.85, -0.24  -4.32, +0.25
hand-off read-back ``u_ingress.mid_data[152]``                            ``u_apb_regs.iterations[0]``             +0.01, -0.09  -0.02, +0.10
flat run at SS     ``g_engine[3].u_engine.tag_delay[6][8]``               ``u_apb_regs.commit_table[1]``           +7.16, -0.00  +2.70, -0.57
flat run at FF     ``u_tile1/u_despread.theta_re[228]``                   ``u_apb_regs.pending``                   tile, +0.81   tile, +0.02
sign-off at SS     ``g_engine[0].u_engine.u_power.lane_power[0][0]``      ``u_apb_regs.apb_prdata[0]``             +0.96, +0.10  -1.77, +0.31
sign-off at FF     ``u_ingress.gw_addr[11]``                              ``u_cfg_cdc.u_core_running_sync.stage2`` +0.03, +0.87  -1.82, +0.08
================== ====================================================== ======================================== ============= =============

The flow's stages all pick the same pair. The hand-off constraints of
this layout name ``u_ingress.mid_data[152]`` and ``u_apb_regs.iterations[0]``,
not the registers that the integration notes give (section Latency). The
flat run at FF takes a register of ``u_tile1``, since the flat mean
includes the tiles' registers, and that register does not exist in the
read-back, which links the tile abstract. Sign-off's TT session picks
``u_ingress.g_tile[3].word[5]`` and ``u_apb_regs.user_active[0]``.

Method
------

Each reading was a session of the read-back as ``make handoff`` links the
top (kit and SRAM LEF, tile abstract, kit, SRAM and tile Liberty, the
hand-off netlist, SPEF and functional constraints). The SS session read
the SS corner alone. The FF session read SS and FF, because the resolved
constraints name the SS library of the input drivers. In the session
every ``set_input_delay`` and ``set_output_delay`` of one clock was
removed and set again with another reference pin, and every port was
timed at the corner with ``find_timing_paths`` from the input or to the
output. The registers were ranked as in the tile's trial. At SS the mean
is 553.23 ps over 27,862 ``core_clk`` registers and 104.19 ps over 280
``apb_pclk`` registers, and at FF 342.07 ps and 60.19 ps. The scan ports
are false paths in functional mode and were not timed.

Three cross-checks gave equal slacks at every port. A fresh session whose
constraints had the reference replaced in the file gave the figures of the
swap in the session. An SS session with SS and FF read gave those of the
SS session alone. Setting the hand-off's own pick again at the end gave
the first figures.

Slack at SS
-----------

The worst setup and hold slack of each group of ``core_clk`` ports at SS
is listed below in ps, for the hand-off's pick, the ten registers nearest
the mean and the other sessions' picks. Each column is named after the
group's worst port, which is the same under every reference
(``in_valid``, ``in_first`` and ``in_data``, then ``res_valid``,
``res_last`` and ``res_data``).

====================================================================== ===== ======== ======== ========= ========= ========== ======== ======== ========= ============ ==========
reference register                                                     from  setup    setup    setup     setup     setup      hold     hold     hold      hold         hold
                                                                       mean  in_valid in_ready res_ready res_valid core_rst_n in_first in_ready res_ready res_data[30] core_rst_n
====================================================================== ===== ======== ======== ========= ========= ========== ======== ======== ========= ============ ==========
``u_ingress.mid_data[152]`` (hand-off)                                 +0.01 37.3     58.8     55.5      74.7      86.2       61.1     102.0    67.1      79.3         66.0
``u_ingress.gw_data[128]``                                             -0.00 37.4     58.8     55.5      74.8      86.3       61.2     102.1    67.1      79.4         66.0
``u_xbar.return_data[533]``                                            -0.00 36.9     81.5     55.0      97.5      85.7       60.6     111.2    66.6      73.9         65.5
``g_engine[0].u_engine.u_lambda_mac.num_im[7]``                        -0.00 34.7     65.8     52.8      81.8      83.6       58.5     113.5    64.4      71.7         63.3
``g_engine[1].u_engine.u_first_path.before_power[9]``                  -0.00 36.0     75.7     54.2      91.6      84.9       59.8     110.4    65.8      73.0         64.7
``u_ingress.g_antenna[28].g_slot[2].slot_re[17]``                      +0.00 34.8     56.2     52.9      72.2      83.7       58.6     99.5     64.5      76.8         63.4
``g_engine[1].u_engine.g_buffer[3].word[50]``                          -0.00 35.0     74.6     53.1      90.5      83.8       58.8     109.3    64.7      72.0         63.6
``g_engine[0].u_engine.u_first_path.store[12][18]``                    +0.00 35.3     66.5     53.5      82.4      84.2       59.1     114.1    65.0      72.3         64.0
``g_engine[2].u_engine.u_first_path.store[17][11]``                    +0.00 33.5     73.1     51.6      89.1      82.4       57.3     107.9    63.2      70.5         62.1
``g_engine[2].u_engine.u_first_path.store[22][19]``                    -0.00 33.5     73.1     51.7      89.1      82.4       57.3     107.9    63.2      70.5         62.1
``g_engine[0].u_engine.fraction_value[5]``                             -0.00 36.4     67.6     54.6      83.5      85.3       60.2     115.2    66.2      73.4         65.1
``g_engine[2].u_engine.u_first_path.fraction_den[15]`` (flow's stages) +0.85 34.8     76.1     52.9      92.0      83.6       60.2     109.1    66.2      71.8         65.1
``g_engine[3].u_engine.tag_delay[6][8]`` (flat run, SS)                +7.16 28.7     64.5     46.9      80.4      77.6       66.8     93.4     72.8      70.7         71.7
``g_engine[0].u_engine.u_power.lane_power[0][0]`` (sign-off, SS)       +0.96 34.1     67.2     52.2      83.1      83.0       59.8     112.9    65.7      71.1         64.7
``u_ingress.gw_addr[11]`` (sign-off, FF)                               +0.03 37.4     58.9     55.5      74.8      86.2       61.2     102.0    67.1      79.4         66.0
====================================================================== ===== ======== ======== ========= ========= ========== ======== ======== ========= ============ ==========

The inputs move together with the reference's arrival. Among the ten
nearest registers ``in_valid`` spans 33.5 to 37.4 ps and ``in_first``
hold 57.3 to 61.2 ps, 3.9 ps each. The outputs spread further because the
reconvergence credit depends on how much clock path the reference shares
with the launching register, here ``u_core_reset_sync.stage2`` for
``in_ready`` and ``res_valid``. ``in_ready`` spans 56.2 to 81.5 ps, 25.3
ps. The flat run's SS pick lies 7.2 ps after the read-back's mean, and
the read-back under it gives the flat run's port figures within 0.1 ps.

The ``apb_pclk`` ports keep thousands of ps of setup slack, the least
being ``apb_paddr[10]`` at 4,232.5 to 4,233.6 ps under the 16 references.
Their least hold slack at SS is ``apb_pwdata[2]`` at 41.0 to 42.0 ps.

Hold at FF
----------

The worst hold slack of each group of ``core_clk`` ports at FF is listed
below in ps.

====================================================================== ===== ======== ======== ========= ============ ==========
reference register                                                     from  hold     hold     hold      hold         hold
                                                                       mean  in_first in_ready res_ready res_data[30] core_rst_n
====================================================================== ===== ======== ======== ========= ============ ==========
``u_ingress.mid_data[152]`` (hand-off)                                 -0.02 16.9     40.7     24.8      30.2         21.8
``g_engine[2].u_engine.g_buffer[0].word[239]``                         +0.00 14.9     44.1     22.9      24.9         19.9
``u_ingress.g_antenna[3].g_slot[1].slot_re[18]``                       +0.00 15.4     39.2     23.4      28.7         20.4
``g_engine[0].u_engine.u_first_path.fraction_den[25]``                 -0.00 15.8     47.4     23.7      25.8         20.7
``u_ingress.mid_data[441]``                                            -0.00 16.5     40.2     24.4      29.8         21.4
``g_engine[2].u_engine.g_buffer[1].word[160]``                         +0.00 15.4     44.6     23.3      25.4         20.4
``g_engine[0].u_engine.u_first_path.store[25][32]``                    -0.00 15.9     47.5     23.8      25.9         20.9
``u_xbar.engine_data[157]``                                            +0.00 17.5     55.1     25.4      27.5         22.5
``g_engine[0].u_engine.u_first_path.store[0][25]``                     -0.00 15.9     47.5     23.8      25.9         20.8
``u_xbar.return_data[307]``                                            -0.00 17.1     46.3     25.1      27.2         22.1
``u_ingress.send_data[330]``                                           -0.00 16.6     40.3     24.5      29.9         21.5
``g_engine[2].u_engine.u_first_path.fraction_den[15]`` (flow's stages) -4.32 11.9     49.6     19.8      30.5         16.8
``g_engine[3].u_engine.tag_delay[6][8]`` (flat run, SS)                +2.70 18.8     37.2     26.8      26.7         23.8
``g_engine[0].u_engine.u_power.lane_power[0][0]`` (sign-off, SS)       -1.77 13.9     49.1     21.8      27.5         18.9
``u_ingress.gw_addr[11]`` (sign-off, FF)                               -1.81 15.3     42.6     23.2      32.2         20.2
====================================================================== ===== ======== ======== ========= ============ ==========

Among the ten nearest registers ``in_first`` spans 14.9 to 17.5 ps,
2.6 ps. The flow's pick lies 4.3 ps before the FF mean and gives the least
figure, 11.9 ps. The setup slack at FF is at least 207.5 ps under every
reference. ``apb_pwdata[2]`` holds with 11.95 to 12.21 ps under the ten
nearest ``apb_pclk`` registers and 11.7 ps under the flat run's SS pick.

Summary
-------

The worst ports are summarized below in ps, with the flat run on the
layouts of runs L and K (*Flat timing of the top*, section Layouts of runs
L and K) and sign-off's slack lists of the top's last whole run. Sign-off's
input figures are the least slack among endpoints whose worst path starts
at the port, so they can be higher than the port's own worst.

====================== ====== ======== ============ ====== ==== ==== ========= ======== ========
port and check         corner hand-off ten nearest  spread flow flat sign-off  flat run sign-off
                              pick                         pick pick pick (SS)          list
====================== ====== ======== ============ ====== ==== ==== ========= ======== ========
``in_valid`` setup     SS     37.3     33.5 to 37.4 3.9    34.8 28.7 34.1      28.7     41.3
``in_ready`` setup     SS     58.8     56.2 to 81.5 25.3   76.1 64.5 67.2      64.5     117.5
``in_first`` hold      SS     61.1     57.3 to 61.2 3.9    60.2 66.8 59.8      66.8     58.0
``in_first`` hold      FF     16.9     14.9 to 17.5 2.6    11.9 18.8 13.9      24.3     17.4
``apb_pwdata[2]`` hold FF     12.2     12.0 to 12.2 0.3    12.4 11.7 12.4      12.2     13.1
====================== ====== ======== ============ ====== ==== ==== ========= ======== ========

The flat run's FF figures use its tile register as reference, which the
read-back cannot take, so they are not comparable with the read-back's.
Sign-off's least FF hold on the APB inputs is at ``apb_presetn`` and its
least SS hold on the data inputs at ``in_data[80]``. Sign-off's outputs
read higher because its timer takes the reference's late arrival without
credit (section Results, runs C and D). The top's sign-off run reports +10.4 ps of
setup at SS, +21.9 ps of hold at SS and +6.7 ps of hold at FF, and the
read-back's worst paths (+5.1, +22.1 and +6.9 ps) are register paths, so
no port sets a worst figure of the top under any reference.

No port comes within 5 ps of its budget under any reference read. The
least port slack is 11.7 ps, ``apb_pwdata[2]`` hold at FF under the flat
run's SS pick, and among the flow's, the hand-off's and the ten nearest
picks 11.9 ps, ``in_first`` hold at FF under the flow's pick. The largest
spread, 25.3 ps at ``in_ready``, leaves 56.2 ps. No margin like the
tile's is therefore needed at the top on this layout.

Sessions
--------

Every session ran on one thread. The picks on the stage databases took
10 s each and the flat picks 24 and 26 s. The spread took 30 s at SS
(0.3 to 1.1 s a reference), 42 s at FF, 42 s at SS with both corners read
and 27 s for the fresh session. The sessions are ``flow/port_reference.tcl``
and ``flow/port_spread.tcl``, run in the layout tool with the kit's
variables of the make include and their own (``READ_FROM``, ``CORNER``,
``CORNERS``, ``HANDOFF_DIR``, ``SLACK_OUT`` and ``EXTRA_REFERENCES``). No
make target runs them.

Not run are the tree stage's own pick, the TT corner, shift mode, the
flat run at FF with a spine register in place of its tile register, and
the spread in OpenROAD's timer. The figures belong to the top of run K and
the tile of run L. On another layout the picks can differ and are to be
read again.
