..
   ===========================================================================
   signoff_top.rst : whole sign-off run of srse_top
   ===========================================================================

=======================
Top: whole sign-off run
=======================

``signoff run signoff/srse_top.toml -j 2 --record`` on commit 37f5a8c (top
run E of ``top_route``, tile run G of ``tile_route``), both modes and three
corners, with the tile seen through its final views and merged GDS. Two
earlier starts, each beside the tile's run and the clean-clone CI run,
were stopped by the machine's memory limit (the run's own process at 8.6
and 14.8 GB) in its grid and structure checks; this one ran with less
alongside it.

The first start showed 193 crossings with no entry and 24 unread inputs.
The configuration now lists the commit and status hand-shake signals as
synchronisers, the transmit table and the status snapshot as qualified
data, the scan inputs into the tiles as static in functional mode, and the
APB address bits 1:0 and write data bits 31:10 as unread by design.

Results
=======

The checks that had reported when this record was written:

::

    PASS  lock, size, design (14 of 14)
    pass but for stale pending rows: antenna, structure, grid, equiv,
          placement, crossings, electrical, parasitics, corners, macros
    OPEN  lvs    shorts: 1 shorts: VSS to apb_prdata[27] to apb_prdata[29]
                 to res_data[0]
    OPEN  slack  min_period/func/SS: -0.010632 ns (at least 0), u_tile0/core_clk;
                 4 of 4 endpoints miss

Setup and hold between the spine's registers and the tile pins meet at
every corner in both modes. The minimum period miss is the tile's own
-10.6 ps, which its timing view carries to each instance's clock pin. The
short joins the VSS M5 straps at the north and south edges to three signal
pins whose wires end beside them; these are the same places as the
router's 12 end-of-line violations (``top_route``, run E). The pins need
to stand clear of the M5 straps, which the pin placement does not yet
ensure.

Fourth start: the same layout, alone
====================================

``signoff run signoff/srse_top.toml -j 2 --record`` on commit 028f97d (the
same layouts as 37f5a8c; the configuration with the [[allow]] and
[[crossing]] entries above), started at 06:32 with nothing else beside it.
It was stopped after 95 minutes, inside ``drc``: the deck checks the top
on 818 windows of 10 um (a fifth of the die), and 12 had ended in 48
minutes at two cores, which put the end of the check some six hours off.
No row was written. Every other layout check had reported:

::

    PASS  lock, size, structure, design (14 of 14), placement, equiv, grid,
          crossings, macros, electrical, parasitics, corners, rtl,
          coverage, bench (14 of 14)
    pass but for stale pending rows: power, ir, exceptions, constrained,
          clocks, sdc
    OPEN  lvs    the short of VSS to apb_prdata[27], apb_prdata[29] and
                 res_data[0] (as in the third start)
    OPEN  slack  min_period/func/SS: -0.010632 ns, u_tile0/core_clk;
                 4 of 4 endpoints miss
    not reported: drc, routing, gatesim, mutants, levels, record

The static drop at the top is 0.52% on VDD and 0.53% on VSS against 2.5%,
fed over the 31 M9 pin shapes of each rail. Clock slew, latency and port
skew, the SDC and exception checks and every endpoint's constraint pass.
The pins are now placed clear of the M5 and M7 straps (check_floorplan,
edge pins against the supply straps), which removes the short and the
router violations on the next layout; the tile's miss is closed by its ECO
stage (``tile_route``, run H).

Fifth start: commit d919628, the layouts of 701cfc4
===================================================

``signoff run signoff/srse_top.toml -j 12 --record``, started at 09:22 on
top run F of ``top_route`` with the tile of run H (the tile's third whole
run had ended), and ended after 92 minutes with ``SIGNOFF FAIL`` (its row
is in runs/signoff.csv). The DRC deck ran on 818 of the die's 4,087
windows and found nothing.

