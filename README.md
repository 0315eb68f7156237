# BUCKSAW-SRSE

BUCKSAW-SRSE is the SRS positioning estimator of a base-station baseband
SoC. It takes frequency-domain SRS symbols of 32 receive antennas, keeps
one comb-4 offset, removes the Zadoff-Chu base sequence, transforms each
antenna's comb to a 1,024-tap delay profile, cancels the leakage between up
to 12 users that share the comb by cyclic shift, and reports for every user
and symbol its first-path delay, peak power, noise floor and the phase of
every antenna. It is built in ASAP7 at 1.2288 GHz as four mirrored copies
of one hardened tile (`srse_tile`, eight antennas and 28 SRAMs each) around
a spine (`srse_top`), 112 SRAM macros in all.

<img src="doc/images/srse_top_routed.png" width="360" alt="routed top level: four tile abstracts around the routed spine">

Both levels are **signed off**. The tile's thirteenth whole sign-off run
ends `SIGNOFF PASS` with all 28 checks passed, its outline goal among them
(runs/signoff_tile.rst), and the top's eleventh ends `SIGNOFF PASS` with
all 29 checks passed, its drop check fed at the SoC's bumps as the
specification gives them (runs/signoff_top.rst). Flat timing across both
levels meets at SS and FF in both modes, and the project's other checks
pass on the final layouts. Release 1.0 is not cut. The RTL is frozen at
one lane (doc/specification.rst, RTL freeze).

## Targets and results

