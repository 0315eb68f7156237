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

The tile is **signed off**: its whole sign-off run on its final layout
ends `SIGNOFF PASS` with all 27 checks passed (runs/signoff_tile.rst,
eleventh run). The top is **not signed off**: its whole run on its final
layout (runs/signoff_top.rst, ninth run) ends `SIGNOFF OPEN` with 28 checks passed, DRC, LVS, timing, the gate runs and the tile level among them. Its one open
check is its static drop, 2.78% on VDD against 2.5%, which sign-off
reads with each tile's 243 mW placed at the centres of the tile's strap
pins, three lines across the tile; the same analysis reads 0.30% for the
tiles' current with the straps cut at the tile's own strap pitch, and the
project's own drop check, which stands in, reads 0.628% on VDD and 0.625% on VSS (`make ir-top`).
That item stands as a `tool:` row in `signoff/pending`. Flat timing across
both levels meets at SS and FF in both modes, and the project's own checks
pass on the final layouts. Three one-cycle `in_ready` defects at the end
of a symbol were found and fixed in the router, each with a directed check
that fails before its fix (runs/ingress_ready.rst). Release 1.0 is not
cut: the tile's outline has not yet joined the locked limits as a goal.
The RTL is frozen at one lane (doc/specification.rst, RTL freeze).

## Targets and results

