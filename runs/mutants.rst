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
