..
   ===========================================================================
   tile_route.rst : srse_tile from placement to GDS
   ===========================================================================

=====================
Tile: tree to GDS
=====================

The tile's flow runs from the placed database through the clock tree
(``5_cts``), global routing with repair (``6_groute``), detailed routing
with repair on extracted parasitics (``7_route``) and fillers, extraction
and hand-off files (``8_final``). Each stage times SS for setup and FF for
hold. The runs below each decided a step of the flow; all were made with 8
threads. Slack is the flow's own, on the stage's parasitics; sign-off's
figures are in ``signoff_tile.rst``.

Runs
====

=== =================================================================== =========== ========== ======== === ==========
run change                                                              GR overflow WNS (ps)   TNS      DRC decided
=== =================================================================== =========== ========== ======== === ==========
A   first pass, two tap columns of six banks                            41,890      not routed              floorplan
B   three tap columns of four                                           8,803       -106.9     -18.7 ns 16  estimates
C   extraction rules for estimates, repair on extracted parasitics      not kept    -137.2     -35.8 ns 16  tree
D   bank branch from the clock port, global route adjustment 0.10       127         -9.0       -13.1 ps 16  layout
E   2.16 um between stacked banks, 6 rounds                             20          -65.5      -14.6 ns 0   RTL
F   cut register near the banks, set copies, scan_en free, port buffers 59          +3.6       0        0   scan ports
G   scan ports with no delay as most, narrower tile ports               256         -10.6      -44.3 ps 0   kept
=== =================================================================== =========== ========== ======== === ==========

A: the wall of tap banks
========================

Global routing stopped with 41,890 tracks of overflow, 31,065 of them on
M6. Its report named the cause: 3,721 nets had to cross the east edge of
the region from (0, 0) to (217.2, 298.1) um, the west side of the first tap
column, over 3,051 tracks. The two columns of six tap banks covered 280.8
of the 298.1 um height, and the banks block M1 to M4, so everything between
the lanes and the east pins crossed them on M6 or in the 13 um gap.

Fix: three columns of four banks, two at the north edge and two at the
south edge, which leave a corridor of about 107 um in the middle of the east
edge on every layer. The channels narrowed from 28.1 to 19.4 um, still over
the 18 um that taps need. The floorplan document gives the new positions.

B and C: estimates and the tree
===============================

With the corridor, global routing left 8,803 tracks of overflow and the
router closed to 16 violations. The first extraction (B) missed setup by
106.9 ps. Once every estimate read the extraction rules (C), global routing
foretold -307.8 ps, and the routed tile missed by 137.2 ps. Its worst path
read::

    launch  proc_set                 467.8 ps clock
    capture u_window.cut_word[181]   371.5 ps clock

The capture register sat behind the window's clock gate. The tree had been
built with ``-latency_as_skew`` and a lead of -70 ps asked for at the bank
pins. The builder met the lead by delaying the register tree to 457 ps, but
left the gated branches and the registers clustered with the banks early,
and the routed tree showed 174 ps of skew.

D: the bank branch
==================

The banks now leave the main tree. The main tree balances the registers
alone (CTS: 329.6 to 352.8 ps, skew 23.2 ps). The banks hang on a branch of
their own, built from the clock port (28 sinks, 279 to 291 ps), and buffers
on the main trunk delay the registers until the banks lead by about 70 ps.
One or two trunk buffers do it. A check of each gated branch against the
registers' mean found them within 8 ps, so no gate got a delay buffer.

Global routing with an adjustment of 0.10 in place of 0.25 left 127 tracks
of overflow; the router's own rules still hold the rest. Repair on
extracted parasitics took the routed tile from -110.7 ps to -8.2 ps in four
rounds, and the final extraction read -9.0 ps with 16 router violations.

E: stacked banks
================

The 16 router violations were all M4 spacing at y = 130.08 and 214.08 um
for the grid banks and 46.8 and 251.28 um for the tap banks: the bottom pin
of an upper bank against the top edge of the bank below. With 2.16 um
between stacked banks the router finished with none. That placement drew a
worse start for repair, which stopped after one kept round at -65.5 ps.
Its worst paths named two RTL causes:

* ``u_grid_s0_a1.u_sram/rd_out[22]`` to ``u_window.cut_word[54]``: the
  window cut took each bank's word over about 200 um of wire into a
  multiplexer beside the tap banks (239.8 ps SRAM read, 339.0 ps at the
  first gate behind 72.4 fF of wire).