::

    PASS  lock, size, placement, design (14 of 14), structure, bench
          (14 of 14), grid, crossings, coverage, equiv, macros, parasitics,
          electrical (13 of 13), slack (36 of 36), corners, exceptions,
          constrained, clocks, sdc, power, lvs (7 of 7), ir, rtl, routing,
          mutants, drc, goals
    FAIL  gatesim  final/test=irregular: fails from seed3: reset value:
                   register 084 reads 00000002, expected 00000000 (and 8
                   result mismatches)
                   final/test=reset_both,seed=4: fails from seed1, seed3,
                   ones: apb_pready 0 outside the APB reset (155 ns)
    OPEN  levels   srse_tile: report.json says OPEN (the tile's drop)
    SIGNOFF FAIL srse_top (not signed off): 27 passed; failed: gatesim;
                 open: levels

Figures: setup +6.3 ps at SS (the flow read +3.2 ps), hold +7.5 ps,
register clock slew at most 29.1 ps, static drop 2.22% against 2.5%, 1,005.6
mW for the workload, 130,304 cells in the spine, mutants 96.7% (95% in
control), lines 99.51% and branches 99.44%. The LVS short and the router
violations of the earlier layouts are gone.

The gate runs fail only on the routed netlist; the synthesized netlist
passes all 20, and the equivalence check proves the routed netlist equal to the RTL with
``scan_en`` at 0. Register 084 is STATUS, whose bit 1 is the table-valid
flag that the APB side takes from the core's snapshot. In ``irregular``
the bench holds ``scan_en`` at 0 from the start and the flag is set right
after the power-on reset; in ``reset_both`` the random phase drives
``scan_en`` at random, which in the routed netlist shifts the chains
(``ready_q`` behind ``apb_pready`` among them) while the bench checks
``apb_pready``. Neither cause is established. One reading, not yet tested:
the core leaves its reset about 10 core cycles after power-on, while the
APB side's handshake registers (``commit_req`` and ``status_req``, reset
through a two-stage synchronizer at 10 ns a cycle) may still hold their
start values, so the core can take a commit and a table from them. The
item is listed in signoff/pending.

Sixth start: one lane, commit e1840e2
=====================================

The one-lane tile of ``tile_route`` run J and the top of ``top_route`` run
G, with the reset crossing, the scan rule and the engines' threshold copy.
``signoff run signoff/srse_top.toml -j 12 --record`` started at 19:03.
The lines below are those it had written when this record was made; DRC,
which ran last in the fifth start too, had not ended.

::

    PASS  lock, size, placement, structure, design (14 of 14),
          bench (16 of 16), grid, crossings (9 of 9), coverage, equiv,
          macros, electrical (13 of 13), parasitics, corners, exceptions,
          constrained, clocks (16 of 16), sdc, lvs, power, rtl, routing,
          gatesim (24 of 24), mutants
    FAIL  slack  setup/func/SS: -0.009007 ns (at least 0),
                 u_result.phase_count[1]$_DFFE_PP_/QN to
                 u_result.g_entry[12].u_entry_gate.u_cell/ENA; 3 of 57314
                 endpoints miss, by 0.01559 ns in all
    FAIL  ir     drop/VDD: 2.7779 % (at most 2.5), 19.4 mV at u_tile2
                 (404.419, 420.004)

The crossings check passes with the two new synchronized reset copies of
the commit crossing, and LVS is clean. The gate runs of the routed top
netlist now pass from every start state, ``irregular`` and ``reset_both``
among them (2 of 20 failed in the fifth start), and so do the new
``reset_order`` and ``reset_sweep``.

Slack. The three misses are clock gating checks of the result formatter's
entry gates: the enable arrives through a BUFx3 on 20 fF with 108 ps of
slew, which sets the gate's setup time at 96 ps. The flow's final
extraction reads the same path at +1.3 ps, and its repair on extracted
wires does not take gating checks as endpoints (an ECO stage that raised
the repair margin to 15 ps left this path at +1.3 ps). A trial stage that
buffers every gate enable within 15 ps found no enable, since the flow's
timer gave the enable pins no slack of their own; it was not kept. The
item stays in signoff/pending.

Drop. The one-lane die is 655.128 x 570.24 um against 664.092 x 600.48 um
before, and sign-off fed it over 30 VDD and 31 VSS pin shapes on M9. The
worst point lies inside ``u_tile2``. The drop rose from 2.22% (fifth start)
to 2.78%; its cause is analysed under the seventh run below.

Seventh run: commit a9c1818
===========================

The tile of ``tile_route`` run K and the top of ``top_route`` run H, in
which clock gates keep the threshold the tree gave them. The tile's eighth
run had ended ``SIGNOFF PASS`` just before. ``signoff run
signoff/srse_top.toml -j 10 --record`` started at 00:15 and ended after 103 minutes, beside other work, with ``SIGNOFF OPEN``.

