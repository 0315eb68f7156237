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

The design is **not signed off**. Both levels are placed at full size on
their designed floorplans; clock tree, routing and the layout checks of
sign-off are not built yet.

## Targets and results

The layout figures below come from the CI run of commit f875123 on a clean
clone (runs/ci_flow.rst), and the bench and mutant figures from commit
e19288a, whose test cases catch more mutants; the RTL and the flow are the
same in both. runs/runs.csv holds every layout run and runs/*.rst the runs
that decided something.

| target | required | measured | source |
|---|---|---|---|
| core clock at SS, 5% OCV, 25 ps uncertainty | 813.8 ps, no negative slack | +20.4 ps tile, -4.2 ps top (target for placement: -41 ps), placed, ideal clocks | placement runs, runs/runs.csv |
| results against the reference model | bit for bit | 9 of 9 bench runs pass at both levels | `signoff run --only lock,design,bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 97% (29 of 30), 95% (19 of 20) | `signoff run --only mutants`, runs/mutants.rst |
| symbol time at two lanes | under 16,000 cycles | 14,306 cycles | bench run `test=workload`, `FIGURE symbol_cycles` |
| tap read latency | exactly 10 cycles | assertion on every read in `srse_xbar`, never fired | every bench run |
| tile utilization | 66% | 66.3% | placed tile, `make check-tile` |
| tile outline | near square | 296.9 x 298.1 um | doc/floorplan.rst |
| channel between tile rows | at most 10 um | 4.32 um | `make check-top` |
| SLVT share per level | at most 25% | 14.1% tile, 23.6% top | placement reports |
| cells, tile | planned 124,000 | 100,970 synthesized | `signoff run --only size` |
| cells, top level (spine) | planned 72,000, at most 1.5 times that | 105,070 synthesized, 46% over plan | `signoff run --only size` |
| static IR drop | 0.5% tile, 2.5% top | not measured | open |
| setup and hold with extracted parasitics, both modes, SS and FF | no negative slack | not measured | open |
| DRC and LVS | clean | not measured | open |

Every open item stands in `signoff/pending` with its figure.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, sign-off's lock, design and bench checks on both levels, the flow
at full size through placement at both levels, the floorplan checks and
sign-off's early run on each placed level.

| command | what it does |
|---|---|
| `make model` | model self-test and cycle schedule |
| `make cases` | regenerate `tests/cases/` from the model |
| `make bench` | the nine top-level bench runs in Verilator |
| `make units` | the unit benches of tile, spine and router |
| `make flow` | both levels from RTL through placement |
| `make check-tile check-top` | floorplan and scan targets on the placed levels |
| `make early-tile early-top` | sign-off's early run on each placed level |

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, layout and simulation tools listed in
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
