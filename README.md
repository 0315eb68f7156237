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
GDS on their designed floorplans, and whole sign-off runs exist at both
levels; their misses stand in `signoff/pending` with their figures. The
whole runs had not yet reported every check when this was written, and
runs/signoff_tile.rst and runs/signoff_top.rst give what they had. The RTL
is frozen (doc/specification.rst, RTL freeze).

## Targets and results

Layout and check figures come from commit 37f5a8c (runs/tile_route.rst run
G, runs/top_route.rst run E, and the project's checks on those layouts);
sign-off figures from the whole runs recorded in runs/signoff_tile.rst and
runs/signoff_top.rst. runs/runs.csv holds every layout run and runs/*.rst
the runs that decided something.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 25 ps uncertainty | 813.8 ps, no negative slack | sign-off: tile -3.4 ps (3 endpoints), top -10.6 ps at the tiles' clock pins; flow: tile -10.6 ps, top +0.9 ps; flat -10.6 ps inside the tiles | runs/signoff_*.rst, runs/tile_route.rst, runs/top_route.rst, runs/flat_timing.rst |
| hold, every corner and mode | no negative slack | sign-off: tile -0.6 ps in shift mode (12 input ports), top met; flat +7.2 ps | same |
| results against the reference model | bit for bit | 10 of 10 bench runs pass at both levels | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 in control | top 96.7%, 95% in control (clean-clone CI run of 37f5a8c); tile 86.7%, 95% (whole run) | `signoff run --only mutants`, runs/mutants.rst |
| code coverage | 90% lines and branches | top 99.51% lines, 99.44% branches | runs/coverage.rst |
| symbol time at two lanes | under 16,000 cycles | 14,307 cycles | bench run `test=workload`, `FIGURE symbol_cycles` |
| tap read latency | exactly 10 cycles | 10 cycles on every read of every tile and bank (RTL), 5 at the tile pins on the routed netlists | runs/tap_latency.rst |
| equivalence of netlists and RTL | proved | proved at both levels, synthesized and routed | runs/equivalence.rst |
| scan shift | every chain | 12 tile chains and 64 top chains shift on the routed netlists | `make scan-shift`, runs/scan_shift.rst |
| no control output unknown after reset | four-state run | passes, 8 seeds | runs/fourstate.rst |
| tile utilization | 66% | 66.37% placed, 67.41% routed | `make check-tile` |
| tile outline | near square | 297.81 x 298.08 um | doc/floorplan.rst |
| channel between tile rows | at most 10 um | 4.32 um | `make check-top` |
| SLVT share per level | at most 25% | 12.4% tile, 24.0% top | final stage reports |
| SRAM clock lead | about 70 ps | 56.4 to 68.8 ps at SS, 23.8 to 40.6 ps at FF (after the tree) | `make check-clocks-tile` |
| router violations | none | tile 0, top 12 (M5 end-of-line at edge pins, open) | runs/top_route.rst |
| slew, clock slew | within limits | tile: 3 pins over 320 ps at SS, 1 clock pin at 143.75 ps at TT (open); top met | runs/signoff_tile.rst |
| static IR drop | 0.5% tile, 2.5% top | tile 0.537% VDD, 0.514% VSS (open); top not yet reported | sign-off `ir`, runs/signoff_tile.rst |
| DRC and LVS | clean | tile DRC 0 and LVS clean; top LVS 1 short at edge pins (open), top DRC not yet reported | sign-off `drc`, `lvs`, runs/signoff_*.rst |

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
