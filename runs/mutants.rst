..
   ===========================================================================
   mutants.rst : mutant check of the top level
   ===========================================================================

====================
Mutant check runs
====================

Unmutated design failed
=======================

The first ``signoff run signoff/srse_top.toml --only mutants`` stopped
before drawing a mutant, because the design as the check reads it failed
the workload run with no mutant on:

::

    error run: with no mutant on, run test=workload of srse_tb does not pass
    MISMATCH ... record 0 beat 0: expected 00034d00fe000000, got 00034d0000490000

The same bench passed on the RTL in Verilator, with zero and with random
initial values, and in the four-state simulator. The check reads every RTL
file with read_slang and writes the level flattened, tiles included, as a
netlist. Keeping one tile module at a time as RTL pointed to
``srse_window``. Its corrected pair was written with a part-select at a
variable base on the left side (``result_word[64*sum_index + 32*a +: 16]``),
which reaches the netlist as a shift of the data with a negative base that
simulates as zero outside word 0. Seven of eight pair slots of every
corrected tap word were lost, the noise floor of the final profile fell
from 0x75 to 0x66 and the first path moved from tap 62 to tap 9.

Fix: the pair is formed in combinational logic and written through
constant part-selects, one per pair index. 200,000 random cycles of the new
RTL against the old, and against its own netlist, differ in no cycle.

Result
======

With the fix the check ran in 11 min 56 s.

=========== ======== ===== ===================================================
item        caught   bar   notes
=========== ======== ===== ===================================================
all         28 of 30 85%   93.3%, 2 set aside
control     15 of 20 70%   75%, 2 proved equivalent
=========== ======== ===== ===================================================

The survivors stand in srse_engine (line 580), srse_power_unit (32),
srse_first_path (76 and 166), srse_result (306), srse_despread (170) and
srse_ingress (499). Each needs a better test, which is still open.

Better tests
============

Five of the seven survivors were then caught by new test inputs, with the
design unchanged: a symbol whose LS correction drives user 3's taps past a
power of 2^30 (mutant 12), a first path at tap 32 with nothing above the
threshold below it (90), an all-zero symbol in which every profile power
ties (92), a back-pressure check that ``res_valid`` rises while
``res_ready`` is held low (97), and a cut-short symbol that reuses grid set 0
(98). The check then gave, in 688 s:

=========== ======== =====
item        caught   bar
=========== ======== =====
all         29 of 30 26
control     19 of 20 14
=========== ======== =====

Two survive. Mutant 0 removes ``figures_pending && fraction_ready`` from the
engine's report condition, which the fixed latencies of that path keep true
whenever the condition is read. Mutant 107 holds the router's clock gate
open, and every register under that gate either reloads its value or is
read only with its valid flag. Both rest on reading the code, not on a
proof.

Top draw on the one-lane layouts
================================

The top's seventh whole sign-off run (runs/signoff_top.rst) caught 29 of 30
mutants and 18 of 20 control mutants. Besides mutants 0 and 107 above,
mutant 98 of this draw survives: it inverts ``!word_leaves[s]`` in the
de-spread unit's ``set_words`` (``srse_despread.sv`` line 170), in tile 0.
It also survives the bench's cases from before the tile draw's new inputs
below, so the new inputs did not cause it. Whether it is the mutant that
the cut-short symbol caught before was not checked, and it still needs a
better test.

Tile draw
=========

The tile's draw (``signoff run signoff/srse_tile.toml --only mutants``)
first caught 27 of 30 mutants and 19 of 20 control mutants. Four survived,
in the window unit (lines 190, 197 and 407) and in the transform lane (line
79). Three were then caught by new inputs in existing cases, with the
design unchanged and no symbol added.

