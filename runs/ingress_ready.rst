..
   ===========================================================================
   ingress_ready.rst : in_ready at the end of a symbol
   ===========================================================================

==========================
``in_ready`` at symbol end
==========================

Rule
====

*BUCKSAW-SRSE block specification*, section Symbols and grid sets: the
registered ``in_ready`` is high when the core is out of reset and either a
symbol is open or a set is free, and a symbol with no active user frees its
set at its 26,112th beat. The router registers each pin beat before it
counts it, so ``ready_q`` for the next cycle is decided while the beat
taken at the pins is not yet counted. One beat before a symbol's end that
beat may be the final one, after which the symbol is no longer open.

Defects
=======

Three cases broke the rule, each for one cycle, with no beat lost and no
record changed.

=== ================================================= ===========================================
#   case                                              seen as
=== ================================================= ===========================================
1   the final beat of a symbol without active users   ``in_ready`` low for one cycle, and an
    while the other set is busy                       ``in_first`` refused, although the symbol's
                                                      set had just been freed
2   the sender pauses one beat before a symbol's end  ``in_ready`` toggled 0 and 1 while the
    with both sets busy                               symbol was still open
3   an ``in_first`` cuts a symbol at its 26,111th     ``in_ready`` low on the next cycle although
    beat with both sets busy                          the new symbol was open
=== ================================================= ===========================================

Case 1 was found by a probe of the router and cases 2 and 3 while the top
bench's check was made strict. The final-beat term dropped ``in_ready``
whenever the next beat would be the final one and ``in_ready`` was high,
without asking whether a beat was taken at the pins, whether it was an
``in_first``, or whether the symbol held its set after its final beat.

Fix
===

``ready_q`` stays high one beat before the end when the open symbol has no
active user (commit bf66b5f), and the final-beat term needs a beat taken at
the pins that is not an ``in_first`` (commit 7022283). ``in_valid`` and
``in_first`` now reach ``ready_q``, which is the thinnest input port in
the flat run of layouts L and K, +28.7 ps at SS (runs/flat_timing.rst).

Checks
======

The top bench's ``in_ready`` check used to wait eight cycles after every
change of the bench's set model, which hid a one-cycle drop. It now holds
``in_ready`` to the model on the cycle after every ingress hand-shake, and
keeps the eight cycles only for a set freed by a last record beat, whose
way through the result unit and the sequencer the specification leaves
open. The directed checks and what they read on the router before and
after each fix are listed below.

=============================================== ============== ============== ==============
check                                           before bf66b5f bf66b5f        7022283
=============================================== ============== ============== ==============
ingress unit bench, case 1                      fails          passes         passes
ingress unit bench, cases 2 and 3               not run        fails          passes
top bench ``test=irregular`` (case 1)           fails          passes         passes
top bench ``test=irregular`` (case 2)           not run        fails          passes
top bench ``test=irregular`` (case 3)           not run        fails          passes
=============================================== ============== ============== ==============

The unit bench's failing lines were ``in_ready`` low in 3 of 6 idle
cycles for case 2, and 0 on the cycle after the cut for case 3. The top
bench's line for case 1 was::

    ERROR at 134401.575 ns: in_ready is 0 with 1 grid set busy and no symbol
    open, 1 cycle after the final beat of symbol 6, which has no active user,
    an in_first refused

and for case 2::

    ERROR at 156281.895 ns: in_ready is 0 with 2 grid sets busy and symbol 8
    open at beat 26111, 26112 cycles after the in_first of symbol 8, no beat
    offered

The irregular case holds the records of symbol i5, so that its set stays
busy, while i6 is sent under an empty table. A lone ``in_first`` follows
on the cycle after i6's final beat, and i7, still under the hold, pauses
four cycles before its final beat. The run then took 206,664 core cycles
(206,591 before), and case 3 was reached only by the unit bench. The top
bench now reaches it too, as described below. On the router of bf66b5f the
drop in case 2 repeats every second cycle during a longer pause, since
``ready_q`` then depends on its own value, and in case 3 the ``in_first``
is still taken and the new symbol's second beat is refused.

Case 3 in the top bench
=======================

The irregular case now holds back the records of i1, so that set 0 stays
busy, and sends symbol i1b of 26,111 beats into set 1. A lone ``in_first``
follows on the cycle after its last beat and cuts it, and ``in_ready`` must
be high on the next cycle. The records of i1 are then released and the
drain follows as before. The one-beat symbol left open in set 1 is dropped
by i2, which still takes set 0 because the router claims the lower free
set. DROPPED now reads 5 at the end of the case. The beats of i1b overlap
the processing of i1, which the drain used to wait for, so the run grows
by 13,342 core cycles (6.5%). The same symbol placed under the hold of i5,
between the lone ``in_first`` and i7, costs 26,106 cycles.

Two scratch copies of the router of 7022283 each undo one half of its
change to the final-beat term: without ``in_valid`` the fault of case 2
comes back, and without ``~in_first`` that of case 3. The irregular run on
each router is listed below.

=============================== ===================== =====================
router                          cases before i1b      cases with i1b
=============================== ===================== =====================
bf66b5f                         fails, case 2         fails, case 3
7022283 without ``in_valid``    fails, case 2         fails, case 2
7022283 without ``~in_first``   passes                fails, case 3
7022283                         passes                passes
=============================== ===================== =====================

The router of bf66b5f fails with::

    ERROR at 69607.175 ns: in_ready is 0 with 2 grid sets busy and symbol 3
    open at beat 1, 1 cycle after the in_first of symbol 3, no beat offered

The bench reports ``in_ready`` once for each expected state, and it expects
``in_ready`` high from that cut to the pause of i7, so on this router the
line for case 2 no longer shows. The copy without ``in_valid`` shows it,
for i7 (symbol 10). With i1's records held back while it is processed, the
schedule limit is no longer checked on i1. It is still checked on i3 and
i7. The run times of the bench are given below. They vary with the
machine's load, and every other run kept its cycle count.

======================== =========== ===========
run                      before (s)  after (s)
======================== =========== ===========
``irregular``            8.68        10.82
all twelve runs          102.82      93.51
======================== =========== ===========

``signoff run signoff/srse_top.toml --only bench`` then passed 16 of 16
items in 60 s, with the note that the runs took 71 s in all, and the
tile's bench check passed 13 of 13 items in 78 s (79 s of runs). Both
ended ``SIGNOFF PARTIAL``, as no other check was run. The gate runs and
the mutant checks were not repeated on the new case.
