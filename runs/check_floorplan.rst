..
   ===========================================================================
   check_floorplan.rst : runs of the floorplan check
   ===========================================================================

======================
Floorplan check runs
======================

Clock pin off the edge
======================

The first check of the placed tile failed one item:

::

    FAIL  all signal pins on the east edge (1 elsewhere: core_clk)

``core_clk`` was placed by its centre on the die edge, so half of its shape
lay outside the die. Fix: ``place_pin -force_to_die_boundary``. The next run
passed all items.

Moved pin
=========

A copy of the placed tile DEF with ``tr_data[0]`` moved to the north edge
(x = 120.0 um) was checked with ``make check-tile CHECK_DEF=...``. The check
failed, as it should, and make stopped with an error:

::

    FAIL  all signal pins on the east edge (1 elsewhere: {tr_data[0]})
    FAIL  pin order gw_/cfg_/ctl_ 222.6-337.3, tr_ 125.2-347.7, cor_/scan_ 10.5-118.2
    2 failed

Placed levels
=============

Both placed levels pass all items. The tile stands at 66.21% utilization
with 20,994 scan flops, 1,750 a chain over its 12 chains once they are
stitched. The top has a 70.2 um spine, a 4.32 um channel and 28,979 scan
flops of its own, 1,812 a chain over the 16 chains that the tiles leave.