Mutant 2 holds bit 1 of the low partial product of k2 at 1 on the even
antenna of each pair. This lowers the real correction by one step only
when (ac - bd + 8192) mod 2^14 is 0 or 1, which random symbols rarely reach
at a tap that shows in a record. Under root 184, the twelve-user edge
symbol of the users case has its first-iteration correction of user 10's
tap 0, from user 9's peak on antenna 4, at a real product of 221,185, one
above a rounding step, so the next lambda carries the error into the
phases of user 10's first path on antennas 11, 16 and 20. Mutant 4 sets the
high limit of the twiddle product's real part to 0x7FFE. Under root 4, the
full-scale symbol's limit reaches user 6's peak power and noise floor
(expected ``000144fd26021b74``, mutant ``0001439025ed046d``).

Mutant 13 ends the cut when the walk stops, four cycles before the last
tap word is written. The window's clock gate then closes with that word
still in the pipeline, until a correction word or the next transform wakes
the unit. With one or more iterations, the capture words wake it before the
LS pass reads the banks, so no record changed. The reset case now has a
third user, user 11, with its path on window tap 63 under a table without
iteration. The report then reads the previous symbol's word on antennas 0
to 7, and the first path moves from tap 63 to 62 in ``reset_core``,
``reset_apb`` and ``reset_both``.

Mutant 102 inverts bit 5 of the ``cut_tap`` register's output. Since the
increment and the tap-63 compare read the inverted value, each user's taps
are cut in the order 32, 1, 34, 3, ..., 31, 0, 33, ..., 30, 63: tap t XOR 32
for even t and t itself for odd t, a permutation of 0 to 63 that keeps tap
63 last. Walking, cutting, ``cut_valid`` and ``cut_done`` follow the same
cycles, and every tap word is still read from its own delay and written to
its own address, only in another order. Nothing reads the tap banks during
a cut: the unit asserts this, and corrections wait for the end of the cut.
``tests/formal/run.sh`` (``make formal-window``) proves the control
relation by k-induction at depth 16, checks for 100 cycles that every cut
word holds the grid words of its own delay, and covers a complete cut at
step 78; with the tap mapping replaced by the identity the control proof
fails. The proof assumes no correction traffic and a grid that does not
change during the cut; that nothing else writes the grid set under cut
rests on reading the RTL.

=========== ======== =====
item        caught   bar
=========== ======== =====
all         30 of 30 85%
control     19 of 20 70%
=========== ======== =====

The check then ran in 436 s. Run times of the touched bench runs stayed
within the noise of a loaded machine (``users`` 7.8 to 8.1 s,
``commit_reset`` 26.2 to 25.4 s).

Mutant 98 of the top draw
=========================

Mutant 98 inverts ``!word_leaves[s]`` in the de-spread unit's ``set_words``
(``srse_despread.sv`` line 170). The mutated netlist applies it to set 0 of
tile 0 only. The counter then steps up only when a word of the set enters
in the same cycle as another leaves, and steps down when one leaves alone.
From reset its five bits hold minus the number of words that have left,
modulo 32, where the correct count is the number still in the pipeline.
The two agree whenever the words written to the set since reset are a
multiple of 32, and a full symbol writes 1,632 words to each set of a
tile. Without gaps in the input no word enters as another of its set
leaves, because the pipeline's 33 cycles are not a multiple of the
router's four-cycle word spacing, and a trace of the irregular run counted
no such cycle.

Only a symbol cut short can therefore reach the mutant. The irregular case
was meant to cut one short in set 0, after an idle gap of 9,000 cycles
that should have let the symbol before it free the set. At one transform
lane that symbol's last record beat comes 12,907 cycles after its last
beat, so the cut symbol took set 1 and set 0 was never left uneven. A
copy of the RTL with the mutation in every tile and both sets failed the
irregular run on those cases, while the draw, with it in set 0 of tile 0
only, passed every run.

With the 560 words of a symbol cut in set 0, the count of tile 0 never
reads zero again, and the transform of the next symbol in that set never
starts. The mutant stalls processing but cannot change a record. The
words it could leave unwritten at the start are those still in flight
when ``ctl_start`` arrives, which were two in these runs, the last words
of antennas 6 and 7, and the transform reads those antennas last. With
the new inputs below and the testbench as it was, the mutant failed only
when the testbench's wait of 60,000 cycles for ``in_ready`` ran out.