::

    PASS  lock, size, placement, structure, design (14 of 14), bench
          (16 of 16), coverage, grid, crossings (9 of 9), macros, equiv,
          electrical (13 of 13), parasitics, slack (36 of 36), corners,
          lvs (7 of 7), exceptions, constrained (19 of 19), clocks (16 of
          16), sdc (21 of 21), power, rtl, gatesim (24 of 24), routing,
          mutants, drc, levels, goals
    OPEN  ir     drop/VDD: 2.782 % (at most 2.5), 19.5 mV at u_tile2
                 (404.419, 420.004); drop/VSS 2.34% passes
    SIGNOFF OPEN srse_top (not signed off): 28 passed; open: ir

Figures (runs/signoff.csv): setup +6.6 ps at SS, hold +8.8 ps, 104,520
synthesized cells, 21,289 um2 of cells on a die of 373,580 um2, 1,006.0 mW
for the workload, mutants 29 of 30 and 18 of 20 in control (survivors 0,
98 and 107, runs/mutants.rst), the bench's runs in 70 s, DRC clean on 766 of the die's 3,828 windows
(the others were not checked in this run). The slack miss at
the clock gate enables of the sixth start is gone (``top_route`` run H),
and the tile's pass clears the levels row.

The drop. Sign-off's drop check gives a hardened block's power to its
instance and places that current at the centre of each of the block's
supply pin shapes. The tile's supply pins are its M6 straps, each written
in the abstract as one shape across the whole tile (with a short piece at
each edge), so each tile's current enters the top's grid on three vertical
lines: the tile's centre line and its two edges. The current map of the
sixth start's drop check (``ir/VDD.current.csv``) shows it on the top strap
of ``u_tile2`` (y = 569.96 um): 3.8 mA leaves the centre point (x =
508.90 um) eastward to the M7 strap at 510.69 um, and the current falls to
microamperes a few straps away from the three lines. In silicon the
current enters each strap along its whole length, from the tile's own M5
straps at a pitch of 4.32 um.

The effect was measured with the same solver that sign-off uses, on the
top's final layout, with sign-off's per-layer resistances, the M9 pin
shapes as sources, and 243 mW on each tile and nothing else:

============================================= ============ ========
tile abstract                                 worst drop   share
============================================= ============ ========
straps as written (one shape each)            19.4 mV      2.78%
the same straps cut into 4.32 um pieces       2.1 mV       0.30%
============================================= ============ ========

Cut into pieces, the same metal moves the tile's current to where its own
straps feed it, and the drop falls ninefold, so the 2.78% comes from where
the check places a block's current, not from the top's grid. The layout
tool's own solver reads 4.39 mV (0.63%) for both abstracts. The top's grid
was not changed to suit the three lines, and the abstract keeps the straps
as written. ``srse_top:ir`` stands in signoff/pending as a tool row, and
``make ir-top`` (flow/ir_top.tcl) stands in: it gives the top's final
layout, the M9 sources, the kit's resistances and this run's instance
powers to the layout tool's solver and holds each rail to 2.5%; its
self-test at five times the powers fails.

Function checks on the new bench cases: commit 8c746a5
------------------------------------------------------

After the users and reset cases gained inputs for the tile draw's
survivors (runs/mutants.rst, Tile draw), ``signoff run
signoff/srse_top.toml --only bench,coverage,mutants,gatesim`` was started
on the same layout at 02:05. It passed bench (16 of 16, runs in 49 s),
coverage and the gate runs (24 of 24 items, all 48 runs of the routed top
netlist from three random starts and from all ones). Its mutant check had
not ended when this record was made, and the stop of the session ends it.
The mutant check on the new cases passed in
``make ci`` on a clean clone of commit 8c746a5 (29 of 30, 18 of 20 in
control, the same survivors 0, 98 and 107).

Eighth run: commit 197c689, layout I
====================================

The tile of ``tile_route`` run L (bank clocks balanced) and the top of
``top_route`` run I, with the irregular case that catches mutant 98. The
tile's ninth run had ended ``SIGNOFF PASS`` just before. ``signoff run
signoff/srse_top.toml -j 10 --record`` ran from a clean checkout of commit
197c689, beside other work, for 120 minutes, and ended ``SIGNOFF OPEN``:

::

    PASS  lock, placement, size, structure, design, grid, bench (16 of 16),
          macros, coverage, crossings, equiv, electrical, parasitics, slack,
          corners, power, lvs, exceptions, constrained, clocks, sdc (21 of
          21), rtl, gatesim (24 of 24), routing, mutants, drc, levels, goals
    OPEN  ir     drop/VDD: 2.7803 % (at most 2.5), 19.5 mV at u_tile2
                 (404.419, 420.004); drop/VSS 2.3409 %, 16.4 mV at u_tile1
    SIGNOFF OPEN srse_top (not signed off): 28 passed; open: ir

The drop check was tried again with sign-off 1.6d and reads what it read
on the seventh run, at the same point: the tile's current still enters at
the centres of its strap pins, and the row stays a ``tool:`` row. The own
check, ``make ir-top``, reads 0.628% on VDD at ``u_tile0`` and 0.625% on
VSS at ``u_tile1`` with this run's instance powers and the tile's ninth-run
power (1,005.6 mW in all, 973.1 mW in the tiles), and its self-test fails
at five times the powers (3.14% and 3.13%).

The figures against the seventh run (runs/signoff.csv) are listed below.

================================ ================ ================
figure                           seventh, run H   eighth, run I
================================ ================ ================
setup slack at SS                +6.6 ps          +4.5 ps
hold slack                       +8.8 ps          +2.6 ps
synthesized cells                104,520          105,789
cell area                        21,289 um2       21,120 um2
workload power                   1,006.0 mW       1,005.6 mW
mutants, all / control           29 / 18 of 20    29 / 19 of 20
bench runs                       70 s             69 s
================================ ================ ================

The least hold slack is in shift mode at FF, from ``scan_in[60]`` to the
scan input of ``u_ingress.gw_data[334]`` (+2.6 ps); in functional mode it
is +4.8 ps at FF. The spine's registers are clocked about 42 ps later than
on run H, after the tiles' latency rose, which moves the port budgets that
count from their mean. DRC ran on 766 of the die's 3,828 windows and found
nothing; the other windows were not checked in this run. The surviving
mutants are 0 and 107, as in runs/mutants.rst.

Ninth run: commit 3d6065f, layout K
===================================

The tile of ``tile_route`` run L and the top of ``top_route`` run K, with
the router's ``in_ready`` fixes (runs/ingress_ready.rst) and the strict
``in_ready`` check of the bench. The tile's eleventh run had ended
``SIGNOFF PASS`` on the same RTL just before. ``signoff run
signoff/srse_top.toml -j 10 --record`` ran from a clean checkout of commit
3d6065f, beside other work, and ended ``SIGNOFF OPEN``:

::

    PASS  lock, size, placement, structure, design, bench (16 of 16),
          coverage, grid, crossings, equiv, macros, electrical, parasitics,
          slack (36 of 36), corners, power, lvs, rtl, exceptions,
          constrained, clocks, sdc (21 of 21), routing, gatesim (24 of 24),
          mutants, drc, levels, goals
    OPEN  ir     drop/VDD: 2.7803 % (at most 2.5), 19.5 mV at u_tile2
                 (404.419, 420.004); drop/VSS 2.3409 %, 16.4 mV at u_tile1
    SIGNOFF OPEN srse_top (not signed off): 28 passed; open: ir

The drop check was tried a third time with sign-off 1.6d, on a new
layout, and reads the same 2.78% at the same point inside ``u_tile2``, so
its row stays a ``tool:`` row. The own check, ``make ir-top``, reads
0.628% on VDD at ``u_tile0`` and 0.625% on VSS at ``u_tile1`` with this
run's instance powers (1,005.4 mW in all, 973.1 mW in the tiles), and its
self-test fails at five times the powers (3.14% and 3.13%).

The figures against the eighth run (runs/signoff.csv) are listed below.

================================ ================ ================
figure                           eighth, run I    ninth, run K
================================ ================ ================
setup slack at SS                +4.5 ps          +10.4 ps
hold slack                       +2.6 ps          +6.7 ps
synthesized cells                105,789          103,744
cell area                        21,120 um2       20,876 um2
workload power                   1,005.6 mW       1,005.4 mW
mutants, all / control           29 / 19 of 20    29 / 19 of 20
bench runs                       69 s             56 s
================================ ================ ================