* ``proc_set`` to ``g_lane[1].u_lane.collect[424]``: one register selected
  the processed set for all 1,024 read multiplexer bits.

F: the RTL changes and scan
===========================

Two RTL changes answer E. The window cut registers each antenna's slot
between the antenna's two banks (``cut_near``) and writes the tap bank one
cycle later, which adds one cycle to a symbol (``FIGURE symbol_cycles``
14,306 to 14,307). Each antenna's read multiplexer has its own copy of the
processed set (``proc_set_bank``). All ten bench runs pass on both.

The first whole sign-off run, on layout D, showed two scan faults that the
flow could not see, since its constraints held ``scan_en`` at 0 and took
the scan ports out of timing: 588 ``SE`` pins over the slew limit at SS
(``scan_en`` had no buffer tree) and hold misses of up to 80 ps from
``scan_in[0]`` in shift mode. The layout flow now sets ``scan_free``, which
leaves ``scan_en`` free and times the scan ports at shift mode's least
delay, and every port gets a buffer (``buffer_ports``).

Run F met setup in the flow: global routing left 59 tracks of overflow,
repair on extracted parasitics took -64.1 ps to +3.7 ps in two rounds, and
the final extraction read +3.6 ps setup and +7.6 ps hold with no router
violation. The tile holds 126,073 cells at 67.27% (SLVT 13.3%), with 6,141
hold buffers inserted after the tree; the banks lead the registers by 68.3
to 97.8 ps at SS and 33.4 to 55.1 ps at FF.

G: the scan ports at the top
============================

The top's flow found its paths from the ``scan_in`` ports to the tiles'
scan pins held to the functional budget of 407 ps (``top_route``, run C).
The flow's constraints now time the scan ports with no delay as most, and
shift mode's least delay for hold, at both levels; the tile's configuration
and correction ports carry only the bits the tile reads (the sign-off
structure check had found 37 unread inputs). Run G is the run that went to
sign-off: -10.6 ps setup in the flow's own extraction (sign-off's
extraction of run D had read +1.9 ps where the flow read -9.0 ps), +8.1 ps
hold, no router violation, 127,368 cells at 67.41% and 12.4% SLVT, 6,488
hold buffers after the tree, banks 48.3 to 102.7 ps ahead at SS and 23.1
to 55.1 ps at FF.

H: merged-mode hold and the ECO stage
=====================================

The second whole sign-off run of layout G left four kinds of small miss
(runs/signoff_tile.rst): 3 load pins over the 320 ps slew limit, one
register clock pin at 143.75 ps of slew, -3.4 ps of setup on three
endpoints, and -0.6 ps of hold on 12 ``gw_data`` ports in shift mode. Read
on G's final database:

* The slew pins and the clock pin sat across a bank wall from their
  drivers. ``_177291_/B1`` was fed by a BUFx6f 42 um away on the far side
  of ``u_grid_s1_a6`` and ``u_grid_s0_a7``; its net was routed 232 um, 78
  um of it on M6 and 122 um on M5, round the wall. ``result_im[13]`` had
  been placed 48 um from its leaf buffer, beyond the same wall.
* The shift-mode hold misses were the functional budget's 20 ps of least
  input delay, which shift mode does not give (no delay at all).

Run H puts both answers into the flow. The flow's constraints, under
``scan_free``, give every tile input shift mode's least delay, so that
hold repair covers both modes. A new stage, 7_eco, reads the routed
database and: moves each register clock pin over 60 ps of slew at SS to
the nearest leaf of its own tree (bank leaves left out); routes again each
net whose load is over its slew limit, first and within twice its pins'
span, in passes until no new miss comes (a net routed first can push
others round); then repairs on extracted wires for any gain, with 3 ps of
setup and 5 ps of hold in hand.

Two tries on G's routed database came first. A buffer halfway along each
long wire was legalized onto the driver's side of the bank, so the wire
round the bank stayed, and the slews grew (the clock pin to 172 ps, the
data pins to 413 and 421 ps); it was dropped. Routing the three data nets
again within twice their span cleared them and pushed ten others over the
limit; a second pass cleared those.

On the flow of run H (8 threads):

====================================== ===================================
step                                   result
====================================== ===================================
placement                              117,126 cells, 66.37%
tree, hold repair                      147 and 6,339 hold buffers
global routing                         398 tracks of overflow
detailed routing and repair            +7.2 ps setup, +7.1 ps hold, 0
                                       violations, 5 pins over slew
