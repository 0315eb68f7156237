..
   ===========================================================================
   tap_latency.rst : tap read latency at the top level
   ===========================================================================

========================
Tap read latency runs
========================

Method
======

The specification (*BUCKSAW-SRSE block specification*, section Tap read
path) gives every tap read exactly 10 cycles from the engine's request
register to its data register, five of them in the spine and five in the
tile. ``tests/latency/tb_tap_latency.sv`` runs ``srse_top`` on one symbol of
the workload case (12 users on shifts 0 to 11, three iterations), which
makes the engines read every tap of every tap bank of every tile in four
profile passes, the LS target taps and the peak vectors in three LS passes,
and the first-path words at the report. The bench issues no read itself.
It measures the reads that the design makes, at three places.

=================== ============================================ ==============================
place               what is checked                              design
=================== ============================================ ==============================
tile pins           ``tr_valid`` exactly 5 cycles after          RTL and netlists
                    ``tr_req``, no data without a request, and
                    ``tr_data`` equal to the model's bank word
engine registers    the request reaches the tile pins 2 cycles   RTL and netlists
                    after the engine's request register, and
                    the word that the tile returned is in the
                    engine's data register 10 cycles after it
result port         all 120 record beats equal the model's       RTL and netlists
=================== ============================================ ==============================

The tile pins are ports of the ``srse_tile`` instances, which keep their
names in a netlist of the top because the tile is a hard macro there. The
engine probe, ``tests/latency/engine_probe.sv``, takes the tile of a
request from the slot rule of the specification, matches the request at
that tile's pins, follows the word that the tile returns, and looks for it
in the data register from 8 to 12 cycles after the request. It also checks
that the slot counter advances by one every cycle. Each read is counted by
tile, by bank (the peak reads in a column of their own) and by the number
of engines that requested in the same cycle, so the reads that meet three
others in the crossbar are seen apart from those that meet none.

A bind connects the probe. On the RTL it is ``tests/latency/rtl_bind.sv``,
which names the engines' ports and ``data_word``. A flat netlist of the top
keeps each register's RTL name on its flops (for example
``g_engine[1].u_engine.u_read_issue.read_req$_DFF_P_``), so
``tests/latency/engine_flops.py`` writes the bind from the top netlist at
every run. It looks up these register bits:

====== ============ ========================================================
bits   read as      register
====== ============ ========================================================
2      inverted QN  ``slot`` of ``u_xbar``
12     inverted QN  ``read_req``, ``read_peak``, ``read_user`` and ``read_tap``
                    of ``g_engine[e].u_engine.u_read_issue``, each engine
256    QN           ``data_inverse`` of ``g_engine[e].u_engine``, each engine
====== ============ ========================================================

The kit's flops (``DFFHQN`` after synthesis, ``SDFH`` after scan insertion)
have only an inverted output, and synthesis keeps every register at the
polarity of the RTL. The data register holds the complement of the
returned word, so its ``QN`` is the word itself. Every one of the 1,074
bits must be found on exactly one such flop, or the run fails before the
simulator starts.

The expected bank words come from the model, ``tests/latency/gen_reads.py``,
which also checks that the model's records equal the case's ``s0.exp``. The
window cut gives bank state 0 and the LS pass of iteration ``k`` gives state
``k + 1``. The bench counts the correction words that cross each tile's
``cor_data`` pins, so a tap read is held against the state numbered by the
corrections that its tap has had. A capture word copies the tap's present
state as the expected peak vector. Each tap bank is one 64 x 256 macro, so
a tap has one word, holding all eight antennas of the tile.

The design's own assertions are off in every run, including the one in
``srse_xbar`` that checks the same interval, so that the RTL and the
netlists are judged by the bench's checks alone.

Results
=======

::

    tests/latency/run.sh                                   RTL, Verilator, random start
    FOUR_STATE=1 tests/latency/run.sh                      RTL, four states
    NETLIST=1 tests/latency/run.sh                         synthesized netlists, four states
    NETLIST=1 TOP_NETLIST=... TILE_NETLIST=... tests/latency/run.sh