Layout figures come from commit 9fc29fd: the tile of runs/tile_route.rst
run N and the top of runs/top_route.rst run N, whose final DEFs a
clean-clone CI run of the same commit rebuilt byte for byte. The project's checks were run on
those layouts (`make check-tile check-top check-final-tile
check-final-top check-clocks-tile check-clocks-top flat-timing
tap-latency scan-shift fourstate equiv-tile equiv-top handoff ir-top
ir-top-selftest`). Sign-off figures come from the tile's thirteenth and
the top's eleventh whole runs, both in a checkout of commit 9fc29fd. The
users case gained two symbols after them (commit 534638d), and sign-off's
bench, coverage and mutant checks ran again on both levels at that commit
(`--only bench,mutants,coverage`). runs/runs.csv holds every layout run
and runs/*.rst the runs that decided something.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 25 ps uncertainty | 813.8 ps, no negative slack | sign-off: tile +9.1 ps, top +11.5 ps (36 of 36 slack items each); flow: tile +5.0 ps, top +3.7 ps; flat: +3.7 ps | runs/signoff_tile.rst, runs/signoff_top.rst, runs/flat_timing.rst |
| hold, every corner and mode | no negative slack | sign-off: tile +4.4 ps, top +8.5 ps; flat +7.0 ps at FF | same |
| port budgets in the flat run | every port meets | worst `res_ready` +21.8 ps at SS, `res_valid` and `res_data` +33.1 ps, `in_valid` +53.0 ps, `in_ready` +58.7 ps; the tile's outputs keep +22.6 ps or more in the tile's read-back whichever of the ten registers nearest the mean is the reference | runs/flat_timing.rst, runs/handoff_gap.rst |
| tiles' registers against the spine's, flat | within 40 ps | -3.8 to +8.9 ps at SS, +5.7 to +8.1 ps at FF | runs/flat_timing.rst |
| results against the reference model | bit for bit | 14 of 14 bench runs (`make bench`); sign-off's bench 13 of 13 (tile) and 16 of 16 (top) items; gate runs 20 of 20 (tile) and 24 of 24 (top) on the synthesized and routed netlists | `make bench`, sign-off `bench`, `gatesim` |
| first-path delay, one path per user at -10 to 30 dB and a first path 6 dB below a stronger path 3 to 8 taps later | where the first path is, not on a side lobe (the test allows 1.5 taps) | 123 of 123 records within 0.26 taps of the planted first path; before the rule changed, 104 of 123 were more than 1.5 taps early, by up to 15 taps | bench run `test=first_path`, doc/specification.rst (Report) |
| a drop 0 to 64 cycles after a whole symbol's final beat | only the open symbol is dropped | 65 of 65 gaps give the completed symbol's records as the model does; gaps 0 to 19 failed before the router was mended | bench run `test=drop_sweep` |
| symbol time at one lane | under 22,000 cycles | 19,812 cycles (model 19,927) | bench run `test=workload`, `FIGURE symbol_cycles` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 (commit 534638d) | runs/mutants.rst |
| tap read latency | exactly 10 cycles | 10 cycles on every read of every tile and bank, on RTL and on the assembled routed netlists | `make tap-latency NETLIST=final`, runs/tap_latency.rst |
| equivalence of netlists and RTL | proved | proved at both levels, synthesized and routed | `make equiv-tile equiv-top` |
| scan shift | every chain | 12 tile chains and 64 top chains shift on the routed netlists | `make scan-shift` |
| no control output or register with a reset value unknown after reset | four-state run, 427 registers | passes, 8 seeds; the self-test fails on a closed clock gate | `make fourstate` |
| size as placed | about 284,000 cells and 112 SRAM macros | 4 x 100,130 tile cells and 134,114 spine cells (534,634), 112 macros; synthesized 78,450 a tile and 105,013 in the spine against estimates of 62,000 and 36,000, since the engines (about 20,000 cells each), router, crossbar and one-lane transform came out larger than the estimates allowed (doc/specification.rst, Sizing); the spine keeps 3,240 cells under sign-off's size bar of 1.5 x 72,000 = 108,000 (104,760 counted, buffers and ties aside) | sign-off `size`, final stage reports |
| tile utilization | 66% | outline sized at 66% from the scan netlist; 67.58% routed | doc/specification.rst, RTL freeze |
| tile outline | near square, fixed at freeze | 292.464 x 282.96 um (82,755.6 um2), aspect 1.034, built as constants; sign-off goal `die_area_um2` 82,755 to 82,756 passes | doc/floorplan.rst, sign-off `goals` |
| channel between tile rows | at most 10 um | 4.32 um | `make check-top` |
| SLVT share per level | at most 25% | 20.0% tile, 24.0% top | final stage reports |
| SRAM clock lead (project's own goal) | 50 to 90 ps at SS, at least 20 ps at FF | 52.3 to 76.6 ps at SS, 24.9 to 46.9 ps at FF | `make check-clocks-tile`, runs/check_clocks.rst |
| clock skew (project's own limit) | at most 40 ps | tile 16.0 ps SS, 25.0 ps FF; top 34.3 ps SS, 38.8 ps FF | `make check-clocks-tile check-clocks-top`, runs/check_clocks.rst |
| router violations | none | tile 0, top 0 | runs/tile_route.rst, runs/top_route.rst |
| static IR drop | 0.5% tile, 2.5% top | tile 0.30% VDD, 0.41% VSS; top fed at the bumps: sign-off 1.89% VDD, 2.00% VSS, own check 0.73% and 1.11% | sign-off `ir`, `make ir-top`, runs/signoff_*.rst |
| DRC and LVS | clean | tile DRC and LVS pass (174 of 870 windows drawn); top LVS passes, DRC passes (766 of 3,828 windows drawn) | sign-off `drc`, `lvs` |
| power for the workload | reported | tile 243.3 mW, top 1,006.0 mW (SRAM powers assumed) | sign-off `power` |
| hand-off views | built and read back | LEF, Liberty at three corners, GDS of both levels (112 SRAMs in the top), netlists, SPEF per corner, SDC per mode; timing and GDS read-back pass, the tile's worst setup at SS +5.0 ps at a bank read path, output `tr_data[168]` +27.3 ps | `make handoff`, runs/handoff_gap.rst |

Open items, each also in `signoff/pending` with its figure where sign-off
or the project's checks judge it:

| item | figure | why it is open |
|---|---|---|
| bench run time | sign-off's bench runs take 81 s (tile, ten runs) and 56 s (top, twelve runs) in the whole runs, 80 s and 83 s in the function checks of commit 534638d, against 40 s guidance | `commit_reset` alone takes about 28 s, and the simulator spends about 40% of each run on the 202 gated clocks (runs/signoff_top.rst, section Bench run time) |
| runs outside sign-off's bench | `drop_sweep` (about 90 s) and `first_path` (about 20 s) | sign-off takes at most twelve bench runs and the top's list is full, so these two run in `make bench` and CI, not in sign-off's bench, gate or mutant checks |
| surviving mutants | tile: 102 in control; top: 0 and 107, each proved equivalent by a proof of the project's own (`make formal-ingress formal-engine`) | mutant 102 only reorders the window cut's taps, with the same words written in the same cycles, and sign-off's proof gave no verdict; the engine proof's assumptions on its inputs are checked in the spine bench only (runs/mutants.rst) |
| an earlier path behind a stronger one in taps 32 to 63 | in a model study of 30,720 reports, 6 missed an earlier path 6 dB down, each with the stronger path at window taps 32.06 to 32.41 | the noise floor is taken from taps 32 to 63, so a strong path there raises it, and with it the threshold and the guard (doc/specification.rst, Report) |
| shapes past the top's outline | 0.023 um on `VSS` at its north and south edges | the tiles' edge rows and grid rails cross the tile outline by up to 0.023 um and the top's M9 straps end 0.009 um past its edges; where a tile edge is the top's edge they lie outside the top, and a block abutted there could touch them (doc/integration.rst, runs/handoff_gap.rst) |
| release 1.0 | not cut | the tile's outline is now a goal of the locked limits; the release runs (a clean-checkout `make signoff` and `--release` at each level) were not made |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, the fourteen bench runs (`make bench`), sign-off's lock, design
and bench checks on both levels and the
mutants at the top, the flow at full size through detailed routing and GDS
at both levels, the floorplan checks, the gate on each routed level
(`check-final-*`), the equivalence proofs, the scan shift simulation and
sign-off's early run on each placed level. `make signoff` rebuilds both
levels, runs the whole sign-off of the tile and then the top, and the
project's own checks. Only sign-off's own verdict, `SIGNOFF PASS`, signs
a level off; where a check of sign-off cannot serve the design, its row in
`signoff/pending` starts with `tool:` and names the own check that stands
in (no such row is open).

| command | what it does |
|---|---|
| `make model` | model self-test and cycle schedule |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | the fourteen top-level bench runs in Verilator; sign-off's bench list holds twelve of them (its limit), without `drop_sweep` and `first_path` |
| `make units` | the unit benches of tile, spine and router |
| `make route` | both levels from RTL to GDS, with the tile's views |
| `make check-tile check-top` | floorplan and scan targets on the placed levels |
| `make check-final-tile check-final-top` | the gate on each routed level |
| `make check-clocks-tile check-clocks-top` | clock skew, latency and the SRAM and tile leads |
| `make flat-timing` | both levels linked, each tile's SPEF by instance, SS and FF |
| `make equiv-tile equiv-top` | equivalence proofs of the netlists |
| `make scan-shift fourstate tap-latency` | simulations of scan, reset and tap reads |
| `make handoff` | the hand-off views under build/handoff, with a manifest and their read-back checks |
| `make early-tile early-top` | sign-off's early run on each placed level |
| `make ir-top ir-top-selftest` | the top's static drop fed at the bumps in the layout tool's solver, a second reading beside sign-off's, and its self-test |
| `make bump-sources` | the top's bump points for the drop checks, written into signoff/srse_top.power.toml |
| `make formal-window` | proof that the window's cut order leaves every cut word in place (about 13 minutes) |
| `make formal-ingress` | proof that the router's outputs do not change with its clock gate held open, and its check (about 5 minutes) |
| `make formal-engine` | proof that an engine's report condition needs no pending and fraction flags, under the spine's guarantees, and its checks (about 2 minutes) |
| `make signoff` | both levels, the whole sign-off of each, then every own check above but the proofs; every step runs, and the target fails at the end if either sign-off run exits with an error (`SIGNOFF FAIL` or `ERROR`) or an own check fails |

Each layout stage runs at a pinned thread count (8 for the tile, and for
the top's floorplan, grid and placement; 6 for the top's later stages),
those of the layouts that went to sign-off, since a run repeats exactly
only at its own count.

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, Python 3
and NumPy. `build/` holds every result and may be a link to a cache folder.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | the block specification, with every bit-exact rule and the schedule |
| doc/interface.rst | ports, registers, record format and the outcome of irregular cases |
| doc/floorplan.rst | floorplans, macro positions, channels, pins and tile budgets |
| doc/design_review.rst | review findings and the runs that cover them |
| doc/integration.rst | hand-off views, clocks, resets, scan, power, per-tile budgets and the spine-to-bank paths, for chip integration |
| tests/cases/README.rst | the test-case format |