ECO pass 1                             5 nets routed again, 1 new miss
ECO pass 2                             1 net, no miss left
ECO repair                             nothing to gain: +7.1 / +7.1 ps
final extraction                       +7.0 ps setup, +7.1 ps hold, 0
                                       router violations, 127,695 cells,
                                       67.51%, SLVT 12.9%
====================================== ===================================

The banks lead the registers by 56.4 to 68.8 ps at SS and 24.0 to 40.6 ps
at FF after the tree (``make check-clocks-tile``, all items pass), and the
final stage reads 55.3 to 105.2 ps at SS against a register spread of
351.7 to 499.2 ps. Two identical runs of the flow at 8 threads gave the
same figures.

Drop trial: strap pairs beside the halos
----------------------------------------

The tile's static drop peaks at rail ends beside the banks, where the
regular M5 straps stand up to a pitch from the end (the worst places of
the second sign-off run: a clock buffer at 280.4, 31.6 um, 2.5 um from
the first strap east of ``u_tap_u11``; a bank leaf buffer at 139.2, 297.8
um, 4.3 um west of the first strap that the halo of ``u_grid_s1_a7``
leaves). A trial added a strap pair beside each row end over a micron from
a regular pair (10 pairs). Global routing overflow rose from 398 to 562,
and detailed routing ended at -15.6 ps with 122 pins over their slew limit
(run H: +7.2 ps and 5): the pairs' M2 to M5 via stacks stand where the
banks' pins are reached. It was not kept.

Run I: one lane
===============

The tile is now built with one transform lane (78,478 cells at synthesis,
12,587.2 um2 of cells in the scan netlist). Sized at 66% and square, the
outline would leave 64 um beside the nine macro columns, against 4 x 18 um
of channels and a 20 um east strip, so the outline is lowered from square
until they fit: 292.464 x 282.96 um. Three placements of the redrawn
floorplan, each taken to global routing (8 threads):

============================ ============ ============ ===================
layout                       overflow     WNS at GR    worst paths
                             (tracks)     (repaired)
============================ ============ ============ ===================
a: lane channel in the       1,201        -54.4 ps     ``u_fft_ctrl`` to
middle, columns 3,3,2,2,3,3                            the lane, 44 fF
                                                       wire
b: column 5 with its middle  214          -93.7 ps     bank register to
level free, 3,3,3,2,3,2                                its bank (50 um
                                                       wire through an
                                                       HB2xp67), bank to
                                                       the lane
c: b with bank registers     854          -52.5 ps     bank to
held beside their banks and                            ``u_window``
delay cells kept from design
repair
============================ ============ ============ ===================