DRC ran on 766 of the die's 3,828 windows and found nothing; the other
windows were not checked in this run. The surviving mutants are 0 and 107,
as in runs/mutants.rst. Beside this run, ``signoff run
signoff/srse_tile.toml --only bench,coverage,gatesim,mutants`` on the tile
with the cases of this commit passed all four: bench 13 of 13 (44 s),
coverage, gate runs 20 of 20, and mutants with survivor 102 as before.

Drop check on layout K, tried a fourth time
===========================================

``signoff run signoff/srse_top.toml --only ir`` was run again on
2026-12-24 on the same layout (commit 3d6065f, sign-off 1.6d), with its
own output folder. It reads the same figures at the same point:

::

    OPEN  ir     1 of 2 items passed, 1270 s
            fail drop/VDD: 2.7803 % (at most 2.5), 19.5 mV at u_tile2 (404.419, 420.004)
            note: static, with ideal supplies: VDD over its 30 pin shapes on M9;
                  VSS over its 31 pin shapes on M9

The row stays a ``tool:`` row.

Function checks on the case 3 input: commit 5803e55
===================================================

With symbol i1b in the irregular case (runs/ingress_ready.rst, section
Case 3 in the top bench) and layout K unchanged, ``signoff run
signoff/srse_top.toml --only bench,coverage,gatesim,mutants`` ran from a
clean checkout of commit 5803e55 with its own output folder, in 40
minutes, partly beside the tile's run of the same checks:

::

    PASS  bench        16 of 16 items passed, 134 s
            note: the runs took 90 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 1736 s
            note: survivor 0 (all): rtl/srse_engine.sv:591 ...
            note: survivor 107 (control): rtl/srse_ingress.sv:501 ...
    PASS  gatesim      24 of 24 items passed, 2381 s
    SIGNOFF PARTIAL srse_top (not signed off): 4 passed

The survivors are 0 and 107 as before, each now with a proof of its own
(runs/mutants.rst, section Top survivors 0 and 107). The bench's 90 s were
taken under a load of up to 17 on 15 cores; the ninth run measured 56 s.

Bench run time
==============

``perf record`` on the bench's ``test=workload`` run (99,245 core cycles,
Verilator build of ``make bench`` at commit c7b4ff9) put 24.6% of the time
in the active region's evaluation, which computes the gated clocks from
the clock-gate cells' latch models, and 16.8% in the evaluation of its
event triggers. The build has 406 distinct events: 202 gated clocks, 200
timing-check notifiers of the clock-gate cell models, and four of the
bench's own. The registers of the tiles and the spine take most of the
rest. The bench itself adds little, so its run time follows from the core
cycles of each run and from the design's clock gating. ``commit_reset``
needs one whole symbol for each of its 20 reset positions (668,340 core
cycles) and is the longest run.

Drop check on layout K, tried a fifth time
==========================================

``signoff run signoff/srse_top.toml --only ir`` ran again on 2026-12-24
on layout K (commit 24ff913, sign-off 1.6d, the same installation as the
fourth try), with its own output folder, and read the same figures:

::

    OPEN  ir     1 of 2 items passed, 1149 s
            fail drop/VDD: 2.7803 % (at most 2.5), 19.5 mV at u_tile2 (404.419, 420.004)

M8 at the M7 pitch
==================

Sign-off's drop check takes each tile's current in at the centre and the
ends of the tile's M6 strap pins, three lines across the tile. From there
the current rises through the M7 strap nearest each line (one a net every
10.8 um) and runs along it to an M8 strap, which stood at 21.6 um, twice
the M7 pitch. M8 carries no signal at the top (signals end at M7), so its
pitch is free. The analysis was repeated with OpenROAD's solver on the
grid stage's output for the top's floorplan of ``top_route`` run L, with
each tile's 243.3 mW, the per-layer resistances that sign-off uses and the
M9 pin shapes as sources, the rest of the grid unchanged:

======================================== ============
grid change                              VDD drop
======================================== ============
none (M8 at 21.6 um)                     2.78%
M8 at 10.8 um, the M7 pitch              1.98%
M7 at 5.4 um                             1.95%
M8 and M9 at 10.8 um                     1.70%
======================================== ============

M8 now stands at 10.8 um (commit 1fa0fcc, ``top_route`` run M). M7 keeps
its pitch, since the spine routes signals on it, and M9 keeps its pitch.
The same analysis on run M's final layout reads 1.98%, and the project's
own drop check 0.524% on VDD and 0.411% on VSS (``make ir-top``, fed over
all M9 metal at that commit).

