..
   ===========================================================================
   signoff_tile.rst : whole sign-off runs of srse_tile
   ===========================================================================

========================
Tile: whole sign-off runs
========================

Each run is ``signoff run signoff/srse_tile.toml -j 4`` on the files of
``[files]``: the synthesized netlist, the final DEF and the GDS. Both modes
(func, shift) and the three corners are timed in every run.

First run: layout D
===================

Layout D of ``tile_route`` (three tap columns, bank branch, before the RTL
changes; not committed). Verdict ``SIGNOFF FAIL`` in 50 minutes. Fifteen
checks failed only because their pending rows found nothing to fail
(equiv, rtl, crossings, placement, macros, grid, antenna, power, drc, lvs,
corners, parasitics, clocks, sdc, constrained). The misses, as the report
gave them:

::

    gatesim    synth/test=workload: fails from ones: BENCH FAIL: 0 errors, 2 result
               mismatches, after: MISMATCH at 0.407 ns, cycle 0: result beat 0: data
               ffffffffffffffff last 1, no beat expected (every run, synth and final)
    structure  unread_input: 37 unread inputs ...: cfg_data[10], cfg_data[11], ...
    routing    rules/Metal_Spacing/M4: 16 ... u_grid_s0_a1.u_sram at 16.708 214.104 um
    ir         drop/VDD: 0.54929 % (at most 0.5), 3.84 mV at _114202_ (85.833, 203.31)
               drop/VSS: 0.63914 % (at most 0.5), 4.47 mV at clkbuf_leaf_9_clkbank
    slack      hold/shift/SS: -0.080336 ns, scan_in[0] to u_port.tap_wdata[2849]/SI;
               6 of 47353 endpoints miss
    electrical slew/func/SS: 588 pins over; worst u_window.result_word[70]/SE 0.6549 ns
               (at most 0.32); port_buffers: 11 ports meet logic with no buffer
    exceptions paths: 2 of 6 exceptions match no path in any mode:
               set_false_path at constraints/srse_tile_func.sdc:23, :24

Setup met at every corner in func mode (+1.9 ps at SS, where the flow's
own extraction read -9.0 ps), hold met in func mode (+5.4 ps at FF), DRC
clean (0 violations), 243.2 mW on the workload.

What each miss asked for, and what was done:

* gatesim: the bench counted a result beat in cycle 0 of a start from all
  ones, before the first core reset had reached ``res_valid``. The bench
  now counts beats only from the cycle in which the reset has taken
  ``in_ready`` and ``res_valid`` low.
* structure: the tile's ``cfg_data`` and ``cor_data`` were narrowed to the
  bits it reads (RTL freeze, specification).
* routing: 2.16 um between stacked banks (``tile_route``, run E).
* slack and electrical: the flow held ``scan_en`` at 0 and left the scan
  ports untimed; it now leaves ``scan_en`` free, times the scan ports for
  hold and buffers every port (``tile_route``, run F).
* exceptions: with ``scan_en`` held at 0 the scan inputs reach no timed
  check, so the two false paths on the scan ports were removed.
* ir: local drops at rail ends beside the banks and at the top row, 0.05
  and 0.14 points over the limit. A trial with M5 straps at 2.16 um in
  place of 4.32 um raised global routing overflow from 256 to 1,268 and
  was stopped before detailed routing. Open.

Second run: commit 37f5a8c
==========================

Layout G of ``tile_route``, with the RTL changes of the freeze, started at
03:50 with ``--record`` and ended after 115 minutes with ``SIGNOFF FAIL``
(its row is in runs/signoff.csv, which the run wrote). DRC found 0
violations, the tile's mutants were caught at 86.7% (95% in control), and
the workload drew 242.9 mW. Its checks:

::

    PASS  lock, size, design (14 of 14), coverage (3 of 3), bench (13 of 13)
    pass but for stale pending rows: antenna, placement, structure, grid,
          equiv, crossings, lvs, parasitics, corners, macros, exceptions,
          constrained, sdc, rtl, power, routing, drc, record
    OPEN  electrical  slew/func/SS: 3 pins over; worst _177291_/B1 0.3494 ns
                      (at most 0.32); 1 pin at TT and FF
    OPEN  slack       setup/func/SS: -0.003367 ns, u_window.sum_word[32] to
                      u_window.result_word[41]; 3 of 47903 endpoints miss
                      hold/shift/FF: -0.000593 ns, gw_data[125] to
                      gw_data_q[125]; 12 of 47903 endpoints miss
    OPEN  clocks      slew/func/TT: 143.75 ps (at most 60),
                      g_lane[0].u_lane.result_im[13]/CLK; 1 of 21269 pins over
    OPEN  gatesim     synth/test=workload: fails from ones: ... MISMATCH at
                      1.221 ns, cycle 1: result beat 0: data ffffffffffffffff
                      last 1, no beat expected (18 of 20 items)
    OPEN  ir          drop/VDD: 0.53671 % (at most 0.5), 3.76 mV at
                      clkbuf_6_33__f_core_clk (280.368, 31.59)
                      drop/VSS: 0.51443 % (at most 0.5), 3.6 mV at _134065_
                      (19.197, 297.54)

The gate runs from all-ones start states still counted a beat, now in
cycle 1: the bench took the outputs as defined from the second edge after
the reset pin fell, while ``res_valid`` falls at the third. The bench now
counts beats from the third edge on, as its own reset window check does;
all ten runs pass on the RTL, and the gate runs have not been repeated
since. The verdict was FAIL, not OPEN, only because of the stale pending rows;
those rows are removed from signoff/pending, and the checks they covered
passed in this run. The structure check now passes with the narrowed ports, the exceptions
check with the scan false paths removed, routing with the 2.16 um between
stacked banks, and the shift-mode hold misses fell from 80 ps to 0.6 ps.
The setup miss at SS is 3.4 ps on three endpoints in the window's result
path, where the flow's own extraction read -10.6 ps.

What stays open, each in ``signoff/pending``: the three slew and one clock
slew pins and the small setup and hold misses want a scripted ECO on the
routed database (resize and buffer the named nets, route incrementally),
which the flow does not have yet; the drop wants denser straps or vias at
the rail ends next to the banks.

Third run: commit a8f357f
=========================

Layout H of ``tile_route`` (the ECO stage, and hold timed at shift mode's
least delay), from commit a8f357f with the pending list of 6c9c116.
``signoff run signoff/srse_tile.toml -j 8 --record`` started at 08:24 and
ended after 58 minutes with ``SIGNOFF OPEN``: 26 checks passed and only
``ir`` stayed open (its row is in runs/signoff.csv).

::

    PASS  lock, size, placement, structure, grid, design (14 of 14),
          crossings, bench (13 of 13), coverage, parasitics, electrical
          (13 of 13), slack (36 of 36), corners, lvs, equiv, rtl, macros,
          exceptions, constrained, clocks, sdc, power, routing,
          gatesim (20 of 20), drc, mutants
    OPEN  ir     drop/VDD: 0.54914 % (at most 0.5), 3.84 mV at
                 clkbuf_5_2_0_core_clk (125.064, 197.91)
                 drop/VSS: 0.519 % (at most 0.5), 3.63 mV at
                 clkbuf_leaf_1_clkbank (72.414, 297.54)
    SIGNOFF OPEN srse_tile (not signed off): 26 passed; open: ir

Figures: setup +10.2 ps at SS (the flow read +7.0 ps), hold +6.6 ps at FF
in both modes, register clock slew at most 53.8 ps, 0 DRC violations on
180 of the 900 windows, 243.0 mW for the workload, 127,695 cells at
67.51%, mutants 86.7% (95% in control), lines 99.02% and branches 99.12%.
The gate runs, repeated with the bench's reset window of 193e654, pass
from every start state.

The four kinds of miss of the second run are closed by the ECO stage and
the constraints of run H. The drop is not: both worst places are clock
buffers where a row starts beside a bank (the rows east of
``u_grid_s0_a7`` and ``u_grid_s1_a3`` start at 124.43 um; the bank leaf
buffer stands at the west end of a row beside ``u_grid_s0_a5``), fed from
one side by a rail whose first M5 strap stands up to a pitch away. Both
grid changes tried so far cost more routing than the tile has
(``tile_route``, run H).

