..
   ===========================================================================
   top_timing.rst : placed setup slack of the top
   ===========================================================================

===============
Top setup slack
===============

Runs
====

The top is timed with the tiles as their SS views from the placed tile, so
its slack leaves out the paths inside the tiles.

======================== ========== ========== ============ ===========
run                      slack      TNS        spine cells  SLVT share
======================== ========== ========== ============ ===========
first RTL of the top     -144.9 ps  -27.8 ns   24,227 um2   7.4%
all repair moves         -3.3 ps    -6.1 ps    21,948 um2   17.0%
later RTL, same flow     -12.2 ps   -0.17 ns   20,839 um2   17.9%
later RTL, same flow     -37.1 ps   -1.33 ns   20,990 um2   16.6%
latest RTL, same flow    -9.6 ps    -0.27 ns   20,217 um2   16.9%
======================== ========== ========== ============ ===========

Worst paths
===========

The first run missed on CORDIC stages and the engines' products.

=================================================== ========== ===== =====
start and end registers                             slack      ends  depth
=================================================== ========== ===== =====
u_result.u_cordic.y to u_result.u_cordic.y          -144.9 ps  6     25
g_engine to g_engine                                -111.8 ps  685   22
u_result.u_cordic.x to u_result.u_cordic.y          -100.8 ps  22    23
u_sequencer.head to u_result.header_fields          -100.0 ps  5     21
u_core_reset_sync.stage2 to in_ready (port)         -59.9 ps   1     15
=================================================== ========== ===== =====

With all repair moves and the RTL of that run, three endpoints missed, all from
``g_engine[0].u_engine.data_word[129]`` and ``g_engine[2].u_engine.data_word[49]``
to ``u_power.lane_power`` (depth 24, worst -3.3 ps). ``in_ready`` is now
driven by the register ``u_ingress.ready_q`` and meets with 52.7 ps.
``res_valid`` still has a path from ``u_core_reset_sync.stage2``, which
meets with 98.8 ps.

On the RTL of the -37.1 ps run, 149 endpoints missed. The worst ran from
``g_engine[3].u_engine.run_report`` to ``g_engine[3].u_engine.u_divide_re.saturated``
(-37.1 ps, 144 endpoints in the engines): after a buffer to 48 loads it
passes 17 AO and OA cells in a row, a comparison chain of the divider's
saturation test in one stage. The rest were ``u_result.u_cordic`` stages
(-14.0 ps, depth 21). On the latest RTL, 65 endpoints miss, all inside the
engines (``g_engine`` to ``g_engine``, depth 21, worst -9.6 ps).