The irregular case now drains after symbol i1, so that the cut symbol i2
takes set 0, and i3 takes it again, however long processing takes. A new
symbol i4, cut short at 4,500 beats while i3 is processed, leaves 280
words in set 1, and the overlong symbol takes set 1 after it, so both sets
still see a cut. The testbench also checks the schedule limit of 22,000
cycles (*BUCKSAW-SRSE block specification*, section Schedule). The limit
is counted from the later of a symbol's last beat and the last record beat
of the symbol before it, while ``res_ready`` stays high. The mutant now
fails the irregular run at that limit:

::

    ERROR at 105348.287 ns: symbol 3: no last record beat 22000 cycles after processing could start at cycle 107419
    ERROR at 161200.083 ns: symbol i5 beat 26112 not accepted in 60000 cycles
    BENCH FAIL: 2 errors, 0 result mismatches

``signoff run signoff/srse_top.toml --only mutants`` then gave the figures
below, in 1,236 s on a loaded machine.

=========== ======== ===== ===================================================
item        caught   bar   notes
=========== ======== ===== ===================================================
all         29 of 30 85%   96.7%, 2 set aside, survivor 0
control     19 of 20 70%   95%, 2 proved equivalent, survivor 107
=========== ======== ===== ===================================================

Mutants 0 and 107 remain, for the reasons given above. The bench runs
took the times below, before and after the change, one run at a time.

======================== =========== ===========
run                      before (s)  after (s)
======================== =========== ===========
``irregular``            6.86        7.79
all twelve runs          74.91       77.87
======================== =========== ===========

The irregular run grew from 198,188 to 206,591 core cycles. Every other
run kept its cycle count, and its time changed with the machine's load.
A repeat of all twelve runs under a load of about 9 passed in 88.91 s.
The tile's bench, which runs the same cases with the tile under test,
passed all 13 items of ``signoff run signoff/srse_tile.toml --only bench``,
its runs taking 74 s in all.

Top survivors 0 and 107
=======================

Both survivors were taken to a proof in ``tests/formal``, and both proofs
close. No input sequence was found under which either mutant changes an
output, so no case was added to the bench.

Mutant 107 holds ``cfg_valid != '0`` in the router's clock enable at 1, so
the router's gate never closes. ``make formal-ingress`` builds two copies of
``srse_ingress`` from the RTL, the router as written and the mutant, and
compares them under the same inputs by k-induction (depth 3, smtbmc with
yices). Every input is free (``core_rst_n``, ``in_valid``, ``in_first``,
``in_data``, ``core_table``, ``set_release``), ``scan_en`` is low, the first
cycle is in reset, and both copies start from any state. From the first
reset edge on, the proof asserts the port relation below in every cycle.

================================================= =============================
output                                            equal in both copies
================================================= =============================
``in_ready``, ``gw_valid``, ``cfg_valid``,        every cycle
``sym_valid``, the three counters, both events
``gw_set``, ``gw_addr``, ``gw_data``              while ``gw_valid`` of the tile
``cfg_set``, ``cfg_addr``, ``cfg_data``           while ``cfg_valid`` of the tile
``sym_set``, ``sym_info``                         while ``sym_valid``
================================================= =============================

The induction needs the state relation below, which is asserted and proved
along with the ports, not assumed. Two counters in the proof track state
that no valid flag covers. ``loaded`` is set once a symbol has started,
since the symbol context is loaded only then and has no reset. ``written``
counts the RE slots of a first word written since the last reset edge,
because reset loads every slot from ``write_re``, which can differ between
the copies.

======================================================= =======================
registers                                               equal
======================================================= =======================
pin registers, ``ready_q``, ``open``, ``set_busy``,     always
``next_number``, every valid flag, ``pending``,
``cooldown``, ``cfg_busy``, ``drain``
``beat_count``                                          while ``open``
``cfg_item``                                            while ``cfg_busy``
``symbol_set``, ``symbol_info``                         once ``loaded``
write stage (``write_re``, antenna, slot, word, set,    while ``write_valid``
last, flush)
RE slot at beat 32 x slot + antenna                     below ``written``
``word``, ``word_set`` of a tile                        while its ``pending`` is not 0
send, middle and output stages of the grid writes       while their valid flag
pick, item and middle stages of the configuration       while their valid flag
``sym_set``, ``sym_info``                               while ``drain``
======================================================= =======================

