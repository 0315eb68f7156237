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

<img src="doc/images/srse_top_placed.png" width="360" alt="placed top level: four tiles around the spine">

The design is **not signed off**. Both levels run at full size from RTL to
GDS on their designed floorplans, each with an ECO stage on its routed
database. The tile's whole sign-off run on that layout ends `SIGNOFF OPEN`
with one open check, its static IR drop (0.549% against 0.5%); every other
check passes. The top's whole run on the same layouts ends `SIGNOFF FAIL`
on the gate runs of the routed netlist (2 of 20 runs from random starts),
with the tile's open run as its other item; its DRC, LVS, timing, drop and
every other check pass. Every open item stands in
`signoff/pending` with its figure. The RTL is frozen
(doc/specification.rst, RTL freeze).

## Targets and results

Layout and check figures come from commit 701cfc4 (runs/tile_route.rst run
H, runs/top_route.rst run F, and the project's checks on those layouts);
sign-off figures from the whole runs in runs/signoff_tile.rst (third run)
and runs/signoff_top.rst (fifth start). A clean-clone run of `.ci/run` at
commit a8c7fea passed in about 45 minutes and gave the same layouts. runs/runs.csv holds every layout run and
runs/*.rst the runs that decided something.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 25 ps uncertainty | 813.8 ps, no negative slack | sign-off: tile +10.2 ps, top +6.3 ps; flow: tile +7.0 ps, top +3.2 ps; flat: register paths meet, output in_ready -20.0 ps against a budget counted from the tiles' registers too | runs/signoff_tile.rst, runs/tile_route.rst, runs/top_route.rst |
| hold, every corner and mode | no negative slack | sign-off: tile +6.6 ps, top +7.5 ps; flow: tile +7.1 ps, top +7.6 ps; flat +5.6 ps | same, runs/flat_timing.rst |
| results against the reference model | bit for bit | 10 of 10 bench runs pass at both levels; gate runs: tile 20 of 20, top 18 of 20 on the routed netlist (open), 20 of 20 on the synthesized one | `signoff run --only lock,design,bench`, whole runs |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7%, 95% in control; tile 86.7%, 95% (whole runs) | `signoff run --only mutants`, runs/mutants.rst |
| code coverage | 90% lines and branches | top 99.51% lines, 99.44% branches; tile 99.02%, 99.12% | runs/coverage.rst, tile whole run |
| symbol time at two lanes | under 16,000 cycles | 14,307 cycles | bench run `test=workload`, `FIGURE symbol_cycles` |
| tap read latency | exactly 10 cycles | 10 cycles on every read of every tile and bank (RTL), 5 at the tile pins on the routed netlists of 37f5a8c | runs/tap_latency.rst |
| equivalence of netlists and RTL | proved | proved at both levels, synthesized and routed (701cfc4) | runs/equivalence.rst |
| scan shift | every chain | 12 tile chains and 64 top chains shift on the routed netlists (701cfc4) | `make scan-shift`, runs/scan_shift.rst |
| no control output unknown after reset | four-state run | passes, 8 seeds | runs/fourstate.rst |
| tile utilization | 66% | 66.37% placed, 67.51% routed | `make check-tile`, tile whole run |
| tile outline | near square | 297.81 x 298.08 um | doc/floorplan.rst |
| channel between tile rows | at most 10 um | 4.32 um | `make check-top` |
| SLVT share per level | at most 25% | 12.9% tile, 22.5% top | final stage reports |
| SRAM clock lead | about 70 ps | 56.4 to 68.8 ps at SS, 24.0 to 40.6 ps at FF (after the tree) | `make check-clocks-tile` |
| clock skew (project's own limit) | at most 40 ps | tile 25.4 ps SS, 35.5 ps FF; top 32.6 ps SS, 30.3 ps FF | `make check-clocks-tile check-clocks-top` |
| router violations | none | tile 0, top 0 | runs/tile_route.rst, runs/top_route.rst |
| slew, clock slew | within limits | tile: no pin over, register clock slew at most 53.8 ps | tile whole run |
| static IR drop | 0.5% tile, 2.5% top | tile 0.549% VDD, 0.519% VSS (open); top 2.22% | sign-off `ir`, runs/signoff_*.rst |
| DRC and LVS | clean | DRC 0 and LVS clean at both levels (whole runs) | sign-off `drc`, `lvs` |

Every open item stands in `signoff/pending` with its figure.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, sign-off's lock, design and bench checks on both levels and the
mutants at the top, the flow at full size through detailed routing and GDS
at both levels, the floorplan checks, the gate on each routed level
(`check-final-*`), the equivalence proofs, the scan shift simulation and
sign-off's early run on each placed level. `make signoff` rebuilds both
levels, runs the whole sign-off of the tile and then the top, and the
project's own checks.

| command | what it does |
|---|---|
| `make model` | model self-test and cycle schedule |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | the ten top-level bench runs in Verilator |
| `make units` | the unit benches of tile, spine and router |
| `make route` | both levels from RTL to GDS, with the tile's views |
| `make check-tile check-top` | floorplan and scan targets on the placed levels |
| `make check-final-tile check-final-top` | the gate on each routed level |
| `make check-clocks-tile check-clocks-top` | clock skew, latency and the SRAM and tile leads |
| `make flat-timing` | both levels linked, each tile's SPEF by instance, SS and FF |
| `make equiv-tile equiv-top` | equivalence proofs of the netlists |
| `make scan-shift fourstate tap-latency` | simulations of scan, reset and tap reads |
| `make early-tile early-top` | sign-off's early run on each placed level |
| `make signoff` | everything above and the whole sign-off of both levels |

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
| tests/cases/README.rst | the test-case format |