Fourth run: one lane, commit bb280ce
====================================

Layout c of ``tile_route`` run I, the first one-lane tile.
``signoff run signoff/srse_tile.toml -j 8`` ended after 52 minutes with
``SIGNOFF FAIL``: 25 checks passed.

::

    FAIL  slack   setup/func/SS: -0.13044 ns (at least 0), scan_in[11] to
                  u_despread.theta_re[141]$_DFF_P_/SI; 1 of 38990
                  endpoints miss
    OPEN  ir      drop/VDD: 0.685 % (at most 0.5), 4.79 mV at
                  clkbuf_leaf_19_clkbank (275.076, 46.17)
                  drop/VSS: 0.688 % (at most 0.5), 4.82 mV at
                  clkbuf_leaf_19_clkbank (275.076, 45.9)
    FAIL  record  the figures of the two-lane tile (new layout, not yet
                  recorded)

Every other check passed: DRC (174 of 870 windows), LVS, gate runs (20 of
20), mutants, equivalence, crossings, clocks and the electrical limits.

Slack. With ``scan_en`` held at 0 the scan flops keep setup checks on
``SI``, and the functional constraints timed the scan inputs at the
functional budget of 407 ps. The flow times them under ``scan_free`` with
no delay as most, so repair left the wire from ``scan_in[11]`` in the
south band of the east edge to the first flop of the northmost chain on a
string of small inverters. A first fix that gave the flow the functional
budget for the scan inputs changed the placement and left the routed
tile at -78 ps (bank to lane), so it was taken back. No register takes
``SI`` in functional mode, as the equivalence proofs with ``scan_en`` at 0
show, so the functional constraints now take the scan inputs out of
timing (commit 3bbcef6); shift mode times them.

Drop. All of the worst points stand on the first site of rows in the east
strip, west end, beside the halo of the third tap column: bank clock
leaves (``clkbuf_leaf_19_clkbank``, ``clkbuf_leaf_26_clkbank``,
``clkbuf_4_8__f_clkbank``), which stand next to the tap banks' clock
pins. The first M5 strap of those rows lies 2.9 um east of them, and the
one at 273.66 um falls in the halo, where no rail reaches it. The fix
keeps clock cells off such row ends (``tile_route``, run J).

Fifth run: commit 205cfa9
=========================

Layout J of ``tile_route`` (clock cells off the row ends) with the
functional constraints of 3bbcef6, which take the scan inputs out of
functional timing. ``signoff run signoff/srse_tile.toml -j 6 --record``
ran for 67 minutes and ended ``SIGNOFF OPEN``: 26 checks passed and only
``ir`` stayed open. Its figures are in runs/signoff.csv.

::

    PASS  lock, size, placement, structure, design (14 of 14), grid,
          crossings, equiv, lvs, coverage, bench (13 of 13), electrical
          (13 of 13), parasitics, slack (36 of 36), corners, macros, rtl,
          exceptions, constrained, clocks, sdc, routing, power,
          gatesim (20 of 20), drc, mutants
    OPEN  ir     drop/VDD: 0.51414 % (at most 0.5), 3.6 mV at
                 clkbuf_7_0__f_core_clk (100.386, 79.65); drop/VSS passes
    SIGNOFF OPEN srse_tile (not signed off): 26 passed; open: ir

Figures: setup +9.0 ps at SS, hold +5.6 ps, 78,450 synthesized cells,
14,362 um2 of cells on a die of 82,756 um2, 243.05 mW for the workload,
DRC clean on 174 of the 870 windows, mutants 27 of 30 caught (19 of 20 in
the control draw), the bench's twelve runs in 59 s.

The slack miss of the fourth run is gone. The drop fell from 0.685% to
0.514% on VDD and below 0.5% on VSS. Its worst point is no longer a rail
end: the core clock buffer stands on an M5 strap in the pocket under
column 3, among the tree's buffers for the lane, so a further step would
have to spread those buffers or feed the pocket from M6 more densely. It
stays open with this figure after three attempts (``tile_route`` runs H
and J).