``written`` is in turn tied to the write stage: a written beat of the first
word lies at or below it, a beat of a later word needs all 128 slots,
and a pending antenna has its slot 3 written. An open symbol at
``beat_count`` n with no write in progress has its first min(n, 128)
slots written. The proof took 286 s, and the whole target 296 s.

The proof is checked on a copy whose enable lacks the ``drop_event`` and
``discard_event`` terms, two registers read without a valid flag. That
copy must fail, and it does, by a counterexample at step 5: a beat without
``in_first`` after reset is discarded, and ``discard_event`` stays high one
cycle longer than in the router as written.

Mutant 0 drops ``figures_pending && fraction_ready`` from the report
condition of engine 3. ``make formal-engine`` proves on ``srse_engine``
(``INDEX`` 3, with its neighbour scan, read issue, first path and dividers)
that ``words_loaded == 4'hF && !streaming`` implies
``figures_pending && fraction_ready`` in every reachable cycle. Every clock
gate is kept, with the spine bench's behavioural cell and a clock that
toggles every step. The power unit and the LS numerator are cut, so their
outputs are free. The proof is by k-induction (depth 4 steps, two clock
cycles) and needs these proved helper invariants: reports in flight imply
``figures_pending``, no final profile read is in flight and the next
user's low half has not begun while figures are pending, one final read at
a time, a final read at stage s with the stream at most s reads into the
next user,
``users_left`` equal to the users still to be reported, and the fraction
divider and the four first-path words both tied to a count of cycles since
the resolve (ready by cycle 10, the first word loaded at cycle 12 at the
earliest). The assumptions on the engine's inputs are listed below.

====================================================== =========================
assumption                                             where it is checked
====================================================== =========================
``scan_en`` low, first cycle in reset                  functional mode
at most one of ``profile_start``, ``ls_start``,        spine bench, all 4 seeds
``report_start`` at a time
a start only into an idle engine (no pass flag, no     spine bench, 26 starts a
report pending or streaming, no read, burst or         seed
resolve in flight)
``tbl`` unchanged while a pass runs or a report waits  spine bench, every cycle
``report_take`` only on the cycle after                spine bench, 36 takes a
``report_valid``, out of reset                         seed
====================================================== =========================

The bench checks were added to ``tests/unit/spine/tb_spine.sv``, which
runs the sequencer, the four engines, the crossbar and the result unit
against behavioural tiles. ``tests/unit/spine/run.sh`` passed all four
seeds with no error from them. A scratch copy with the idle test inverted
failed at the first start (cycle 77 of seed 1), so the check can fail.
They were not proved on the sequencer and
the result unit, and the top bench does not check them.

The target's runs took the times below.

============ ======== ============================================= =======
task         status   what it shows                                 seconds
============ ======== ============================================= =======
``report``   PASS     the invariant                                 9
``reach``    PASS     a report read issued (step 5), and one three  120
                      stages on with three more issued (step 11)
``take``     FAIL     without the take assumption, a counterexample 2
                      at step 3 (streaming with no report pending)
``slow``     UNKNOWN  with the fraction taking 15 divider steps,    62
                      the induction fails on the divider state
============ ======== ============================================= =======

The whole target took 196 s. The ``slow`` check ends in an induction
failure, not a counterexample from reset, because a report is reached only
after a user's 256 profile reads.

Both proofs read the case tables of the RTL as logic. Read as ROMs, their
contents were free state under induction and the two router copies held
different ones, which gave a false failure of the first ingress runs.

Still resting on reading the code:

- The router's gated blocks are written in the proof as blocks on
  ``core_clk`` under the same enable, which is how a latch-based gate
  behaves. The router's own set check is left out of that proof.