Each run checks 16,944 reads: 14,640 tap reads over all 3,072 bank words of
the four tiles (12 banks of 64 taps each) and 2,304 peak reads. The runs
with the netlist probe gave the following results.

==================== =========== ========== ============ ========== ======== ======
design               simulator   tile pins  engine       records    run      result
==================== =========== ========== ============ ========== ======== ======
RTL                  Verilator   all 5      all 10       120 of 120 1 s      PASS
RTL                  four-state  all 5      all 10       120 of 120 2 s      PASS
synthesized netlists four-state  all 5      all 10       120 of 120 21 s     PASS
routed, two lanes    four-state  all 5      all 10       120 of 120 26 s     PASS
==================== =========== ========== ============ ========== ======== ======

The Verilator build of the RTL took 62 s with two jobs. The synthesized
netlists are copies of ``build/srse_top/synth/srse_top.v`` (SHA-1
99b3d0ea9fa6) and ``build/srse_tile/synth/srse_tile.v`` (7fcd70fe1151) at
one lane. The routed netlists ("routed, two lanes") are the earlier
two-lane ones of commit 701cfc4, the top of run F (22f760b560bd) with the
tile of run H (0a4ffa52bd2f), since the routed netlists at one lane were
not yet built. Their ports and engines are those of the present RTL, and
the lane count does not change a tile's words. Writing the bind from the
routed top took under a second. Every register of a netlist starts unknown.

In the routed netlists every tile and bank shows 10 cycles on every read.
The table gives the reads of each bank, all of which were in the data
register exactly 10 cycles after the request register and nowhere else
from 8 to 12 cycles.

======== ========== ========== ========== ==========
bank     tile 0     tile 1     tile 2     tile 3
======== ========== ========== ========== ==========
0 to 11  305 each   305 each   305 each   305 each
peak     576        576        576        576
cycles   10         10         10         10
======== ========== ========== ========== ==========

Of the 16,944 reads, 16,760 were issued in a cycle in which all four
engines requested, 117 with three, 36 with two and 31 alone, and each group
held 10 cycles throughout. The run printed::

    1074 register bits of the engines and crossbar bound
    tile pin latency 5 cycles: 16944 reads
    engine side: 16944 reads, 0 never in the data register, 0 there at several offsets
    request register to data register 10 cycles: 16944 reads
    engine tile 0 bank  0   305 reads   305 held, offsets 10 to 10
    engine tile 0 peak      576 reads   576 held, offsets 10 to 10
    engine tile 3 bank 11   305 reads   305 held, offsets 10 to 10
    engine reads with 1 engines requesting: 31, 31 held at 10 cycles
    engine reads with 4 engines requesting: 16760, 16760 held at 10 cycles
    result beats 120 of 120
    failed checks: tile timing 0, tile data 0, engine timing 0, records 0, other 0
    LATENCY PASS

Earlier runs, before the netlist probe, checked the netlists at the tile
pins and the records alone.

==================== =========== ========== ============ ========== ======== ======
design               simulator   tile pins  engine       records    run      result
==================== =========== ========== ============ ========== ======== ======
synthesized netlists four-state  all 5      not visible  120 of 120 15-18 s  PASS
final netlists       four-state  all 5      not visible  120 of 120 26 s     PASS
final netlists H/F   four-state  all 5      not visible  120 of 120 30 s     PASS
==================== =========== ========== ============ ========== ======== ======

Those runs read ``build/srse_top/synth/srse_top.v`` (a6181e537a91) with
``build/srse_tile/synth/srse_tile.v`` (ba439f3190fe), and copies of
``build/srse_top/final/srse_top.v`` (78f602cbb8cd) and
``build/srse_tile/final/srse_tile.v`` (51977743491d). The row "final
netlists H/F" is ``make tap-latency NETLIST=final`` on the routed netlists
of commit 701cfc4 (top 22f760b560bd, tile 0a4ffa52bd2f).

Bad inputs
==========

Two changed copies of RTL units were run through ``REPLACE``, each adding one
register stage to the read path.

================================ ========== ================= ============ ======= ======
copy                             tile pins  request to pins   engine       records result
================================ ========== ================= ============ ======= ======
``srse_xbar``, request side      all 5      3 cycles          16,932 never 120     FAIL
                                                              held         wrong