Tenth run: commit 4d0922e, layouts M and M
==========================================

The tile of ``tile_route`` run M (output margin in the ECO stage) and the
top of ``top_route`` run M (M8 at the M7 pitch). The tile's twelfth run
had ended ``SIGNOFF PASS`` just before. ``signoff run
signoff/srse_top.toml -j 10 --record`` ran in the checkout of commit
4d0922e from 20:59 to 23:19, beside the project's checks, a CI run and
the trials below, and ended ``SIGNOFF PASS``:

::

    PASS  lock, size, placement, design, structure, bench (16 of 16),
          grid, crossings, coverage, equiv, electrical, parasitics, slack
          (36 of 36), corners, macros, rtl, lvs, power, exceptions,
          constrained, clocks (16 of 16), sdc (21 of 21), ir, routing,
          gatesim (24 of 24), mutants, drc, levels, goals
          ir: drop/VDD 1.9826 % (at most 2.5), 13.9 mV at u_tile3
              (404.419, 132.724); drop/VSS 1.637 %, 11.5 mV at u_tile0;
              VDD over its 30 pin shapes on M9, VSS over its 31
    SIGNOFF PASS srse_top: 29 passed; not applicable: frozen, antenna,
          rebuilt, faults, record

================================ ================ ================
figure                           ninth, K         tenth, M
================================ ================ ================
setup slack at SS                +10.4 ps         +9.9 ps
hold slack                       +6.7 ps          +7.2 ps
synthesized cells                103,744          105,404
cell area                        20,876 um2       21,251 um2
workload power                   1,005.4 mW       1,005.5 mW
static drop, VDD / VSS           2.78% / 2.34%    1.98% / 1.64%
mutants, all / control           29 / 19 of 20    29 / 19 of 20
bench runs                       56 s             86 s (under load)
================================ ================ ================

DRC ran on 766 of the die's 3,828 windows and found nothing; the other
windows were not checked in this run. The surviving mutants are 0 and
107, each proved equivalent by a proof of the project's own
(runs/mutants.rst). This run feeds the drop check over the whole of each
rail's M9 pin straps; the next section shows why that is not the
specification's feed.

Bump feed
=========

The specification feeds the top at the SoC's bumps: 16 um pads on a 50 um
grid for each rail, each modelled as source points on the rail's M9
straps under the pad (*BUCKSAW-SRSE block specification*, section Power).
Sign-off's configuration had no ``power.sources``, so its drop check fed
each rail over all of its M9 pin shapes, which run the die's full height,
and so did the project's own check. ``flow/bump_sources.py`` now writes
the points from the top's final DEF (VDD bumps from 25 um, VSS bumps from
50 um, so that the rails alternate diagonally; a point every 2 um on each
strap under a pad), ``make bump-sources`` regenerates them, and both the
configuration and ``make ir-top`` use them (commits e31aa89 and f87893f).

On layout M, ``signoff run signoff/srse_top.toml --only ir`` with the
points, in a checkout of its own:

::

    FAIL  ir     0 of 2 items passed, 1371 s
            fail drop/VDD: 4.6523 % (at most 2.5), 32.6 mV at u_tile0 (250.708, 420.004)
            fail drop/VSS: 3.9767 % (at most 2.5), 27.8 mV at u_tile1 (250.18, 130.424)
            note: static, with ideal supplies: VDD at the 990 points of power.sources;
                  VSS at the 990 points of power.sources

``make ir-top`` fed at the same points reads 5.78% on VDD and 3.90% on
VSS. A bump's current has to spread sideways through M9 straps of 1.6 um,
21.6 um apart, so that under a pad only one strap of its rail takes it,
and through M8 straps of 1.6 um. The layers above M7 carry no signal, so
the mesh can take most of them. OpenROAD's solver on the grid stage's
output for run L's floorplan, with each tile's 243.3 mW placed as sign-off
places it and the bump points as sources, read:

============================================== ============ ===========
M8 and M9 straps                               VDD drop     router
============================================== ============ ===========
1.6 um, M8 at 10.8 um, M9 at 21.6 um (run M)   4.79%        clean
1.6 um, both at 10.8 um                        3.15%        not routed
2.0 um, both at 10.8 um                        2.81%        not routed
2.0 um, 0.7 um apart, both at 5.4 um           1.87%        449 spacing
2.0 um, 1.0 um apart, both at 6.0 um           see below    clean
============================================== ============ ===========