Layout figures come from commit 7022283: the tile of runs/tile_route.rst
run L and the top of runs/top_route.rst run K, which later commits rebuild
bit for bit. The project's checks were run on those layouts (`make
check-tile check-top check-final-tile check-final-top check-clocks-tile
check-clocks-top flat-timing tap-latency scan-shift fourstate equiv-tile
equiv-top handoff ir-top ir-top-selftest`; the tile's checks on layout L
at commit 4eeabe8, since the tile's netlist and layout have not changed).
Sign-off figures come from the tile's eleventh whole run (commit 7022283)
and the top's ninth (commit 3d6065f), both on those layouts; between them
only the bench's irregular case gained a pause before a final beat, and the
tile's bench passed on it (runs/signoff_tile.rst). The irregular case later
gained a symbol cut at its 26,111th beat (*in_ready at symbol end*, section
Case 3 in the top bench), on which sign-off's bench, coverage, gate runs
and mutants passed again at both levels (runs/signoff_tile.rst and
runs/signoff_top.rst, sections Function checks on the case 3 input). runs/runs.csv
holds every layout run and runs/*.rst the runs that decided something.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 25 ps uncertainty | 813.8 ps, no negative slack | sign-off: tile +9.1 ps, top +10.4 ps (36 of 36 slack items each); flow: tile +5.0 ps, top +5.1 ps; flat: +5.1 ps | runs/signoff_tile.rst, runs/signoff_top.rst, runs/flat_timing.rst |
| hold, every corner and mode | no negative slack | sign-off: tile +4.4 ps, top +6.7 ps; flat +6.9 ps at FF | same |
| port budgets in the flat run | every port meets | worst `in_valid` into `ready_q` +28.7 ps at SS, `res_ready` +46.9 ps, `in_ready` +64.5 ps; in the top's read-back every port keeps 11.7 ps or more whichever register near the mean is the reference | runs/flat_timing.rst, runs/handoff_gap.rst |
| tiles' registers against the spine's, flat | within 40 ps | +2.9 to +19.6 ps at SS, +9.3 to +13.9 ps at FF | runs/flat_timing.rst |
| results against the reference model | bit for bit | 12 of 12 bench runs; tile gate runs 20 of 20 and top gate runs 24 of 24 on the routed netlists | sign-off `bench`, `gatesim` |
| symbol time at one lane | under 22,000 cycles | 19,427 cycles (model 19,605) | bench run `test=workload`, `FIGURE symbol_cycles` |
| mutants caught | 85% of 30, 70% of 20 in control | tile 30 of 30 and 19 of 20, top 29 of 30 and 19 of 20 | runs/mutants.rst, runs/signoff_top.rst |
| tap read latency | exactly 10 cycles | 10 cycles on every read of every tile and bank, on RTL and on the assembled routed netlists | `make tap-latency NETLIST=final`, runs/tap_latency.rst |
| equivalence of netlists and RTL | proved | proved at both levels, synthesized and routed | `make equiv-tile equiv-top` |
| scan shift | every chain | 12 tile chains and 64 top chains shift on the routed netlists | `make scan-shift` |
| no control output or register with a reset value unknown after reset | four-state run, 415 registers | passes, 8 seeds; the self-test fails on a closed clock gate | `make fourstate` |
| tile utilization | 66% | outline sized at 66% from the scan netlist; 67.58% routed | doc/specification.rst, RTL freeze |
| tile outline | near square, fixed at freeze | 292.464 x 282.96 um (82,755.6 um2), aspect 1.034 | doc/floorplan.rst |
| channel between tile rows | at most 10 um | 4.32 um | `make check-top` |
| SLVT share per level | at most 25% | 20.0% tile, 24.0% top | final stage reports |
| SRAM clock lead (project's own goal) | 50 to 90 ps at SS, at least 20 ps at FF | 52.3 to 76.6 ps at SS, 24.9 to 46.9 ps at FF | `make check-clocks-tile`, runs/check_clocks.rst |
| clock skew (project's own limit) | at most 40 ps | tile 16.0 ps SS, 25.0 ps FF; top 30.8 ps SS, 33.7 ps FF | `make check-clocks-tile check-clocks-top`, runs/check_clocks.rst |
| router violations | none | tile 0, top 0 | runs/tile_route.rst, runs/top_route.rst |
| static IR drop | 0.5% tile, 2.5% top | tile 0.30% VDD, 0.41% VSS; top: sign-off 2.78% VDD (open, tool row), 2.34% VSS; own check 0.628% on VDD and 0.625% on VSS | sign-off `ir`, `make ir-top`, runs/signoff_*.rst |
| DRC and LVS | clean | tile DRC and LVS pass (174 of 870 windows drawn); top LVS passes, DRC passes (766 of 3,828 windows drawn) | sign-off `drc`, `lvs` |
| power for the workload | reported | tile 243.3 mW, top 1,005.4 mW (SRAM powers assumed) | sign-off `power` |
| hand-off views | built and read back | LEF, Liberty at three corners, GDS of both levels (112 SRAMs in the top), netlists, SPEF per corner, SDC per mode; timing and GDS read-back pass (the tile's output `tr_data[168]` reads -3.8 ps at SS there and +36.3 ps in sign-off, doc/integration.rst) | `make handoff` |

Open items, each also in `signoff/pending` with its figure where sign-off
or the project's checks judge it:

| item | figure | why it is open |
|---|---|---|
| top static drop in sign-off | 2.78% VDD against 2.5% | sign-off places each tile's current at the centres of its strap pins; the own check stands in (0.628%) |
| bench run time | 54 s (tile check) and 56 s (top check) against 40 s guidance, in the whole runs | `commit_reset` alone takes about 23 s, and the simulator spends about 40% of each run on the 202 gated clocks (runs/signoff_top.rst, section Bench run time) |
| surviving mutants | tile: 1 of 20 in control (proved equivalent); top: mutants 0 and 107, each proved equivalent by a proof of the project's own (`make formal-ingress formal-engine`) | the router proof holds the data outputs equal only under their valid flags, so that the tiles and the sequencer read them only then rests on reading the code; the engine proof's assumptions on its inputs are checked in the spine bench only (runs/mutants.rst, section Top survivors 0 and 107) |
| hand-off read-back | tile output `tr_data[168]` -3.8 ps at SS against its 407 ps budget, +36.3 ps in sign-off | sign-off's timer takes the reference register's late clock arrival without reconvergence credit, where the read-back takes the early one with credit, 36.6 ps apart at this port; the read-back's figure holds for a receiver, and the flat run meets by 45.3 ps. The flow's stages pick their reference register before extraction, one that reads this output 29.6 ps better; a trial margin of 35 ps on the outputs in the tile's ECO stage changed two cells and gave +22.6 ps under every reference, with the flow's figures unchanged, but is not yet in the layout of record, which needs both levels and their sign-off runs again (doc/integration.rst, runs/handoff_gap.rst) |
| shapes past the top's outline | 0.023 um on `VSS` at its north and south edges | the tiles' edge rows and grid rails cross the tile outline by up to 0.023 um and the top's M9 straps end 0.009 um past its edges; where a tile edge is the top's edge they lie outside the top, and a block abutted there could touch them (doc/integration.rst, runs/handoff_gap.rst) |
| release 1.0 | not cut | the tile's outline is not yet a goal of the locked limits |

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, sign-off's lock, design and bench checks on both levels and the
mutants at the top, the flow at full size through detailed routing and GDS
at both levels, the floorplan checks, the gate on each routed level
(`check-final-*`), the equivalence proofs, the scan shift simulation and
sign-off's early run on each placed level. `make signoff` rebuilds both
levels, runs the whole sign-off of the tile and then the top, and the
project's own checks. Only sign-off's own verdict, `SIGNOFF PASS`, signs
a level off; where a check of sign-off cannot serve the design, its row in
`signoff/pending` starts with `tool:` and names the own check that stands
in.

| command | what it does |
|---|---|
| `make model` | model self-test and cycle schedule |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | the twelve top-level bench runs in Verilator |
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
| `make ir-top ir-top-selftest` | the top's static drop with each tile's current on its straps, the stand-in for sign-off's drop check at the top, and its self-test |
| `make formal-window` | proof that the window's cut order leaves every cut word in place (about 13 minutes) |
| `make formal-ingress` | proof that the router's outputs do not change with its clock gate held open, and its check (about 5 minutes) |
| `make formal-engine` | proof that an engine's report condition needs no pending and fraction flags, under the spine's guarantees, and its checks (about 2 minutes) |
| `make signoff` | both levels, the whole sign-off of each, then every own check above but the proof; fails if an own check fails |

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