``srse_tile_port``, output       all 6      2 cycles          16,932 never 120     FAIL
                                                              held         wrong
================================ ========== ================= ============ ======= ======

With the extra crossbar stage the tile pins still show 5 cycles, since the
tile is unchanged, but every request reaches them after 3 cycles, and the
returned word lands in another engine, because the return stage now sees the
next slot. The engines then form wrong lambdas, so 4,264 later tap reads
also differ from the model's banks, and every record beat differs. The
extra tile stage gives 6 cycles at the tile pins and the same loss at the
engines. In both, 12 reads met an equal word in the data register by
chance.

Three changed copies of the routed top of 701cfc4 were run with its tile,
each described below the table.

========= ========== ============== ============ ======= ========= ======
copy      tile pins  engine         tile data    records run       result
========= ========== ============== ============ ======= ========= ======
held      all 5      2,562 never    3,728 wrong  none    817 s     FAIL
                     held
early     all 5      4,236 at 9     1,280 wrong  37      42 s      FAIL
                     cycles                      wrong
renamed   not run    not run        not run      not run under 1 s FAIL
========= ========== ============== ============ ======= ========= ======

In the copy "held" the crossbar return flop ``u_xbar.engine_data[293]`` has
its ``D`` tied to its own value through an added inverter, so bit 37 of
engine 1's return stays unknown. The first failure, at cycle 32,990, is
engine 1's read of user 1 tap 32 not in the data register 10 cycles later,
while every read still takes 5 cycles at the tile pins. The unknown bit
then reaches the banks through engine 1's corrections, 3,728 tile data and
318,074 other checks fail, and no record leaves before the time-out.
In the copy "early" all 256 bits of engine 1's data register take the input
of the crossbar return register through an inverter, which removes one
spine stage. Every read of engine 1 (banks 1, 5 and 9 of each tile and a
quarter of the peak reads) arrives after 9 cycles, and the other three
engines keep 10::

    engine tile 0 bank  1   305 reads     0 held, offsets 9 to 9
    engine tile 0 bank  2   305 reads   305 held, offsets 10 to 10
    engine tile 0 peak      576 reads   432 held, offsets 9 to 10
    request register to data register 9 cycles: 4236 reads
    failed checks: tile timing 0, tile data 1280, engine timing 4236, records 37, other 0

In the copy "renamed" the flop ``g_engine[2].u_engine.data_inverse[100]``
lost its index::

    missing or unusable register g_engine[2].u_engine.data_inverse[100]: 0 flops
    1 of 1074 register bits not found in .../srse_top_renamed.v
    FAIL  tap latency netlist-fourstate: engine registers not found

Limits
======

The routed netlists at one lane were not run here. ``make tap-latency
NETLIST=final``, run with ``BUILD`` set to a folder that held the two-lane
pair, passed in 23 s, and needs no change for the new pair. The probe reads
the engines' registers by name, so it depends on synthesis keeping every
register under its RTL name and polarity.

A two-state build of both synthesized netlists in Verilator was stopped
after 22 minutes at 9.8 GB without finishing. The netlists therefore run in
the four-state simulator only, called from ``tools/fourstate.sh``, with the
kit's cell models unchanged.

One-lane routed netlists, commit e1840e2
=========================================

``make tap-latency NETLIST=final`` on the routed top of run G (netlist
``3fa04d87810b``) with the routed tile of run J (``04481e0e535e``) linked
into all four instances, in the four-state simulator, passed in 33 s:
16,944 reads, every bank of every tile 305 reads and the peak 576, all at
exactly 10 cycles from the engine's request register to its data
register, and 5 at the tile pins.

::

    engine tile 3 bank 11   305 reads   305 held, offsets 10 to 10
    engine tile 3 peak      576 reads   576 held, offsets 10 to 10
    engine reads with 4 engines requesting: 16760, 16760 held at 10 cycles
    result beats 120 of 120
    failed checks: tile timing 0, tile data 0, engine timing 0, records 0, other 0
    LATENCY PASS
