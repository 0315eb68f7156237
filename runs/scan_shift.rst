..
   ===========================================================================
   scan_shift.rst : scan shift simulation of both levels
   ===========================================================================

=====================
Scan shift simulation
=====================

Method
======

``tools/scan_shift.sh`` shifts every chain of a stitched gate-level netlist
in the four-state simulator, with the kit's cell models and the SRAM models
of ``sim/``. The tile's own netlist stands in for the ``srse_tile`` macro at
the top. ``tests/scan/chains.py`` first traces each chain in the netlist from
``scan_in[k]`` through buffers, inverters, scan flops and, at the top, the
tile's chains, to ``scan_out[k]``. It gives the number of stages, the clock
port behind every stage and the polarity, counting each ``QN`` stage and
each inverter. It also checks that every scan flop lies on exactly one chain,
and that the chains of one clock differ by one stage at most, as the flow
stitches them.

The benches ``tests/scan/scan_tile_tb.sv`` and ``scan_top_tb.sv`` hold
``scan_en`` at 1 and run ``core_clk`` and ``apb_pclk`` at the 10 ns shift
period, the APB clock a quarter period later. No chain flop has a reset, and
``scan_en`` opens every clock gate, so both resets stay inactive. Their
checker, ``scan_shift.sv``, gives each chain its own
pseudo-random pattern for twice the longest chain plus 64 cycles, so that a
full load leaves the chain and 64 more bits follow. Every bit that reaches
``scan_out`` after the chain's length is compared, with X counting as wrong.
The bench also finds each chain's length on its own, as the smallest delay
at which all later bits match in either polarity. A chain passes when the
trace reaches its own ``scan_out``, every compared bit matches, and the
length and polarity found equal the trace's.

Netlists
========

The final netlists do not exist yet. ``tools/scan_netlists.sh`` wrote both
levels from the stitched placement databases, ``build/srse_tile/4_place.odb``
and ``build/srse_top/4_place.odb``, with ``tests/scan/write_netlist.tcl``
into ``build/scan/netlists/``. These netlists have no clock tree yet.

Results
=======

::

    TILE_NETLIST=build/scan/netlists/srse_tile.v TOP_NETLIST=build/scan/netlists/srse_top.v \
      tools/scan_shift.sh

========= ======== ================================== ========= ========= =====
level     chains   lengths found                      trace     shift     result
========= ======== ================================== ========= ========= =====
srse_tile 12       6 x 1,749 (inverting), 6 x 1,750   4-6 s     1-3 s     PASS
srse_top  64       48 tile chains as in the tile,     10-11 s   5-8 s     PASS
                   15 of 1,871 and 1,872, 276 (APB)
========= ======== ================================== ========= ========= =====

The times are the range over four runs of the same netlists.

All 20,994 scan flops of the tile and all 28,355 of the spine lie on one
chain each. Chains of an odd length end inverted, chains of an even length
do not, since each path holds an even number of inverters. The top run used
1.2 GB. Each chain compared its length plus 64 bits, 1,814 to 2,059 bits
on the core_clk chains and 3,532 on the APB chain.

A copy of the first routed tile netlist, ``build/srse_tile/final/srse_tile.v``
from a later tile run, with its clock tree and fillers, passed as well: 12 of
12 chains, with the same lengths, in 6 s of trace and 1 to 3 s of shift.

Faulty inputs
=============

Each faulty netlist is a copy made with ``tests/scan/mutate.py`` and run
alone. All four runs failed and exited with status 1.

===== ========================================== ===========================================
level fault                                      result
===== ========================================== ===========================================
tile  SI of ``g_lane[0].u_lane.collect[639]``    Chain 6 fails. The trace stops after 899
      cut, stage 900 of chain 6                  stages, 850 flops lie on no chain, and the
                                                 bench finds no length.
tile  SE of ``g_lane[0].u_lane.part_k1[154]``    Chain 2 fails. The trace passes, and 926 of
      tied low, stage 1,200 of chain 2           1,815 bits are wrong from cycle 1,749 on.
top   SI of ``u_xbar.engine_data[39]`` (chain    Chains 50 and 55 fail. Each ends on the
      50) and of a first-path store flop of      other's ``scan_out``, with 2,172 and 1,572
      ``g_engine[3]`` (chain 55) exchanged       stages, and neither port shows a length.
top   SE of the clock gate                       Chains 49 to 60 fail, with all 1,936 bits
      ``g_engine[0].u_engine.u_clock_gate``      of each wrong. The 1,539 flops and 12 clock
      tied low                                   gates behind it get no defined clock.
===== ========================================== ===========================================

The second and fourth faults leave every chain connection intact, so only
the simulation finds them.

Verilator
=========

The same bench was first built with Verilator 5.046 (``--binary --timing``,
``-j 2``) on the tile netlist. The build took 706 s (conversion 149 s, C++
542 s, 3.3 GB) and the run 3 s. Every chain failed with about half its
length, 854 to 895 stages for 1,749 and 1,750. Verilator evaluates the
kit's sequential UDP tables without non-blocking semantics, so a flop can
take its neighbour's new value at the same edge. A chain of four
``SDFHx1`` cells took the scan input into all four stages at one edge. The
four-state simulator keeps the kit's models unchanged and runs both levels
in 22 to 27 s, so the check uses it.

The routed netlists of commit 701cfc4 (tile run H, top run F), each after
its ECO stage, passed ``make scan-shift``: the tile's 21,269 scan flops on
12 chains of 1,772 and 1,773 stages, none off a chain or on two, and the
top's 64 chains, in 7 s of shift.

Routed netlists of commit e1840e2
=================================

``make scan-shift`` on the one-lane routed tile (run J) and the top of run
G: the 12 tile chains (1,401 and 1,402 flops) and the 64 top chains (48
through the tiles, 15 spine chains of 1,857 and 1,858, one apb_pclk chain
of 278) each shift their pattern through, ``SCAN PASS`` at both levels.
