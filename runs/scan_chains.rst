..
   ===========================================================================
   scan_chains.rst : scan chain stitching at both levels
   ===========================================================================

=============
Scan chains
=============

Stitching
=========

The chains are stitched by location after global placement. The tile has
12 chains of 1,749 and 1,750 flops on ``core_clk``. The top has 15 chains of
1,871 and 1,872 spine flops on ``core_clk`` and one chain of 276 flops on
``apb_pclk``. The four reset synchronizer flops of the top stay plain.

Functional timing of the scan ports
===================================

The first top placement after stitching missed by 300.0 ps (TNS -75.7 ns).
The worst paths ran from the tiles' ``scan_out`` pins to the top's
``scan_out`` ports on the north edge of the spine, and from the top's
``scan_in`` ports to the south tiles, through chains of up to eleven repair
buffers. Once the tiles drove their ``scan_out`` pins, these paths were
timed against the functional port budget of 407 ps, although ``scan_en`` is
0 in that mode and the chains carry no data.

Fix: the functional constraints of both levels take the paths from
``scan_in`` and to ``scan_out`` out of timing. Shift mode still times them
at 10 ns. The top then closed with +2.8 ps.

Slew at the tile's scan outputs
===============================

That run left 26 slew violations at the top, the worst 615.9 ps against
320 ps, all on ``scan_out[8]`` to ``scan_out[11]`` of the tiles. These
chains end in the north of the tile, and the last flop drove the long wire
to the pin in the south, so the tile's view gave the pin a weak drive.

Fix: each chain ends in a ``BUFx4`` placed next to its ``scan_out`` pin. The
next run had no slew violations at the top.

=================== ============ ============ ============
run                 tile WNS     top WNS      top slew
=================== ============ ============ ============
stitched            +21.0 ps     -300.0 ps    not read
scan ports false    +20.5 ps     +2.8 ps      26 violations
output buffers      +21.2 ps     +0.3 ps      none
=================== ============ ============ ============

Broken chain
============

A copy of the placed tile DEF without the ``SI`` connection of
``u_port.tr_data[243]`` was checked with ``make check-tile CHECK_DEF=...``.
The check failed, as it should, and make stopped with an error:

::

    info  chain lengths 1749 1750 1749 1750 1749 1750 14 1750 1749 1750 1749 1750
    FAIL  chains run from scan_in to scan_out (1 broken: {chain 6: 0 SI pins and 0 ports after 14 flops})
    FAIL  every scan flop on exactly one chain (1735 not)
    2 failed