In layout a, overflow gathered on M6 over the grid banks (172 of the 239
congested edges' total) and at the west mouth of the tap corridor, where
the full column 5 stood in front of it: all traffic between the grid side
and the east pins crossed that column on M6. Leaving column 5's middle
level free opens the corridor westwards on every layer (b). In b the
placer drew the registers of the banks in columns 4 and 5 up to 50 um
towards the lane, and design repair drove the wire back to the bank with
a delay cell (HB2xp67, 33 fF, 780 ps of slew). Layout c holds each bank's
138 registers to a 6 um strip beside its pins and frees the delay cells
only for hold repair. Its overflow rose again, all on edges with free
tracks, and the worst paths moved to the window unit, which the placer
put in the tap corridor.

Layout c went on to detailed routing:

====================================== ===================================
step                                   result
====================================== ===================================
placement                              +13.7 ps, 66.45%
tree, hold repair                      179 and 5,270 hold buffers, +13.6 ps
                                       setup, +5.2 ps hold
global routing and repair              854 tracks of overflow, -52.5 ps,
                                       1,010 hold buffers
detailed routing and repair            0 violations, +5.7 ps setup,
                                       +7.0 ps hold, 0 pins over limits
                                       after the second round (11 after
                                       the first)
ECO stage                              nothing to do: no slew miss, no
                                       clock pin over 60 ps
final extraction                       +4.2 ps setup, +7.0 ps hold, 0
                                       router violations, 99,791 cells,
                                       67.58%, SLVT 20.8%
====================================== ===================================

The tile's register mean clock latency from its pin, on the final
extraction, is 354.7 ps at SS and 218.1 ps at FF (the views' latency
files).

Run J: clock cells off the row ends
===================================

The third attempt at the tile's drop, after denser straps and strap pairs
beside the halos (run H), works on where clock cells may stand rather than
on the grid. After the tree, every clock cell (a cell whose output drives
a clock net) that stands between a row end and the first or the last M5
strap of its row moves just past that strap, and detailed placement
legalizes it: 74 cells moved. The rest of the flow is that of layout c.

================================ ================= =================
figure                           layout c          run J
================================ ================= =================
global routing, WNS (repaired)   -52.5 ps          -152.0 ps
global routing overflow          854 tracks        890 tracks
detailed routing and repair      +5.7 ps           -7.5 ps (round 1)
after the ECO stage              +5.7 ps           +9.0 ps
final extraction, setup / hold   +4.2 / +7.0 ps    +8.8 / +6.6 ps
router violations                0                 0
sign-off drop, VDD               0.685%            0.514%
sign-off drop, VSS               0.688%            within 0.5%
================================ ================= =================

The drop was read by ``signoff run --only ir`` on the run's final layout.
The worst VDD point is now a core clock buffer of the main tree
(``clkbuf_7_0__f_core_clk``, 100.386, 79.65 um) in the pocket under
column 3, which stands on an M5 strap already, so its 3.6 mV come from the
current that the tree's buffers in the pocket draw together, not from a
rail end. Run J is the tile's layout from commit 205cfa9 on.

Run K: each rail's own straps at the row ends
=============================================

Run J's worst drop point did not stand on a VDD strap. The signoff run's
current map shows the buffer's row (y = 79.65 um) fed over M2 from the VDD
via stack at x = 96.73 um, 3.5 um to the west; the row ends at 100.98 um
beside the column 3 bank, and the next VDD strap, at 101.05 um, lies beyond
it. The VSS strap of that pair, at about 100.86 um, lies inside the row. Run
J's rule merged the straps of both rails, so it took the VSS strap as the
row's last one and the buffer as fed from both sides. The rule now finds
the first and last strap of each rail within the row segment and keeps a
clock cell between the later of the two first straps and the earlier of
the two last ones. 92 clock cells moved (74 in run J); nothing else in the
flow changed.

================================ ================= =================
figure                           run J             run K
================================ ================= =================
global routing, WNS (repaired)   -152.0 ps         -63.4 ps
global routing overflow          890 tracks        858 tracks
detailed routing, round 1        -7.5 ps           +6.2 ps
after the ECO stage              +9.0 ps           +6.2 ps
final extraction, setup / hold   +8.8 / +6.6 ps    +4.4 / +5.5 ps
router violations                0                 0
cells, SLVT share                99,671, 18.1%     100,056, 22.2%
sign-off drop, VDD               0.514%            0.35%
sign-off drop, VSS               within 0.5%       0.39%
================================ ================= =================

The drops come from the tile's whole sign-off runs on each layout
(runs/signoff_tile.rst). The worst VDD point is now a logic cell
(``_135228_`` at 128.7, 98.0 um) and the worst VSS point a bank clock
buffer (``clkbuf_leaf_19_clkbank`` at 278.6, 45.9 um). The SRAM clock lead
of ``make check-clocks-tile`` reads 49.9 to 81.9 ps at SS and 17.1 to 53.0
ps at FF, against the project's own 50 and 20 ps. Run K is the tile's
layout from commit 8a51220 on.

Run L: bank clocks balanced
===========================

The project's clock check (``make check-clocks-tile``) failed on run K: the
SRAM clock pins led the registers' mean by 49.9 to 81.9 ps at SS and by
17.1 to 52.9 ps at FF, against its window of 50 to 90 ps at SS and its
least lead of 20 ps at FF. The bank branch's own tree spread the 28 banks
over 30.6 ps at SS (312.0 to 342.6 ps before the trunk delay), and the
trunk delay sets only the banks' mean lead, so the last bank clocked led by
too little at FF and the first by nearly the upper limit at SS.

The branch now balances its banks before the trunk is delayed
(``balance_bank_clocks`` in flow/lib/clock.tcl). A buffer placed at the
bank's pin first added about 48 ps, because a BUFx4 then drives the bank's
large clock pin, so each early bank instead gets BUFx4 cells ahead of its
own leaf buffer (about 29 ps each at SS), to within half of one of the
latest bank. Each leaf buffer then takes the size, from BUFx6f to BUFx24,
that brings its bank nearest the banks' mean. 17 buffers went in and 16
leaves changed size, and the banks then spanned 335.0 to 352.8 ps. The
later banks' mean took a third trunk buffer, so the registers' mean latency
rose from 393.0 to 409.5 ps at SS. A first try that balanced toward the
banks' mean instead of the latest bank added no buffer and left the last
bank where it was (leads 49.9 to 70.7 ps at SS).

================================ ================= =================
figure                           run K             run L
================================ ================= =================
SRAM clock lead at SS            49.9 to 81.9 ps   52.3 to 76.6 ps
SRAM clock lead at FF            17.1 to 52.9 ps   24.9 to 46.9 ps
register latency at SS (mean)    393.0 ps          409.6 ps
global routing overflow          724 tracks        736 tracks
global routing, WNS (repaired)   -63.4 ps          -29.2 ps
detailed routing, round 1        +6.2 ps           +5.1 ps
final extraction, setup / hold   +4.4 / +5.5 ps    +5.0 / +7.0 ps
router violations                0                 0
cells, SLVT share                100,056, 22.2%    100,130, 20.0%
view latency SS / TT / FF        353.2 / 266.0 /   371.4 / 279.8 /
                                 217.1 ps          228.5 ps
================================ ================= =================

The clock leads are the check's readings on the clock tree stage's
database; the overflow is the last figure before the final reroute.
``make check-clocks-tile`` passes, and sign-off's ``--only
slack,electrical,clocks,corners,parasitics`` on this layout passed with
setup +9.1 ps and hold +4.4 ps (run K's whole run: +14.9 and +3.2 ps).
Run L is the tile's layout from commit 4eeabe8 on.

Run M: output margin in the ECO stage
=====================================

Run L's layout read ``tr_data[168]`` at -3.8 ps in the hand-off read-back
at SS, whose reference register near the mean clock arrival times the
outputs up to 30 ps earlier than the register that the flow's stages pick
before extraction (*Hand-off read-back against sign-off*, section Output
margin in the ECO stage). The ECO stage now repairs ``tr_valid``,
``tr_data``, ``ctl_done`` and ``ctl_idle`` against an output delay of
442 ps, 35 ps over the constraints' 407 ps, and sets 407 ps again after
the repair (commit 8bc4abb). ``make route`` ran the ECO, final and view
stages again from run L's routed database.

================================ ================= =================
figure                           run L             run M
================================ ================= =================
final extraction, setup / hold   +5.0 / +7.0 ps    +5.0 / +7.0 ps
``tr_data[168]`` in the flow     +21.1 ps          +52.2 ps
``tr_data[168]``, read-back      -3.8 ps           +27.3 ps
router violations                0                 0
cells, SLVT share                100,130, 20.0%    100,130, 20.0%
cell area                        14,476.4 um2      14,476.5 um2
================================ ================= =================

Two cells changed, the inverter after ``u_port.tr_data[168]`` (INVx2 to
INVx8) and the port's buffer (BUFx2 from LVT to SLVT). ``make check-tile
check-final-tile check-clocks-tile equiv-tile`` and ``make handoff`` pass
on it, and the tile's twelfth whole sign-off run ended ``SIGNOFF PASS``.
Run M is the tile's layout from commit 8bc4abb on.

Run N: the frozen outline as constants
======================================

The floorplan now builds the tile at 292.464 x 282.96 um as constants and
keeps the 66% sizing as a check that stops it when the scan netlist no
longer fits (commit 740e448), and the final stage recovers SLVT cells
before it places fillers and never takes a tap, filler or decap (commit
3b3934a). The tile's RTL and scan netlist are unchanged, so the floorplan
met the same outline it had computed before, and the recovery found the
share at 20.0% under its 24% aim and swapped no cell. ``make route-tile``
ran every stage from synthesis on a new build folder.

================================ ================= =================
figure                           run M             run N
================================ ================= =================
outline                          292.464 x 282.96  292.464 x 282.96
final extraction, setup / hold   +5.0 / +7.0 ps    +5.0 / +7.0 ps
router violations                0                 0
cells, SLVT share                100,130, 20.0%    100,130, 20.0%
cell area                        14,476.5 um2      14,476.5 um2
================================ ================= =================

``make check-tile check-final-tile check-clocks-tile equiv-tile`` pass on
run N. The floorplan check's outline verdict fails on a copy of the placed
DEF 292.518 um wide, and the floorplan stops on a copy of the netlist with
30 more flip-flops (12,598.2 um2 of cells need 82,765.1 um2 at 66%, over
the frozen 82,755.6 um2). Run N is the tile's layout from commit 3b3934a
on.
