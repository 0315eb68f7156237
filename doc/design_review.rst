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
     core reset is reported done but never  the last committed table again.         ``test=reset_sweep`` (each reset alone in
     captured.                                                                      each cycle of a commit and a status round),
                                                                                    ``test=reset_order``
R2   A clock gate closed at reset keeps its Every clock gate is forced open while   four-state run with no control output and
     unit's synchronous reset from acting.  the core reset is asserted. The reset   no register with a reset value unknown
                                            length covers synchronizer, tile        after reset (``make fourstate``), which
                                            register and gate latch.                fails on a gate held closed;
                                                                                    ``test=reset_both`` from a random start;
                                                                                    neither sees a gate that is only not
                                                                                    forced open (runs/fourstate.rst)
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

Review of the first full pass
-----------------------------

After both levels had been taken to GDS and through whole sign-off runs,
the project was read again: the records, the constraints, the tile
floorplan script and the layout pictures. No flow was run for the reading.
The findings below changed the plan in four places (one transform lane,
reset sequencing, the tiles' clock at the top, and the drop).

==== ====================================== ======================================= ===========================================
id   failing case                           fix                                     covered by
==== ====================================== ======================================= ===========================================
P1   The tile synthesized at 99,500 cells   The tile is built at one lane, the      ``FIGURE symbol_cycles`` (19,427 against
     at one lane and 122,000 at two         throughput goal is the one-lane limit   22,000), the one-lane synthesis count,
     against 62,000; two lanes were kept    of 22,000 cycles, the floorplan is      runs/tile_route.rst run I, the outline in
     for a two-lane goal.                   redrawn around the lane and the outline the specification's RTL freeze section
                                            sized again at 66%.
P2   Both resets from a random start: the   Each side of the commit crossing takes  ``test=reset_order`` (both resets at their
     core leaves reset while the APB side's the other's levels only while a         minimum length from a random start,
     hand-shake registers still hold start  synchronized copy shows it out of       released in each order),
     values, and takes a table nobody       reset; core reset 50 core_clk cycles,   ``test=reset_sweep`` (each reset alone in
     committed.                             derived for both resets falling         every cycle of a commit and of the status
                                            together.                               hand-shake), gate runs on the routed top
P3   ``test=reset_both`` drove ``scan_en``  ``scan_en`` may change only while both  ``test=reset_both`` on the routed netlists
     at random in a functional run, so the  resets are asserted, and each reset
     chains shifted and ``apb_pready`` read stays asserted its minimum length after
     0 outside the APB reset.               the fall; the bench follows the rule.
P4   Flat timing put its port reference     The flat analysis was right: the top's  ``make flat-timing`` (register latency per
     160 ps before the top registers' mean; tree placed each tile pin by the        tile and spine, each within 40 ps, no
     ``in_ready`` missed by 20 ps.          view's latest register, on a gated      negative slack at SS and FF in both modes)
                                            branch 100 ps behind the tile's mean.
                                            The tile's mean latency is written
                                            beside its views, and the top delays
                                            each tile pin until the means meet.
P5   The four-state reset check passed a    The check also requires every register  ``make fourstate`` with its self-test on
     copy with a clock gate held closed.    with a reset value to be known after    the closed-gate copy
                                            reset.
P6   The 10-cycle read was shown on RTL     The latency bench also probes the       ``make tap-latency NETLIST=final``
     only.                                  engines' registers in the assembled
                                            routed netlists.
P7   Tile drop 0.549% against 0.5% at       Clock cells stand between the first     sign-off ``ir`` on the tile, whole runs
     clock buffers on one-side-fed rail     and last M5 strap of each rail in       on tile runs K and L
     ends beside the banks.                 their row: 0.35% VDD, 0.39% VSS on
                                            run K, 0.30% and 0.41% on run L.
P8   The equivalence tool was named outside The step is called through the tools'   reading
     the tools folder.                      make include and named as a step.
==== ====================================== ======================================= ===========================================

Review of the one-lane floorplan and the reset change
-----------------------------------------------------

The one-lane floorplan and the reset change were reviewed by a reader who
had no part in them and read only the requirements and the specification
with its floorplan and interface. The reader worked the outline, channels
and pin bands, the one-lane schedule, both resets at their minimum lengths
released in each order, each reset alone over a commit and a status
transfer, and the scan rule. The cases that held are not listed.

==== ========= ================================ ====================================== ===========================================
id   severity  failing case                     fix or reason                          covered by
==== ========= ================================ ====================================== ===========================================
Q1   serious   The top floorplan section still  The top outline is computed from the   top placement run, ``make check-top``
               gave the two-lane tile's outline tile's abstract (655.128 x 570.24 um);
               and positions.                   the section now gives it.
Q2   minor     The scan chain table counted the The table gives the one-lane chains.   ``make check-tile`` (flops on chains)
               two-lane tile's flops.
Q3   minor     Channel figures left from two    Corrected in the floorplan.            reading
               lanes (registers per channel,
               fill, the square root's width).
Q4   minor     The outline assumes 7% cell      None: the outline is fixed at freeze   ``tile_route`` run I, sign-off utilization
               growth; the routed tile grew 14% from the scan netlist at 66%, as the
               and stands at 67.44%.            requirements set it. The routed
                                                figure is reported beside it.
Q5   serious   A core reset alone during a      The core takes no snapshot while in    ``test=reset_sweep`` (core reset in every
               status transfer: the snapshot    reset, so the APB side loads the last  cycle of the status hand-shake)
               was reloaded in reset while the  stable snapshot, or none.
               APB side could still load it
               under an acknowledge not yet
               fallen there.
Q6   serious   ``in_ready`` registered behind   None in the design: ``in_ready``,      ``test=reset_core`` (beats offered around
               the synchronizer would accept a  ``res_valid`` and ``apb_pready`` are   the reset)
               beat at the edge where reset     the register ANDed with the
               reaches the logic.               synchronized reset. The edge counts
                                                now allow for the edge that misses.
Q7   minor     The derivation took the rise of  Corrected: one period; least low       reading, ``test=reset_order``
               a synchronizer as two periods.   times 31.6 ns and 22.4 ns.
Q8   minor     The scan rule would keep capture The rule binds the return to           scan shift simulation
               in reset.                        functional operation; capture runs
                                                with the reset pins high.
Q9   serious   Core reset alone: ``in_ready``   Stated in the interface: a symbol in   not covered by a directed run
               rises before the re-sent table   that window (up to 60 core cycles) has
               arrives, and a symbol in that    no active user and gives no record.
               window has no table.
Q10  minor     APB reset, then core reset: no   Stated: software commits again after   not covered by a directed run
               table is left to send again.     every APB reset; a COMMIT write during
                                                a re-send gets ``apb_pslverr``.
Q11  minor     A core reset during a record     Stated: the record stops without       ``test=reset_core``
               leaves it without ``res_last``.  ``res_last`` and the receiver drops
                                                it.
==== ========= ================================ ====================================== ===========================================
