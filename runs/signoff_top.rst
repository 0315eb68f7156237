..
   ===========================================================================
   signoff_top.rst : whole sign-off run of srse_top
   ===========================================================================

=======================
Top: whole sign-off run
=======================

``signoff run signoff/srse_top.toml -j 2 --record`` on commit 37f5a8c (top
run E of ``top_route``, tile run G of ``tile_route``), both modes and three
corners, with the tile seen through its final views and merged GDS. Two
earlier starts, each beside the tile's run and the clean-clone CI run,
were stopped by the machine's memory limit (the run's own process at 8.6
and 14.8 GB) in its grid and structure checks; this one ran with less
alongside it.

The first start showed 193 crossings with no entry and 24 unread inputs.
The configuration now lists the commit and status hand-shake signals as
synchronisers, the transmit table and the status snapshot as qualified
data, the scan inputs into the tiles as static in functional mode, and the
APB address bits 1:0 and write data bits 31:10 as unread by design.

Results
=======

The checks that had reported when this record was written:

::

    PASS  lock, size, design (14 of 14)
    pass but for stale pending rows: antenna, structure, grid, equiv,
          placement, crossings, electrical, parasitics, corners, macros
    OPEN  lvs    shorts: 1 shorts: VSS to apb_prdata[27] to apb_prdata[29]
                 to res_data[0]
    OPEN  slack  min_period/func/SS: -0.010632 ns (at least 0), u_tile0/core_clk;
                 4 of 4 endpoints miss

Setup and hold between the spine's registers and the tile pins meet at
every corner in both modes. The minimum period miss is the tile's own
-10.6 ps, which its timing view carries to each instance's clock pin. The
short joins the VSS M5 straps at the north and south edges to three signal
pins whose wires end beside them; these are the same places as the
router's 12 end-of-line violations (``top_route``, run E). The pins need
to stand clear of the M5 straps, which the pin placement does not yet
ensure.

Fourth start: the same layout, alone
====================================

``signoff run signoff/srse_top.toml -j 2 --record`` on commit 028f97d (the
same layouts as 37f5a8c; the configuration with the [[allow]] and
[[crossing]] entries above), started at 06:32 with nothing else beside it.
It was stopped after 95 minutes, inside ``drc``: the deck checks the top
on 818 windows of 10 um (a fifth of the die), and 12 had ended in 48
minutes at two cores, which put the end of the check some six hours off.
No row was written. Every other layout check had reported:

::

    PASS  lock, size, structure, design (14 of 14), placement, equiv, grid,
          crossings, macros, electrical, parasitics, corners, rtl,
          coverage, bench (14 of 14)
    pass but for stale pending rows: power, ir, exceptions, constrained,
          clocks, sdc
    OPEN  lvs    the short of VSS to apb_prdata[27], apb_prdata[29] and
                 res_data[0] (as in the third start)
    OPEN  slack  min_period/func/SS: -0.010632 ns, u_tile0/core_clk;
                 4 of 4 endpoints miss
    not reported: drc, routing, gatesim, mutants, levels, record

The static drop at the top is 0.52% on VDD and 0.53% on VSS against 2.5%,
fed over the 31 M9 pin shapes of each rail. Clock slew, latency and port
skew, the SDC and exception checks and every endpoint's constraint pass.
The pins are now placed clear of the M5 and M7 straps (check_floorplan,
edge pins against the supply straps), which removes the short and the
router violations on the next layout; the tile's miss is closed by its ECO
stage (``tile_route``, run H).
