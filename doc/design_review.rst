..
   ===========================================================================
   design_review.rst : review findings on the plan and their cover
   ===========================================================================

=============================
BUCKSAW-SRSE design review
=============================

.. sectnum::

Findings
========

The plan was reviewed against the requirements before design work, by
readers who had no part in it, and then again by a second reading of the
plan. Each finding below gives the failing case, its severity, the fix now
in *BUCKSAW-SRSE block specification*, and the bench run or flow run that
covers it. Bench runs are named by their plusargs (``test=...``). No
requirement was eased.

Serious findings
----------------

The serious findings are listed below.

==== ====================================== ======================================= ===========================================
id   failing case                           fix                                     covered by
==== ====================================== ======================================= ===========================================
R1   A toggle commit seen after a core-only Four-phase level hand-shake. A core     ``test=commit_reset`` (a core reset in each
     reset captures a table nobody          reset clears the core's table and       cycle of a commit), ``test=reset_core``,
     committed, or a commit made during the acknowledge, and the APB side sends     ``test=reset_apb``, ``test=reset_both``
     core reset is reported done but never  the last committed table again.
     captured.
R2   A clock gate closed at reset keeps its Every clock gate is forced open while   four-state run with no control output
     unit's synchronous reset from acting.  the core reset is asserted. The reset   unknown after reset (``make fourstate``),
                                            length covers synchronizer, tile        ``test=reset_both`` from a random start;
                                            register and gate latch.                neither sees a gate left closed
                                                                                    (runs/fourstate.rst)
R3   Grid set chosen as n mod 2 with no     A busy flag per grid set from           ``test=irregular`` (cut short, overlong),
     busy check lets a later symbol         ``in_first`` to the last record beat,   ``test=backpressure`` (result port held
     overwrite a set still in use.          and for the tap banks. ``in_ready``     low for two symbol periods)
                                            low until a set is free.
R4   The in-place transform leaves old      The first pass supplies zeros for words ``test=workload`` and ``test=configs``
     output in words 204 to 255, which the  204 to 255 without reading them.        (back-to-back symbols through both sets),
     next use of the set reads as padding.                                          gate-level runs from random memory
R5   A three-RE assembly register cannot    A four-RE register per antenna, words   assertion on the gw\_ rate in the tile,
     hold a finished word, so words are     spread to one in four cycles per tile.  ``test=workload`` at full rate
     lost at full rate.
R6   A profile pass with one product a      An eight-lane power unit in each        ``FIGURE symbol_cycles`` of
     cycle takes about 36,000 cycles a      engine.                                 ``test=workload`` against 16,000
     symbol.
R7   The next symbol's configuration        Two configuration contexts per tile,    ``test=configs`` (different tables,
     reaches the tile before the window     written by ``cfg_set`` and read by      roots, comb offsets at the minimum gap)
     cut of the current one.                grid set.
R8   The top's share of the drop cannot be  0.5% in the tile and 2.5% at the top,   sign-off ``ir`` at both levels on the
     met with one feed point per bump.      bumps modelled as points under their    workload's power (runs/signoff_tile.rst,
                                            16 um pads, M8 and M9 mesh.             runs/signoff_top.rst)
R9   The SRAMs' 50 ps hold needs about      SRAM clock branch about 70 ps early,    hold at FF after clock tree synthesis
     27,000 hold buffers a tile.            SRAM inputs registered next to the      (``flow/srse_tile/cts.tcl``), hold-buffer
                                            macro.                                  count in runs/tile_route.rst,
                                                                                    ``make check-clocks-tile``
R10  Peak vectors in the engines cost over  Peak capture into the tile's own grid   ``test=users`` (a peak planted in an edge
     12,000 flip-flops, and a peak in an    set, streamed through the tap read      zone, checked bit for bit)
     edge zone makes results order-         port.
     dependent.
==== ====================================== ======================================= ===========================================

Minor findings
--------------

The minor findings are listed below.

==== ====================================== ======================================= ===========================================
id   failing case                           fix                                     covered by
==== ====================================== ======================================= ===========================================
R11  ``in_ready`` registered high accepts a ``in_ready`` and ``res_valid`` are      ``test=reset_core`` with ``in_valid`` high
     beat in the cycle reset arrives.       flops cleared by the synchronized
                                            reset.
R12  A pin register on ``scan_en`` would    ``core_clk`` and ``scan_en`` are exempt scan shift simulation through every chain
     toggle during shift.                   from the pin-register rule.
R13  Corrections queued at the start of the The sequencer waits for ``ctl_idle``    ``test=workload`` (12 users, three
     next profile pass starve.              from every tile.                        iterations)
R14  An iterative CORDIC cannot give 384    Pipelined CORDIC, one phase a cycle.    ``FIGURE symbol_cycles``
     phases in the report phase.
R15  The kit's fakeram_256x128 model ORs    Own SRAM models with plain writes,      every bench run, gate-level runs
     writes, and fakeram7_64x256 has none.  named under each macro.
R16  Two columns of six tap banks are       Macro positions and channels fixed in   placement run and the floorplan check;
     taller than the tile.                  *BUCKSAW-SRSE floorplan*: three columns routing of runs/tile_route.rst
                                            of four, with a corridor between the
                                            north and south pairs.
R17  A tap rule from another kit.           ASAP7 rule: every cell within 30 um of  ``signoff run --early`` on the placed tile
                                            a tap.
==== ====================================== ======================================= ===========================================

Second reading
--------------

A second reading of the plan found the cases below. Each held for the plan
and is now settled in the specification.

==== ====================================== ======================================= ===========================================
id   failing case                           fix                                     covered by
==== ====================================== ======================================= ===========================================
S1   Symbols with no active user never      Such a symbol frees its set at its      ``test=irregular`` (a symbol before the
     free their sets, so after a core reset final beat and counts as done.          first commit, and one under an empty
     or an empty commit the ingress hangs.                                          table, each followed by a good symbol)
S2   ``ctl_idle`` is high while the last    ``ctl_idle`` covers the queue and the   ``test=workload``, spine unit bench with
     corrections are still in the spine's   tile's read-modify-write pipeline. The  corrections in flight at the drain
     registers or the tile's pipeline.      sequencer waits for every engine's last
                                            word, a fixed 4 cycles, then
                                            ``ctl_idle``. The same after capture.
S3   With one or two users a cyclic         Directional zones (upper neighbour's    ``test=users`` (one user, two adjacent
     neighbour search returns the same user taps 0 to 7, lower neighbour's taps 56  users, two far apart)
     twice, or the user itself.             to 63), a user is never its own
                                            neighbour.
S4   An overlong symbol is dropped after    A symbol is final at its 26,112th beat. ``test=irregular`` (26,112 + 200 beats)
     its processing has started.            Later beats without ``in_first`` are
                                            discarded and counted and touch no set.
S5   An asynchronous reset assertion        Both reset edges are synchronized, and  ``test=reset_core`` (the bench checks
     changes ``in_ready`` and ``res_valid`` ``in_ready`` and ``res_valid`` fall at  ``in_ready`` and ``res_valid`` only at
     inside the neighbours' setup window.   a core_clk edge. The reset length       clock edges)
                                            includes these cycles.
==== ====================================== ======================================= ===========================================
