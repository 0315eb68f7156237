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
four cycles before its final beat. The run takes 206,664 core cycles
(206,591 before). Case 3 is reached only by the unit bench: in the top
bench it needs a further symbol of 26,111 beats, 13% more cycles in the
irregular run, and is not covered there. On the router of bf66b5f the
drop in case 2 repeats every second cycle during a longer pause, since
``ready_q`` then depends on its own value, and in case 3 the ``in_first``
is still taken and the new symbol's second beat is refused.