Straps of 2 um, the widest that M8 and M9 allow, need 1 um to the next
one along a long run, so a pair every 5.4 um broke the spacing rule. The
last grid (a VDD and VSS pair every 6 um on both layers) was laid out
from the grid stage on, in a build folder of its own, on the tile of run
M: the flow gave setup +3.5 ps and hold +8.3 ps with no router violation.
``signoff run --only ir,routing`` on it with its own bump points (3,861
on VDD, 3,762 on VSS) passed both:

::

    PASS  routing      6 of 6 items passed, 1565 s
    PASS  ir           2 of 2 items passed, 2323 s
            VDD 1.89 %, VSS 2.00 %

and ``make ir-top`` reads 0.733% on VDD and 1.109% on VSS. A second
``--only drc,grid,lvs,slack,electrical,clocks`` run on the same layout
passed all six: grid (7 of 7), electrical (13 of 13), slack (36 of 36;
setup +10.0 ps, hold +8.1 ps), lvs (7 of 7), clocks (16 of 16) and drc
(nothing found on 766 of the die's 3,828 windows; the others were not
checked). That grid was not yet in the layout of record: the top's whole
sign-off had not run on it, and the flat run, the hand-off and the own
checks had not been repeated; the top's flow setup fell from +9.5 to
+3.5 ps, while sign-off's read +10.0 ps. Until it landed, ``srse_top:ir`` stood in
signoff/pending as a design miss, not a tool row. It is the grid of the
eleventh run below.

Eleventh run: commit 9fc29fd, layouts N and N
=============================================

The tile of ``tile_route`` run N (the frozen outline as constants, the
figures of run M) and the top of ``top_route`` run N, which carries the
mesh of the section above (2 um M8 and M9 straps, a VDD and VSS pair every
6 um), the router whose drop clears only the dropped symbol's words, and
the engines' new first-path search. The configuration feeds the drop check
at the bumps (3,861 points on VDD and 3,762 on VSS, written from run N's
DEF by ``make bump-sources``), and ``srse_top:ir`` left the pending list
before the run. The tile's thirteenth run had ended ``SIGNOFF PASS`` just
before. ``signoff run signoff/srse_top.toml -j 10 --record`` ran in the
checkout of commit 9fc29fd from 13:07 to 15:04, beside the project's
checks, the function checks of the next commit and a CI run, and ended
``SIGNOFF PASS``:

::

    PASS  lock, placement, size, design, structure, bench (16 of 16),
          crossings, coverage, equiv, parasitics, electrical, slack (36 of
          36), corners, grid, macros, clocks (16 of 16), sdc (21 of 21),
          lvs, rtl, power, gatesim (24 of 24), ir, routing, mutants, drc,
          levels, goals
          ir: drop/VDD 1.8927 % (at most 2.5), 13.2 mV at u_tile0
              (250.708, 420.004); drop/VSS 1.9974 %, 14 mV at u_tile1
              (250.18, 130.424); VDD at the 3861 points of power.sources,
              VSS at the 3762 points of power.sources
    SIGNOFF PASS srse_top: 29 passed; not applicable: frozen, antenna,
          rebuilt, faults, record

================================ ================ ================
figure                           tenth, M         eleventh, N
================================ ================ ================
setup slack at SS                +9.9 ps          +11.5 ps
hold slack                       +7.2 ps          +8.5 ps
synthesized cells                105,404          105,013
placed cells                     126,960          134,114
workload power                   1,005.5 mW       1,006.0 mW
drop feed                        all M9 metal     the bumps
static drop, VDD / VSS           1.98% / 1.64%    1.89% / 2.00%
mutants, all / control           29 / 19 of 20    28 / 18 of 20
bench runs                       86 s, loaded     56 s
================================ ================ ================

DRC ran on 766 of the die's 3,828 windows and found nothing; the other
windows were not checked in this run. Coverage 99.9% of lines and 99.7% of
branches. The mutants left were 0 and 107, proved equivalent by the
project's own proofs, and 5 and 98 in the new first-path search, which the
users case's new symbols catch (runs/mutants.rst, section Survivors under
the new first-path rule). ``make ir-top`` on the same layout, with this
run's instance powers, reads 0.733% on VDD and 1.109% on VSS, and its
self-test fails at five times the powers (3.66% and 5.55%).
