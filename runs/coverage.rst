..
   ===========================================================================
   coverage.rst : code coverage of the tile and the top level
   ===========================================================================

=================
Code coverage
=================

Runs
====

Coverage was measured on both levels with the sign-off coverage check, each
time into a folder of its own::

    signoff run signoff/srse_tile.toml --only coverage -j 3 --out build/coverage/before_tile
    signoff run signoff/srse_top.toml  --only coverage -j 3 --out build/coverage/before_top

The same two commands were run again, into ``after_tile`` and ``after_top``,
once the bench had the ``limits`` run described below. The tile is measured
through the top-level bench at ``dut.u_tile0``. The check leaves out 269
points in constant functions and in code that parameters switch off.

======= ========== ==================== ==================== ==================
level   bench runs lines                branches             uncovered items
======= ========== ==================== ==================== ==================
tile    9          701 of 708, 99.01%   223 of 225, 99.11%   2
tile    10         701 of 708, 99.01%   223 of 225, 99.11%   2
top     9          1837 of 1846, 99.51% 708 of 717, 98.74%   9
top     10         1837 of 1846, 99.51% 713 of 717, 99.44%   4
======= ========== ==================== ==================== ==================

The five items that the new run reaches are the first arms of ``?:``
operators, which count as branches but own no line, so the line figures
stay as they were. Both levels pass the 90% bar for lines and branches.

Uncovered items
===============

Each item that the nine runs left uncovered is listed below with what
answers it.

=========================== ======== ============================================ ==================
item                        kind     condition                                    answer
=========================== ======== ============================================ ==================
srse_first_path.sv:144      ?: then  a final profile whose high half peaks at     ``limits`` run
                                     tap 63
srse_neighbours.sv:38       ?: then  an active user with a shift of 12 to 15      ``limits`` run
srse_result.sv:117          ?: then  a record of a user with a shift of 12 to 15  ``limits`` run
srse_ingress.sv:484         ?: then  a drop with DROPPED at 65,535                ``limits`` run
srse_ingress.sv:485         ?: then  a discarded beat with DISCARDED at 65,535    ``limits`` run
srse_ingress.sv:483         ?: then  a final beat with DONE at 65,535             out of reach
srse_fft_ctrl.sv:542-545    case     twiddle exponent in the fourth quadrant      unreachable
srse_sequencer.sv:194-195   case     state code 12 to 15                          unreachable
srse_window.sv:132-134      if       correction write back meets a port read      unreachable
=========================== ======== ============================================ ==================

The ``srse_fft_ctrl`` and ``srse_window`` items are the two that the tile
level reports.

Limits run
==========

The run ``+test=limits`` plays the case ``tests/cases/limits``, which the
generator writes from the reference model like every other case. Its table
gives users 0, 3 and 5 the shifts 15, 12 and 13, which stand for 3, 0 and 1
next to users on the plain shifts 2 and 7. User 8's path is planted on
window tap 63, so the final profile of that user peaks on the last tap of
its high half. The five records are compared bit for bit with the model's,
and a wrong fold in the neighbour search or in the record's shift and delay
fields would change them.

Before the symbol the bench sends 65,537 lone ``in_first`` beats back to
back, each of which drops the symbol opened by the one before. The symbol
then runs 65,536 beats past its final beat, and these are discarded while it
is processed. The case's status line, taken from the model, expects DONE,
DROPPED and DISCARDED to read 1, 65,535 and 65,535, and the records carry
symbol number 1 after the 65,537 claims. The run then checks the three
interrupt flags, resets the core and reads all three counters back at zero.
The case format gained the command ``firsts COUNT`` for the lone beats.

Out of reach and unreachable items
==================================

=========================== ===================================================================
item                        reason
=========================== ===================================================================
DONE saturation             DONE counts symbols to their 26,112th beat, so 65,536 of them take
                            1.7 x 10^9 core cycles, about 12 hours at the 40,000 cycles a
                            second of the limits run. The line has the form of the DROPPED and
                            DISCARDED lines beside it, which the limits run saturates.
fourth twiddle quadrant     The exponent is ``e = k n 4^s`` with ``k`` at most 3 and
                            ``n 4^s`` at most 255, so ``e`` is at most 765 and its quadrant
                            ``e div 256`` below 3. The transform never needs W^768 or above.
sequencer default state     The state register is reset to IDLE and every arm of the case
                            writes a named state, so the four spare codes of the 4-bit type
                            never appear.
correction replay           No port read meets a write back, because the LS frames fix both
                            in time. Details follow.
=========================== ===================================================================

Correction replay
-----------------

A correction word writes its tap bank ten cycles after its issue, and
``replay`` fires when a port read takes that bank in the same cycle. During
an LS pass every engine reads in the same 32-cycle frames, started together
by the LS start pulse, and sends one correction word a frame after a fixed
divider latency. The merge on the correction bus passes one word a cycle,
and the queue issues at most one word every fourth cycle.

An instrumented simulation of 12 symbols with random user tables, iteration
counts and start phases gave the cycles below, counted modulo 32 from the LS
start pulse in tile 0. An earlier simulation of 120 such symbols counted
38,590 issued words in tile 0 and no replay in any tile.

=================== =============================
event               cycle of the frame
=================== =============================
peak read           1, 6, 15, 24
tap read            5, 10, 19, 28
word arrives        11, 12, 13, 14
word issued         12, 16, 20, 24 or 25
write back          22, 26, 30, 2 or 3
=================== =============================

The last word of a frame waits for cycle 25 only when a peak read takes
cycle 24. Every word is written back before the next frame's words arrive,
so the queue starts each frame empty and the pattern repeats. The write
backs never fall on a tap-read cycle. Capture words are written back to the
grid bank while the engines are idle, and the sequencer waits for
``ctl_idle`` before the LS pass starts, so no peak read meets them either.

Bench runtime
=============

The bench check was run on the committed bench and on the new one, one
after the other, on a machine with a load average of about 10::

    signoff run signoff/srse_top.toml  --only bench -j 3 --out build/coverage/timing_old_top
    signoff run signoff/srse_top.toml  --only bench -j 3 --out build/coverage/timing_new_top
    signoff run signoff/srse_tile.toml --only bench -j 3 --out build/coverage/bench_tile

======================= ========== ===========
bench                   runs       total
======================= ========== ===========
top, committed bench    9          45 s
top, with limits        10         49 s
tile, with limits       10         45 s
======================= ========== ===========

The ``limits`` run takes 3.9 to 5.1 s of it. It covers 157,000 ingress
beats, and 131,072 of them are the least that saturates the two counters.
``tests/run_bench.sh`` passes all ten runs.
