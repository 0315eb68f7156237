..
   ===========================================================================
   reset_scan.rst : scan_en in the bench's reset runs
   ===========================================================================

=============================
scan_en in the reset runs
=============================

Cause
=====

The gate runs of the routed top netlist (commit 701cfc4) failed
``test=reset_both,seed=4`` from two of three random starts with
``apb_pready`` low outside the APB reset. The run's random phase set
``scan_en`` at random in every core cycle, while both reset pins were also
set at random and were high for most of the time. In a netlist with its
scan chains stitched, ``scan_en`` selects the scan input of every scan flop
(``ready_q`` behind ``apb_pready`` among them) and opens every clock gate,
so those cycles shift the chains instead of running the design. The
interface allows ``scan_en`` to change only while both resets are asserted,
and each reset must stay asserted for its minimum low time after
``scan_en`` falls (*BUCKSAW-SRSE interface*, section Resets and scan). The
bench broke that rule. The run was repeated with the sign-off's own build of
the earlier bench, from its command file::

    ERROR at 155.000 ns: apb_pready 0 outside the APB reset
    ERROR at 1295.150 ns: STATUS after both resets: register 084 reads 00000002, expected 00000000
    BENCH FAIL: 2 errors, 0 result mismatches

The second error is a separate cause. The netlist predates the change to
the commit crossing, in which each side keeps a copy of the other side's
reset, and its core can take a table from hand-shake registers that the APB
reset has not yet cleared. The failure at 155 ns was not traced to a single
register, because the build holds no waveform dump.

Change
======

The random phase of ``reset_both`` now holds ``scan_en`` at 0. Both reset
pins then fall in the same time step, ``scan_en`` and ``scan_in`` take
random values for 8 to 64 core cycles, and ``scan_en`` falls. Each reset
stays asserted for its minimum (50 core_clk and 4 apb_pclk rising edges)
after that fall. The bench's output checks start three edges of each clock
after the fall, once the reset synchronizers hold reset again whatever the
shift left in them. The run keeps its name and its later steps.

Results
=======

The runs below used the routed netlists of 701cfc4. The RTL runs of the
earlier bench used the RTL with the new commit crossing before its last
change, and those of the new bench the RTL of commit 3bbcef6.

=========================================== ========================== ================ =======
run of ``test=reset_both,seed=4``           start                      before           after
=========================================== ========================== ================ =======
routed netlist, sign-off's two-state build  random, seeds 1, 2, 3      FAIL, PASS, FAIL not run
routed netlist, four-state simulator        unknown                    PASS             PASS
routed netlist, four-state simulator        flops at 1                 PASS             PASS
routed netlist, four-state simulator        flops random, seed 1       PASS             PASS
RTL, Verilator                              zeros                      PASS             PASS
RTL, four-state simulator                   unknown                    not run          PASS
=========================================== ========================== ================ =======

The four-state simulator does not reproduce the failure from any of its
starts on the routed netlist, with either bench, so it cannot show the
change at work. Its two-state trial form, from random starts 1 and 3 with
the earlier bench, printed no error in 51 minutes and was stopped, so how
far it had got is not known. The two-state gate run of the new bench was not made: a
flattened netlist written for a Verilator build came to 541 MB, beyond the
memory free on the machine, and the sign-off run was not repeated, since it
empties its own folder. Whether the failure at 155 ns goes away therefore
stays open until the sign-off's gate runs are repeated with this bench on
a netlist that has the new commit crossing.

The two new runs of the bench check the reset rules directly on the RTL.
Against the commit crossing as it was before commit c506547,
``test=reset_sweep,seed=7`` fails (STATUS bit 1 still set in the first read
after every core reset of the sweep, 40 errors to the bench's limit), while
``test=reset_order`` passes. On the RTL of 3bbcef6 all twelve runs pass,
in 80.8 s together on a loaded machine, of which the two new runs took
4.0 s and 4.1 s.