Sixth run: commit 80f597d
=========================

Layout J again, rebuilt from an empty build folder, which gave the same
figures bit for bit (+8.8 / +6.6 ps in the flow). ``signoff run
signoff/srse_tile.toml -j 8 --record`` ended ``SIGNOFF OPEN`` with 26
checks passed and the same drop (0.51414% on VDD at
``clkbuf_7_0__f_core_clk``). Its current map placed the buffer 3.5 um past
its row's last VDD via stack, which led to run K (runs/tile_route.rst).

Seventh and eighth runs: commit a9c1818, layout K
=================================================

The seventh run (``-j 8 --record``) was stopped once its drop check had
passed on both rails, since the drop row of signoff/pending then failed as
stale. The eighth run, with that row removed, ran for 42 minutes at
``-j 10`` beside other work and ended ``SIGNOFF PASS``:

::

    PASS  lock, size, placement, design (14 of 14), structure, grid (7 of 7),
          crossings, equiv (6 of 6), coverage, macros (11 of 11), lvs (7 of 7),
          bench (13 of 13), electrical (13 of 13), parasitics, slack (36 of 36),
          corners, exceptions, constrained (19 of 19), clocks, sdc (20 of 20),
          rtl, power, routing, drc, ir, gatesim (20 of 20), mutants
    SIGNOFF PASS srse_tile: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record

Figures (runs/signoff.csv): setup +14.9 ps at SS, hold +3.2 ps, 78,450
synthesized cells, 14,572 um2 of cells on a die of 82,756 um2, 243.44 mW
for the workload, static drop 0.35% on VDD and 0.39% on VSS against 0.5%,
DRC clean on 174 of the die's 870 windows, the bench's runs in 50 s.

Four mutants of the tile's draw survive while the check passes: three in
the window unit's cut walk and products (``srse_window.sv`` lines 190, 197
and 407) and one in the positive saturation constant of the transform lane
(``srse_fft_lane.sv`` line 79). Each needs a better test (runs/mutants.rst).
DRC ran on a fifth of the windows, which sign-off draws; the others were
not checked in this run.

Function checks on the new bench cases: commit 8c746a5
======================================================

The users and reset cases then gained inputs for the tile draw's
survivors (runs/mutants.rst, Tile draw). ``signoff run
signoff/srse_tile.toml --only bench,coverage,mutants,gatesim`` on the same
layout passed all four: bench 13 of 13 in 46 s, coverage, gate runs 20 of
20 on the routed netlist, and mutants 30 of 30 and 19 of 20 in control,
the survivor being mutant 102, which only reorders the window's cut. The
other checks of the eighth run do not read the bench and were not run
again.

Ninth run: commit 4eeabe8, layout L
===================================

The layout of ``tile_route`` run L, whose bank clocks are balanced so that
the project's SRAM clock lead check passes. ``signoff run
signoff/srse_tile.toml -j 8 --record`` ran from a clean checkout of commit
4eeabe8 for 55 minutes, beside other work, and ended ``SIGNOFF PASS``:

::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs,
          equiv, coverage, bench (13 of 13), electrical (13 of 13),
          parasitics, slack (36 of 36), corners, rtl, macros (11 of 11),
          exceptions, clocks (10 of 10), constrained (19 of 19), sdc (20 of
          20), power, ir, routing, drc, gatesim (20 of 20), mutants
    SIGNOFF PASS srse_tile: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record

The figures against the eighth run (runs/signoff.csv) are listed below.

================================ ================ ================
figure                           eighth, layout K ninth, layout L
================================ ================ ================
setup slack at SS                +14.9 ps         +9.1 ps
hold slack                       +3.2 ps          +4.4 ps
cell area                        14,572 um2       14,476 um2
workload power                   243.44 mW        243.28 mW
static drop, VDD / VSS           0.35% / 0.39%    0.30% / 0.41%
bench runs                       50 s             63 s
================================ ================ ================

