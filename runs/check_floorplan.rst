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

Edge pins against the supply straps
===================================

A clearance item was added for the top: each edge pin stands at least
0.2 um in x from the supply straps on its layer. On the placed top of
commit 37f5a8c, whose pins were placed before the grid, it failed:

::

    FAIL  edge pins 0.2 um or more from the supply straps on their layer (39 closer: {apb_prdata[23]} {apb_prdata[27]} {apb_prdata[29]} apb_pready apb_presetn)
    1 failed

These are the places of that layout's LVS short and its 12 router
violations. The grid stage now places the pins again, off the x spans of
the M5 and M7 straps widened by 0.2 um. On the placed top of that flow
(a build folder of its own, with the tile views of commit 37f5a8c) the
item passed with the others:

::

    pass  edge pins 0.2 um or more from the supply straps on their layer (0 closer: )
    0 failed

and the top routed with 0 router violations, 0 wiring faults, +1.8 ps
setup and +9.7 ps hold in the flow's final timing.
