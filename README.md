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
GDS on their designed floorplans, the tile at one transform lane, each
with an ECO stage on its routed database. The tile's whole sign-off run on
its final layout ends `SIGNOFF OPEN` with one open check, its static IR
drop (0.514% on VDD against 0.5%); every other check passes, DRC, LVS,
timing and the gate runs among them. Flat timing across both levels meets
at SS and FF in both modes, with every tile's registers within the skew
limit of the spine's. The project's own checks pass on the final layouts
but one, the tile's SRAM clock lead at FF (a design goal of the project,
not a sign-off limit). The top's whole run on these layouts fails two
checks, setup at three clock gate enables (-9.0 ps, where the flow reads
+1.3 ps) and its static drop (2.78% against 2.5%); its gate runs of the
routed netlist (24 of 24 from random starts), mutants, LVS, crossings,
clocks and the other checks pass, and its DRC had not ended when these
results were recorded (runs/signoff_top.rst, sixth start). Every open item stands in
`signoff/pending` with its figure. The RTL is frozen again at one lane
(doc/specification.rst, RTL freeze).

## Targets and results

Layout and check figures come from commit e1840e2: the tile of
runs/tile_route.rst run J and the top of runs/top_route.rst run G, with
the project's checks run on those layouts (`make check-tile check-top
check-final-tile check-final-top check-clocks-tile check-clocks-top
flat-timing tap-latency scan-shift fourstate equiv-tile equiv-top
handoff`). Sign-off figures come from the tile's fifth whole run
(runs/signoff_tile.rst) and the top's sixth start (runs/signoff_top.rst). runs/runs.csv holds every layout run and
runs/*.rst the runs that decided something.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 25 ps uncertainty | 813.8 ps, no negative slack | sign-off: tile met (36 of 36 slack items), top -9.0 ps at three clock gate enables (open); flow: tile +8.8 ps, top +1.3 ps; flat: +1.3 ps | runs/signoff_tile.rst, runs/tile_route.rst, runs/top_route.rst, runs/flat_timing.rst |
| hold, every corner and mode | no negative slack | flow: tile +6.6 ps, top +8.0 ps; flat +6.6 ps at FF | same |
| port budgets in the flat run | every port meets | worst `res_ready` +22.7 ps at SS, `in_ready` +97.6 ps | runs/flat_timing.rst |
| tiles' registers against the spine's, flat | within 40 ps | +9.3 to +23.3 ps at SS, +10.7 to +31.8 ps at FF | runs/flat_timing.rst |
| results against the reference model | bit for bit | 12 of 12 bench runs pass (top bench check 16 of 16); tile gate runs 20 of 20 on its routed netlist; top gate runs 24 of 24 on its routed netlist | `signoff run --only lock,design,bench`, tile whole run |
| symbol time at one lane | under 22,000 cycles | 19,427 cycles (model 19,605) | bench run `test=workload`, `FIGURE symbol_cycles` |
| tap read latency | exactly 10 cycles | 10 cycles on every read of every tile and bank, on RTL and on the assembled routed netlists | `make tap-latency NETLIST=final`, runs/tap_latency.rst |
| equivalence of netlists and RTL | proved | proved at both levels, synthesized and routed | `make equiv-tile equiv-top`, runs/equivalence.rst |
| scan shift | every chain | 12 tile chains and 64 top chains shift on the routed netlists | `make scan-shift`, runs/scan_shift.rst |
| no control output or register with a reset value unknown after reset | four-state run, 415 registers | passes, 8 seeds; the self-test fails on a closed clock gate | `make fourstate`, runs/fourstate.rst |
| tile utilization | 66% | outline sized at 66% from the scan netlist; 67.44% routed | doc/specification.rst, RTL freeze |
| tile outline | near square, fixed at freeze | 292.464 x 282.96 um (82,755.6 um2), aspect 1.034 | doc/floorplan.rst |
| channel between tile rows | at most 10 um | 4.32 um | `make check-top` |
| SLVT share per level | at most 25% | 18.1% tile, 24.0% top | final stage reports |
| SRAM clock lead (project's own goal) | 50 to 90 ps at SS, at least 20 ps at FF | 50.0 to 81.9 ps at SS; 17.2 to 53.0 ps at FF (open) | `make check-clocks-tile` |
| clock skew (project's own limit) | at most 40 ps | tile 15.7 ps SS, 25.1 ps FF; top 26.9 ps SS, 34.2 ps FF | `make check-clocks-tile check-clocks-top` |
| router violations | none | tile 0, top 0 | runs/tile_route.rst, runs/top_route.rst |
| static IR drop | 0.5% tile, 2.5% top | tile 0.514% VDD (open), VSS within 0.5%; top 2.78% VDD (open) | sign-off `ir`, runs/signoff_*.rst |
| DRC and LVS | clean | tile: DRC 0 and LVS clean (whole run); top: LVS clean, DRC not ended when recorded | sign-off `drc`, `lvs` |
| hand-off views | built and read back | LEF, Liberty at three corners, GDS of both levels (112 SRAMs in the top), netlists, SPEF per corner, SDC per mode; timing and GDS read-back pass | `make handoff` |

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