The worst drop points are bank clock buffers at the tile's north edge
(``clkbuf_leaf_5_clkbank`` at 25.5, 282.4 um on VSS, 2.86 mV). DRC ran
on 174 of the die's 870 windows and found nothing; the other windows were
not checked in this run. Mutants: 30 of 30 and 19 of 20 in control, the
survivor being mutant 102, which only reorders the window's cut. This run
used the bench cases of commit 4eeabe8, before the irregular case changed
for the top's mutant 98.

Function checks on the cases of commit 197c689
==============================================

The irregular case then changed for the top's mutant 98 (runs/mutants.rst,
Mutant 98 of the top draw), and the bench gained a check of the schedule
limit. ``signoff run signoff/srse_tile.toml --only
bench,coverage,gatesim,mutants`` from a clean checkout of commit 197c689,
on layout L, passed all four: bench 13 of 13 (runs 62 s in all), coverage
(99.0% of lines, 99.1% of branches), gate runs 20 of 20 on the routed
netlist, and mutants 30 of 30 and 19 of 20 in control, the survivor again
being mutant 102. The other checks of the ninth run do not read the bench
and were not run again.

Tenth and eleventh runs: commits bf66b5f and 7022283, layout L
==============================================================

The router's ``in_ready`` changes (runs/ingress_ready.rst) leave the tile's
RTL and layout as they were, but the top's level check asks for a tile run
on the same RTL files, the router among them through the bench. ``signoff
run signoff/srse_tile.toml -j 8 --record`` ran from clean checkouts of
commit bf66b5f (tenth run, about 50 minutes, ended 08:48) and of commit
7022283 (eleventh run, about 50 minutes, ended 10:05). Both ended ``SIGNOFF
PASS`` with the 27 checks of the ninth run passed, and with its figures
unchanged:

::

    SIGNOFF PASS srse_tile: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record
    figures: setup_slack_ns=0.009122 hold_slack_ns=0.004414
          power_mw=243.28 cell_area_um2=14476 die_area_um2=82756

In the eleventh run the drop was 0.297% on VDD and 0.408% on VSS, DRC
ran on the same 174 of 870 windows and found nothing, mutants were 30 of
30 and 19 of 20 in control (survivor 102), coverage 99.0% of lines and
99.1% of branches, and the bench runs took 54 s in all. That run used the
bench of commit 7022283, with the strict ``in_ready`` check and the
irregular case that reaches case 1 of runs/ingress_ready.rst. Case 2 came
to the irregular case after it (commit 2a67f8f); on that case ``signoff
run signoff/srse_tile.toml --only bench`` passed 13 of 13 (runs 59 s in
all). ``--only bench,coverage,gatesim,mutants`` from a clean checkout of
commit 3d6065f then passed all four (bench 13 of 13, gate runs 20 of 20,
mutants with survivor 102, as in the eleventh run).

Function checks on the case 3 input: commit 531d364
===================================================

The irregular case gained symbol i1b, cut by a lone ``in_first`` at its
26,111th beat with both grid sets busy (runs/ingress_ready.rst, section
Case 3 in the top bench). The RTL and layout are unchanged. ``signoff run
signoff/srse_tile.toml --only bench,coverage,gatesim,mutants`` ran from a
clean checkout of commit 531d364 with its own output folder, beside other
work (load 5 to 17 on 15 cores), in 28 minutes:

::

    PASS  bench        13 of 13 items passed, 118 s
            note: the runs took 73 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 527 s
            note: survivor 102 (control): rtl/srse_window.sv:197: u_window.cut_tap[5] inverted
    PASS  gatesim      20 of 20 items passed, 1699 s
    SIGNOFF PARTIAL srse_tile (not signed off): 4 passed

The mutants' survivor is 102, as before. The bench runs took 73 s under
that load, against 54 s in the eleventh run.

Twelfth run: commit 7fb12f6, layout M
=====================================