- The tiles read ``gw_set``, ``gw_addr`` and ``gw_data`` only with
  ``gw_valid``, and ``cfg_*`` only with ``cfg_valid``, and the sequencer
  reads ``sym_set`` and ``sym_info`` only with ``sym_valid``.
- The engine's two concurrent checks (``read_valid`` timing and the
  divider's stable divisor) are left out of its proof.
- Engines 0 to 2 were not run, and the mutant is in engine 3 only.

Survivors under the new first-path rule
=======================================

The first-path rule of the specification's section Report changed, and the
cases were written again under it. Sign-off's draws then left new
survivors: at the top, mutant 5 (``fraction_num[11]`` of engine 3's
first-path unit stuck at 1) and mutant 98 in control (``high_climbs``
inverted in engine 2, the local-maximum test of taps 32 to 63), beside the
proved survivors 0 and 107 (clean-clone CI run of commit 9fc29fd); at the
tile, mutants 2 (``u_window.part_k2[1]`` stuck at 1 in the LS sum) and 15
(``stored == '0`` inverted in the logic of ``u_window.idle``), beside
mutant 102 as before (the tile's thirteenth whole run,
*Tile: whole sign-off run*).

Under the new rule every first path of the listed cases lay at its peak,
with profile powers near 2^30, so no case reached a first path in taps 32
to 63 or a numerator whose bit 11 counts. The users case gained two
symbols (commit 534638d):

============ ===============================================================
symbol       contents
============ ===============================================================
s6, shared   users 2 and 3 on one shift, one iteration, so no correction
             word is sent; one weak path (amplitude 32) at window tap 39.6,
             so that the first path is the peak at tap 40, tap 39 also
             clears the guard, and the profile powers stay under 2^15
s7, early    twelve users with paths at window taps 3 and 4, three
             iterations, root 300; in the first LS pass user 10's tap 4 on
             antenna 24 has a product exactly on a rounding step
============ ===============================================================

The bench binaries that sign-off built with every mutant compiled in were
run from a checkout with the new cases, each mutant switched on alone:

======== ================================ ========= =========================================
mutant   change                           before    after (run ``test=users``)
======== ================================ ========= =========================================
top 5    ``fraction_num[11]`` stuck at 1  survived  caught, user 3's fraction -31 to -25 (s6)
top 98   ``!high_climbs`` inverted        survived  caught, user 2 at tap 39, not 40 (s6)
tile 15  ``stored == '0`` inverted        survived  caught, the tiles never read idle after
                                                    the empty correction pass, time-out (s6)
tile 2   ``part_k2[1]`` stuck at 1        survived  caught, users 0, 5 and 10 change (s7)
tile 102 ``cut_tap[5]`` inverted          survived  survived
======== ================================ ========= =========================================

With no mutant the users run passes on both binaries, and ``make bench``
passes all fourteen runs. The users run grew from 178,224 to 235,559 core
cycles, about 1.7 s. Mutant 102 inverts the top bit of the window cut's
tap count, which only changes the order in which the cut visits the taps
(32, 1, 34, 3 and so on): each tap written still carries its own delay
tap, all 64 taps of every user are written once, and the cut ends in the
same cycle, with no tap read able to reach the banks during it. Sign-off's
proof of it gave no verdict. Symbol s7 rests on one exact rounding
coincidence that the generator does not check, so a model change could
lose that catch without a failure; s6's conditions are checked by the
generator.

``signoff run --only bench,mutants,coverage`` at commit 534638d, each level
in a folder of its own, then gave the figures below.

======== =========== ============= ==============================================
level    all         control       survivors
======== =========== ============= ==============================================
tile     30 of 30    19 of 20      102 (control); 1 other proved equivalent
top      29 of 30    19 of 20      0 (all), 107 (control); 2 set aside, 2 proved
======== =========== ============= ==============================================

Coverage at the top was 99.9% of lines and 99.7% of branches, and the
bench runs took 80 s (tile) and 83 s (top) in all, beside the top's whole
run.
