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
engine registers    the request reaches the tile pins 2 cycles   RTL only
                    after the engine's request register, and
                    the word that the tile returned is in the
                    engine's data register 10 cycles after it
result port         all 120 record beats equal the model's       RTL and netlists
=================== ============================================ ==============================

The tile pins are ports of the ``srse_tile`` instances, which keep their
names in a netlist of the top because the tile is a hard macro there. The
engines' request and data registers exist by name only in the RTL, so their
probe, ``tests/latency/engine_probe.sv``, is bound into ``srse_top`` from
the RTL's file list and is left out of a netlist's. It takes the tile of a
request from the slot rule of the specification, matches the request at
that tile's pins, follows the word that the tile returns, and looks for it
in the data register from 8 to 12 cycles after the request. In a netlist
the spine's share shows only through the records: a word paired with the
wrong request changes the profile, the peak or the phase of a record.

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
the four tiles (12 banks of 64 taps each) and 2,304 peak reads.

==================== =========== ========== ============ ========== ======== ======
design               simulator   tile pins  engine       records    run      result
==================== =========== ========== ============ ========== ======== ======
RTL                  Verilator   all 5      all 10       120 of 120 1 s      PASS
RTL                  four-state  all 5      all 10       120 of 120 1 s      PASS
synthesized netlists four-state  all 5      not visible  120 of 120 15-18 s  PASS
final netlists       four-state  all 5      not visible  120 of 120 26 s     PASS
final netlists H/F   four-state  all 5      not visible  120 of 120 30 s     PASS
==================== =========== ========== ============ ========== ======== ======

The Verilator build of the RTL takes 50 to 105 s with one or two jobs. The
netlist runs read ``build/srse_top/synth/srse_top.v`` (SHA-1 a6181e537a91)
with ``build/srse_tile/synth/srse_tile.v`` (ba439f3190fe), and copies of
``build/srse_top/final/srse_top.v`` (78f602cbb8cd) and
``build/srse_tile/final/srse_tile.v`` (51977743491d), each with the kit's
cell models and the SRAM models of ``sim/``. Every register of a netlist
starts unknown. The row "final netlists H/F" is ``make tap-latency
NETLIST=final`` on the routed netlists of commit 701cfc4 (tile run H, top
run F: 22f760b560bd and 0a4ffa52bd2f).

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

Limits
======

The 10-cycle interval is measured directly only on the RTL. A netlist keeps
neither the engines' request register nor their data register under a name
that the bench can use, so there the spine's five stages are held through
the records alone, which the extra crossbar stage above fails by all 120
beats.

A two-state build of both synthesized netlists in Verilator was stopped
after 22 minutes at 9.8 GB without finishing. The netlists therefore run in
the four-state simulator only, called from ``tools/fourstate.sh``, with the
kit's cell models unchanged.