The layout of ``tile_route`` run M, whose ECO stage repairs the
functional outputs against a budget 35 ps tighter than the constraints'
and puts the budget back after (*Hand-off read-back against
sign-off*, section Output margin in the ECO stage). Two cells on the
path of ``tr_data[168]`` changed; nothing else did. ``signoff run
signoff/srse_tile.toml -j 8 --record`` ran in the checkout of commit
7fb12f6 from 19:59 to 20:59, beside the top's layout runs and the
project's checks, and ended ``SIGNOFF PASS``:

::

    PASS  lock, size, placement, structure, design, grid, crossings, lvs,
          equiv, coverage, bench (13 of 13), electrical (13 of 13),
          parasitics, slack (36 of 36), corners, rtl, macros, exceptions,
          clocks, constrained, sdc, power, ir, routing, drc, gatesim (20
          of 20), mutants
    SIGNOFF PASS srse_tile: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record

================================ ================ ================
figure                           eleventh, L      twelfth, M
================================ ================ ================
setup slack at SS                +9.1 ps          +9.1 ps
hold slack (shift, FF)           +4.4 ps          +4.4 ps
``tr_data[168]`` output at SS    +36.3 ps         +64.6 ps
cell area                        14,476 um2       14,476 um2
workload power                   243.28 mW        243.28 mW
static drop, VDD / VSS           0.297% / 0.408%  0.297% / 0.408%
bench runs                       54 s             63 s
================================ ================ ================

DRC ran on 174 of the die's 870 windows and found nothing; the other
windows were not checked in this run. Mutants: 30 of 30 and 19 of 20 in
control, the survivor being mutant 102, as before. Coverage 99.0% of
lines and 99.1% of branches. The bench runs took 63 s under the load of
the other work (load about 15 on 15 cores).

Thirteenth run: commit 9fc29fd, layout N
========================================

The layout of ``tile_route`` run N, built at the frozen outline as
constants (the figures of run M), with the spine's mended router and the
new first-path rule in the bench, and the locked limits' new goal on
``die_area_um2``. ``signoff run signoff/srse_tile.toml -j 10 --record``
ran in the checkout of commit 9fc29fd from 12:21 to 13:06, beside a
clean-clone CI run and the project's checks, and ended ``SIGNOFF PASS``:

::

    PASS  lock, size, placement, structure, design, grid, crossings, equiv,
          bench (13 of 13), coverage, electrical (13 of 13), parasitics,
          slack (36 of 36), corners, lvs, macros, rtl, power, exceptions,
          constrained, clocks, sdc, ir, gatesim (20 of 20), routing, drc,
          mutants, goals (2 of 2)
    SIGNOFF PASS srse_tile: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

================================ ================ ================
figure                           twelfth, M       thirteenth, N
================================ ================ ================
setup slack at SS                +9.1 ps          +9.1 ps
hold slack (shift, FF)           +4.4 ps          +4.4 ps
``tr_data[168]`` output at SS    +64.6 ps         +64.6 ps
die area (goal 82,755 to 82,756) not a goal       82,755.6 um2
workload power                   243.28 mW        243.28 mW
static drop, VDD / VSS           0.297% / 0.408%  0.297% / 0.408%
mutants, all / control           30 / 19 of 20    28 of 30 / 19 of 20
bench runs                       63 s             81 s
================================ ================ ================

DRC ran on 174 of the die's 870 windows and found nothing; the other
windows were not checked in this run. Coverage 99.0% of lines and 99.1% of
branches. The bench runs took 81 s under the load of the CI run beside it.

Two mutants that the twelfth run caught now survive, both in the window
unit: mutant 2 (``u_window.part_k2[1]`` stuck at 1 in the LS sum of
``sum_re``, line 407) and mutant 15 (``stored == '0`` inverted in the
logic of ``u_window.idle``, line 150). Mutant 2 had reached the records
through the users case's edge symbol, whose first path lay on a side lobe
at tap 0 under the old rule; that symbol moved to root 143, where an
emulation of the mutant in the model changed a record, yet sign-off's
mutant survives, so the emulation did not match it. Why mutant 15 no
longer shows was not traced. Mutant 102 in
control (``u_window.cut_tap[5]`` inverted) survives as before. The bars
are met, but each survivor is owed a better test, which was not written in
this run.
