..
   ===========================================================================
   specification.rst : BUCKSAW-SRSE block specification
   ===========================================================================

==================================
BUCKSAW-SRSE block specification
==================================

.. sectnum::

Design
======

The SRS positioning estimator (SRSE) measures the uplink first path of up to
12 users on 32 receive antennas of a base-station radio. It takes the
frequency-domain SRS symbol from the FFT block, keeps one comb-4 offset,
removes the Zadoff-Chu base sequence, transforms every antenna's comb to a
1,024-tap delay profile, cuts one 64-tap window per user, cancels the
leakage between neighbouring cyclic shifts and reports one 10-beat record
per user and symbol.

The design has two levels. ``srse_tile`` is a hardened partition that serves
eight antennas. ``srse_top`` places four instances of it around the spine,
which holds the ingress router, the tap crossbar, four joint engines, the
symbol sequencer, the result formatter and the APB registers. Tile ``t``
holds antennas ``8t`` to ``8t+7``.

The bit-exact reference is the model in ``model/srse_model.py``. Every
width, rounding and saturation rule below is the model's, and every record
of the RTL must equal the model's record bit for bit.

Clocks, resets and modes
========================

The clocks are listed below. They are asynchronous to each other.

======== ========== ============================================
clock    period     use
======== ========== ============================================
core_clk 813.8 ps   everything but the APB registers (1.2288 GHz)
apb_pclk 10 ns      APB registers and the APB side of the crossing
======== ========== ============================================

The modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns,
``scan_en`` at 1).

Both resets are active low and are sampled by a two-stage synchronizer in
their own domain, for assertion as well as release. Every flip-flop behind
a reset therefore enters and leaves reset on a clock edge, and the clock of
a domain must run while its reset is asserted. Flip-flops use synchronous
reset, and datapath registers have none. While the core reset is asserted,
every clock gate is forced open so that gated units see it.

The table below gives each reset's effect and its minimum assertion time.
A reset shorter than the minimum has no defined effect.

============ ===================== =============================================================
reset        minimum low time      effect
============ ===================== =============================================================
core_rst_n   50 core_clk cycles    Every core-domain register and the tiles return to their reset
                                   state. The core's user table is cleared, so the core holds no
                                   committed table. Symbols in flight are lost and produce no
                                   record. Counters return to zero. ``in_ready`` and
                                   ``res_valid`` are low from the second core_clk edge after the
                                   pin falls (the third where the first edge misses the
                                   fall) until the third edge after it rises. The APB side
                                   clears its table-valid flag and sends the last committed
                                   table again once the core is out of reset.
apb_presetn  4 apb_pclk cycles     Every APB register returns to its reset value and any commit in
                                   progress is abandoned. ``apb_pready`` is low from the second
                                   apb_pclk edge after the pin falls (the third where the
                                   first edge misses the fall) until the third after it
                                   rises. The core keeps its table and goes on processing.
============ ===================== =============================================================

Each side of the commit crossing holds a two-flop copy of the other side's
synchronized reset. The core treats the commit request as low while its
copy shows the APB side in reset, so it takes a table only from a commit
that the APB side made after its own reset. The APB side takes no
acknowledge and no status from the core while its copy shows the core in
reset.

At power-on both resets must be asserted with both clocks running, and the
minimum low times count from then. The resets can be released in either
order. Until a reset has been sampled, the registers behind it and every
synchronizer hold random values, so a side must not leave reset before its
copy of the other side's reset is valid. A synchronizer output falls at
most 3 edges of its clock after its input, because the first edge can miss
the change, and rises on the second edge after it, which can come just over
one period after the change. The minimum low times are
derived below for the worst case, in which both pins fall together at an
arbitrary phase of both clocks.

========================= ================================== ==================================
step                      core_rst_n                         apb_presetn
========================= ================================== ==================================
other side's output low   3 apb_pclk edges, 30 ns            3 core_clk edges, 2.4 ns
own copy of it low        3 core_clk edges, 2.4 ns           3 apb_pclk edges, 30 ns
less own release delay    1 core_clk period, 0.8 ns          1 apb_pclk period, 10 ns
least low time            38.9 core_clk cycles, 31.6 ns      2.2 apb_pclk cycles, 22.4 ns
minimum                   50 core_clk cycles, 40.7 ns        4 apb_pclk cycles, 40 ns
========================= ================================== ==================================

The least low time is the sum of the first two rows less the third. The
core's 11 cycles of margin cover the wire delay of the crossing, up to one
core_clk period, and clock start-up. The APB reset is bound by a second
need. Its hand-shake registers must be cleared well before the core can see
the APB side released, so that the core never reads a request left from
before the reset. A pin low for 3 apb_pclk cycles clears them one cycle
before the release, and the minimum of 4 leaves a cycle of margin. The 50
core cycles also cover the earlier needs of the core reset: the
synchronizer (2), the tile's reset register (1), the clock-gate enable
register and latch (2), and the pipelines, which all clear in one edge once
their gate is open.

Interfaces
==========

The ports of ``srse_top`` are listed in the interface description
(*BUCKSAW-SRSE interface*, section Ports), which also gives the register
map and the record format. Every data port is registered at the pin.

Tile ports
----------

Every tile input except ``core_clk`` and ``scan_en`` is captured by a
flip-flop next to its pin, and every output is driven by one. All tile pins
are on the tile's east edge.

========== ===== ===== ==========================================================
port       dir   width use
========== ===== ===== ==========================================================
core_clk   in    1     core clock
core_rst_n in    1     synchronous reset, active low, from the spine's register
gw_valid   in    1     grid word valid, at most one in four cycles
gw_set     in    1     grid set to write
gw_addr    in    11    antenna (bits 10:8, tile-local) and word (bits 7:0)
gw_data    in    128   four raw REs, RE ``j`` in bits ``32j+31:32j``
tr_req     in    1     tap read request
tr_peak    in    1     read the user's peak vector in place of a tap word
tr_user    in    4     user (tap bank)
tr_tap     in    6     tap within the window
tr_valid   out   1     read data valid, exactly five cycles after tr_req
tr_data    out   256   eight antennas, antenna ``i`` in bits ``32i+31:32i``
cor_valid  in    1     correction or peak-capture word valid
cor_data   in    48    correction or peak-capture word, kind in bits 47:46
cfg_valid  in    1     configuration write valid
cfg_set    in    1     configuration context (follows the grid set)
cfg_addr   in    4     configuration item
cfg_data   in    11    configuration value, user active in bit 10
ctl_start  in    1     start transform and window cut of grid set ``ctl_set``, at
                       the earliest in the cycle after the set's last grid word
ctl_set    in    1     grid set for ``ctl_start``
ctl_done   out   1     one-cycle pulse when the window cut is written
ctl_idle   out   1     correction queue and correction pipeline empty
scan_en    in    1     scan enable
scan_in    in    12    scan chain inputs
scan_out   out   12    scan chain outputs (tied low in RTL)
========== ===== ===== ==========================================================

A complex value is 32 bits with the signed 16-bit real part in bits 15:0 and
the imaginary part in bits 31:16. This holds for ingress REs, grid words,
tap words and peak vectors.

The configuration items are written per symbol, into the context that
``cfg_set`` names, before the symbol's first grid word reaches the tile.

======== ============================================================
cfg_addr cfg_data
======== ============================================================
0        root ``q`` in bits 9:0
1 to 12  user ``cfg_addr-1``: active in bit 10, window start in bits 9:0
======== ============================================================

The correction bus carries two kinds of word, told apart by bits 47:46.

============ ============================================================================
bits 47:46   fields
============ ============================================================================
01 capture   user ``v`` in 3:0, peak tap ``p`` in 9:4
10 correct   target user ``u`` in 3:0, tap ``k`` in 9:4, source user ``v`` in 13:10,
             lambda real part in 29:14, lambda imaginary part in 45:30
============ ============================================================================

A tap gets at most one correction word between drains. A second word for
the same tap within 10 cycles of the first would read the tap before the
first is written, so that input is forbidden rather than defined.

Data flow
=========

Ingress and router
------------------

A symbol arrives as 26,112 beats of 128 bits. Beat ``b`` carries REs ``4g``
to ``4g+3`` of antenna ``b mod 32``, where ``g = b div 32`` runs from 0 to
815, and ``in_first`` marks beat 0. The router keeps RE ``4g + c`` of every
beat, where ``c`` is the symbol's comb offset, so antenna ``a`` keeps the
comb values ``X_a[n]``, ``n = g``, for ``n`` from 0 to 815.

The router holds a four-RE register for each antenna. When the fourth RE
of a word arrives (``n mod 4 = 3``), the word (``n div 4``, 0 to 203) is
complete and is sent to the owning tile as ``gw_data`` with the comb values
``X_a[4w+j]`` in slot ``j``. The eight words of one tile complete in eight
consecutive beats. The router sends them at one in four cycles per tile, in
antenna order, so the eighth waits 21 cycles and leaves 11 cycles before its
antenna's next RE can arrive.

De-spread
---------

The tile multiplies each comb value by the conjugate of the Zadoff-Chu base
sequence of prime length 811 and root ``q``, extended cyclically to 816:

* ``m = n mod 811``
* ``p = (q * m * (m + 1) / 2) mod 811``
* ``theta = ((p * 5295891) + 32768) >> 16``, a 16-bit binary angle
  (65,536 is one turn), which is ``2 pi p / 811``

The product ``X * exp(+j theta)`` is formed by a rotation CORDIC:

1. ``x = I << 2`` and ``y = Q << 2`` as 21-bit signed values.
2. ``s = ((theta + 8192) >> 14) mod 4`` and ``z = theta - 16384 s`` as a
   signed value in -8,192 to 8,191. The pair is turned by ``s`` quarter
   turns: (x, y), (-y, x), (-x, -y) or (y, -x) for ``s`` = 0 to 3.
3. For ``i`` from 0 to 13: where ``z >= 0``, ``x, y, z = x - (y >>> i),
   y + (x >>> i), z - A[i]``; otherwise ``x + (y >>> i), y - (x >>> i),
   z + A[i]``. Shifts are arithmetic.
4. ``I' = sat16((x + 4) >>> 3)`` and ``Q' = sat16((y + 4) >>> 3)``.

``A`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1,
which is ``round(atan(2^-i) * 65536 / (2 pi))``. ``sat16`` clamps to
-32,768 to 32,767. The CORDIC's gain of 1.6468 makes the de-spread gain
0.8234. The tile de-spreads one RE per cycle and writes the word to grid
bank (set, antenna) at its word address.

Inverse transform
-----------------

Each antenna's grid ``x[n]``, ``n`` = 0 to 1,023, is ``X'[n]`` for ``n`` <
816 and zero above. Words 204 to 255 are supplied as zeros by the first
pass, which does not read them, because the bank still holds the output of
an earlier symbol there.

The transform is a radix-4 decimation-in-frequency inverse FFT in five
passes, in place. Pass ``s`` (0 to 4) has stride ``L = 4^(4-s)`` (256, 64,
16, 4, 1). For each block base ``b`` (a multiple of ``4L``) and each ``n``
below ``L``, the inputs ``a_m = x[b + n + mL]``, ``m`` = 0 to 3, give

* ``y0 = a0 + a1 + a2 + a3``
* ``y1 = a0 + j a1 - a2 - j a3``
* ``y2 = a0 - a1 + a2 - a3``
* ``y3 = a0 - j a1 - a2 + j a3``

Each part is scaled as ``sat16((y + 2) >>> 2)``. Output ``k`` is then
multiplied by the twiddle ``W^e``, ``e = (n k 256 / L) mod 1024``, and
written to ``x[b + n + kL]``. For ``k = 0`` no multiply takes place. The
multiply of ``(r + j i)`` by ``(c + j d)`` is

* ``re = sat16((r c - i d + 16384) >>> 15)``
* ``im = sat16((r d + i c + 16384) >>> 15)``

with ``c = C[e]`` and ``d = S[e]``. The table holds
``Q[e] = round(32767 cos(2 pi e / 1024))`` for ``e`` = 0 to 256. The full
circle follows from it exactly: for ``e`` in quadrant ``h = e div 256`` and
``r = e mod 256``, (C, S) is (Q[r], Q[256-r]), (-Q[256-r], Q[r]),
(-Q[r], -Q[256-r]) or (Q[256-r], -Q[r]) for ``h`` = 0 to 3.

After the fifth pass, tap ``k`` of the delay profile stands at position
``rev(k)``, the five base-4 digits of ``k`` reversed, which is word
``rev(k) div 4``, slot ``rev(k) mod 4``.

Each tile has ``LANES`` transform lanes (range 1 to 2), and is built with
one. The one lane serves all eight antennas and so reads and writes all 16
grid banks. With two lanes, lane 0 serves antennas 0 to 3 and lane 1
antennas 4 to 7. A lane
takes two antennas at a time and alternates between their banks, reading
one and writing the other in every cycle, so each single-port bank is busy
every cycle. One butterfly of four words takes four reads and four writes.

Window cut
----------

User ``u``'s window starts at
``start_u = (P[cs_u] - pre) mod 1024``, with ``P`` = 0, 85, 171, 256, 341,
427, 512, 597, 683, 768, 853, 939 (``round(cs * 1024 / 12)``) and ``pre``
the configured pre-cursor offset. Window tap ``i`` (0 to 63) is delay tap
``(start_u + i) mod 1024``. The window cut reads the eight grid banks of the
set in parallel and writes one tap word per cycle, holding the tap of all
eight antennas, to tap bank ``u`` at address ``i``. Each antenna's tap is
registered once between its two grid banks on its way to the tap banks. Inactive users are
skipped. ``Z_u[a][i]`` names the tap of antenna ``a`` in that word.

Leakage loop
------------

The loop runs the configured number of iterations (0 to 3). Each iteration
has a profile pass, a peak capture and a least-squares (LS) pass.

**Profile.** ``P_v[i] = sum over a of (re^2 + im^2)`` of ``Z_v[a][i]``, exact
in 37 bits. The peak ``p_v`` is the lowest ``i`` at which ``P_v[i]`` is
largest.

**Peak capture.** Every tile copies ``x_v[a] = Z_v[a][p_v]`` of each active
user into word ``v``, slot 0, of grid bank ``a`` of the symbol's set. These
peak vectors stay fixed for the iteration even where a peak lies in a zone
that the LS pass corrects.

**Neighbours.** For an active user ``v``, the upper neighbour is the active
user ``u != v`` with the smallest ``(cs_u - cs_v) mod 12`` above zero, and
the lower neighbour the one with the smallest ``(cs_v - cs_u) mod 12``
above zero; ties go to the lower user index. A user with no such user has
no neighbour on that side. Users that share ``v``'s shift are never its
neighbours.

**LS pass.** Every active user ``t`` is corrected in taps 0 to 7 from its
lower neighbour and in taps 56 to 63 from its upper neighbour. With
distinct shifts this is the same as correcting, for each active ``v``, its
upper neighbour's taps 0 to 7 and its lower neighbour's taps 56 to 63.
Where users share a shift, only the neighbour chosen by the rule above
corrects. For each target (user ``t``, tap ``k``) and its source ``v``:

* ``den = sum over a of |x_v[a]|^2`` (37 bits, unsigned)
* ``num = sum over a of Z_t[a][k] conj(x_v[a])``, both parts 38-bit signed
* ``lambda`` = each part of ``num`` divided by ``den`` in Q1.14, rounded
  half away from zero and saturated:
  ``|q| = min(32767, floor((|num| * 2^15 + den) / (2 den)))``, with the sign
  of ``num``; ``lambda = 0`` where ``den = 0``
* for every antenna, ``c = lambda x_v[a]`` with
  ``c_re = (l_re x_re - l_im x_im + 8192) >>> 14`` and
  ``c_im = (l_re x_im + l_im x_re + 8192) >>> 14``, then
  ``Z_t[a][k] = sat16(Z_t[a][k] - c)`` in each part

Each tap is the target of exactly one lambda: taps 0 to 7 of ``t`` belong to
``t``'s lower neighbour and taps 56 to 63 to its upper neighbour. Every
``num`` reads its target before the correction is applied, and every
correction uses the captured peak vector, so the result does not depend on
the order in which corrections land.

Report
------

After the last iteration a final profile pass gives, for each active user:

================ =============================================================
figure           definition
================ =============================================================
peak tap         ``p``, as in the profile pass
noise floor      ``N = (sum of P[i] for i = 32 to 63) >> 5``
threshold        ``T = (N * thr) >> 4``, ``thr`` the configured Q4.4 value
guard            ``G = N + ((5 P[p]) >> 6)``
first path       ``f``, the lowest ``i`` with ``P[i] > T``, ``P[i] >= G``,
                 ``P[i] > P[i-1]`` (where ``i > 0``) and ``P[i] >= P[i+1]``
                 (where ``i < 63``); ``p`` if none
detected         ``P[p] > T``
fraction         ``delta`` below, signed Q1.7 taps
integer delay    ``(start_u + f) mod 1024``
peak power       ``P[p] >> 5``, the mean over the 32 antennas, 32 bits
noise power      ``N >> 5``, 32 bits
phase            ``phi_a`` of ``Z_u[a][f]`` for each antenna, below
================ =============================================================

The first path is the earliest local maximum of the profile that clears the
threshold and whose excess over the noise floor reaches 5/64 of the peak
power, 11.1 dB below it. The comb fills 816 of the 1,024 points without a
taper, so every path has sinc side lobes, the first at -13 dB, and a strong
path lifts the lobes ahead of it above any threshold set against the noise.
No sampled side lobe is a local maximum within 15.1 dB of the largest sample
of its path. With noise at an SNR of -10 dB per RE (``20 log10(A/s)``, with
path amplitude ``A`` and noise deviation ``s`` in I and in Q), the excess of
such maxima stayed 12.9 dB or more below the peak in 6,000 simulated users.

An earlier, weaker path is therefore found where its largest sample is a
local maximum above ``T`` and ``G``. Since a path samples at most 2.4 dB
below its own level, one up to 8.7 dB below the strongest path meets this at
any delay, and one between 8.7 and 11.1 dB below only near a whole tap.
Closer than about 2.5 taps ahead of the stronger path, the stronger main lobe
can leave the earlier path no local maximum. A path in taps 32 to 63 raises
``N``, and with it ``T`` and ``G``, and can hide an earlier path.

The fraction is the vertex of a parabola through ``P[f-1]``, ``P[f]`` and
``P[f+1]``. With ``num = P[f+1] - P[f-1]`` and
``den = 2 (2 P[f] - P[f-1] - P[f+1])``, ``delta`` is 0 where ``f`` is 0 or
63 or ``den <= 0``, and otherwise
``|delta| = min(64, floor((|num| * 256 + den) / (2 den)))`` with the sign of
``num``.

The phase is a 16-bit binary angle from a vectoring CORDIC on the tap
``(I, Q)``:

1. ``x = I << 2`` and ``y = Q << 2`` as 21-bit signed values, ``z = 0``.
2. Where ``x < 0``: ``x, y = -x, -y`` and ``z = 32768``.
3. For ``i`` from 0 to 13: where ``y >= 0``, ``x, y, z = x + (y >>> i),
   y - (x >>> i), z + A[i]``; otherwise ``x - (y >>> i), y + (x >>> i),
   z - A[i]``.
4. ``phi = z mod 65536``.

Symbols and grid sets
=====================

Each tile has two grid sets of eight banks. A set is claimed by the
``in_first`` beat of a symbol and stays busy until the symbol's last record
beat has been accepted, because the leakage loop keeps its peak vectors
there. The twelve tap banks of every tile are claimed the same way by the
window cut and freed with the set.

================================ ===================================================================
case                             outcome
================================ ===================================================================
normal symbol                    final at its 26,112th beat. Its set is processed once the
                                 tap banks are free, and freed after its last record beat.
symbol with no active user       final at its 26,112th beat, and its set is freed then. It
                                 produces no record and counts as done.
symbol cut short                 an ``in_first`` before its 26,112th beat drops it. Its set is
                                 freed at once and the drop is counted. The new ``in_first``
                                 claims a set as usual. A final symbol with an active user is
                                 not touched, and its grid words still in the router are written.
beat after the final beat        a beat without ``in_first`` after a symbol is final, or before
                                 any ``in_first`` since reset, is accepted, discarded and counted.
                                 It touches no set.
no free set at ``in_first``      ``in_ready`` is low while no symbol is open and no set is free.
================================ ===================================================================

A symbol is open from its ``in_first`` until its 26,112th beat. The
registered ``in_ready`` is high when the core is out of reset and either a
symbol is open or a set is free. The configuration (user table, comb
offset, root, pre-cursor offset, threshold, iteration count) is captured at
``in_first`` and travels with the symbol. Each tile keeps two configuration
contexts, one for each grid set. Records leave in symbol order and, within
a symbol, in ascending user index.

Tap read path
=============

An engine's read of a tap word takes exactly 10 cycles from the engine's
request register to its data register, for every tile and bank. The spine
owns five stages (crossbar request, spine edge register on the request side,
spine edge register and crossbar return on the data side, engine data
register) and the tile owns five (input register, bank address register,
SRAM access, bank multiplexer register, output register).

The crossbar is time-division. A free-running two-bit slot counter runs in
the spine. A request held in engine ``e``'s request register while the slot
is ``s`` goes to tile ``(e + s) mod 4``. No two engines meet at a tile, so
the latency never varies, and because eight cycles separate the crossbar's
request and return stages the return uses the same slot mapping. An
assertion in ``srse_xbar`` checks the latency of every read.

A tap read (``tr_peak`` low) returns tap bank ``tr_user`` at ``tr_tap``. A
peak read (``tr_peak`` high) returns ``x_v`` for the tile's eight antennas
from the grid set. Reads have priority over corrections. A tile applies a
correction in cycles that carry no read to the banks it needs.

Tile control
============

The sequencer drives the phases of a symbol in order:

1. When the symbol is final, its grid words have left the router and the tap
   banks are free, ``ctl_start`` starts the transform and window cut of its
   set in every tile. The sequencer waits for ``ctl_done`` from all four.
2. For each iteration: a profile pass in the engines, one capture word per
   active user on the correction bus, the drain below, an LS pass with its
   correction words, and the drain below.
3. A final profile pass, the phases and the records.

**Drain.** A tile's ``ctl_idle`` is high only when its correction queue is
empty and no correction is in its read-modify-write pipeline. The
sequencer waits until every engine reports its last correction word sent,
then for the fixed delay from the spine's correction register to the tile's
queue (4 cycles) and the return delay of ``ctl_idle`` (tile output register
and spine edge register), then until ``ctl_idle`` is high at every tile. The same
rule follows peak capture. The correction queue holds 16 words, and an
assertion in the tile checks that it never overflows.

Spine units
===========

The spine's units and the signals between them are listed below. All run
on core_clk except ``srse_apb_regs`` and the APB side of ``srse_cfg_cdc``.

============== ==============================================================
unit           function
============== ==============================================================
srse_ingress   router, set ownership, configuration writes to the tiles,
               grid-write pipeline to each tile, counters
srse_sequencer symbol queue, tile phases, drain, set release
srse_engine    profile pass, peak, LS lambdas, first path and fraction
srse_xbar      time-division tap crossbar and the spine edge registers
srse_result    phase CORDIC, record assembly, result port
srse_apb_regs  APB registers, shadow and transmit table, interrupt
srse_cfg_cdc   four-phase commit to the core, status back to APB
============== ==============================================================

The router and the sequencer meet at the interface below.

============== ===== ====================================================================
signal         dir   use
============== ===== ====================================================================
sym_valid      out   one-cycle pulse: a symbol with an active user is final and its
                     last grid word has left the router
sym_set        out   the symbol's grid set
sym_info       out   ``symbol_t``: the table captured at ``in_first`` and the symbol number
set_release    in    two bits, one-cycle pulse per set when its last record beat is
                     accepted
============== ===== ====================================================================

The router owns the two set-busy flags. It sets one at ``in_first``, and
clears it on a drop, at the final beat of a symbol with no active user, or
on ``set_release``. At ``in_first`` it writes the 13 configuration items of
the symbol to the context ``cfg_set`` of every tile, one a cycle, with the
window start of each user computed from its shift and the pre-cursor
offset. The sequencer holds up to two symbols in arrival order.

The commit crossing gives the router ``table_t`` and a valid flag, both
stable between commits. The DONE, DROPPED and DISCARDED counters are kept
in the router and sent to the APB side by the status hand-shake.

Schedule
========

The table below counts cycles from the last beat of a symbol to its last
record beat, with 12 users, three iterations and no stall at the result
port. The model's schedule (``model/srse_model.py``, ``schedule()``) gives
the figures, and the workload run measures the same interval as
``symbol_cycles``.

=================== ========================================== ========== ==========
phase               work                                       LANES = 2  LANES = 1
=================== ========================================== ========== ==========
router drain        last word into the grid bank               51         51
transform           8 antennas, 5 passes of 256 words          5,283      10,563
window              12 users x 64 taps                         777        777
leakage loop        3 x (profile 786, capture 26, LS 1,585)    7,191      7,191
report              final profile and search, phases, records  1,345      1,345
total               limit 16,000 and 22,000                    14,647     19,927
=================== ========================================== ========== ==========

The report pass reads taps 0 to 31 of every user a second time for the
first-path search, which adds 384 cycles in each engine. Both totals lie at
least 5% below their limits (15,200 and 20,900). The tile is built with one
lane, and the workload run measures 19,812 cycles (9.9% below 22,000); at
two lanes it measures 14,692.

Sizing
======

The tile is built with one transform lane. The first synthesis counts were
99,503 cells at one lane and 122,063 at two, and the tile frozen at two
lanes had 101,908, against the requirements' estimate of 62,000. One lane
comes nearest that estimate, meets its own schedule limit of 22,000 cycles,
and makes the tile smaller, which serves the die cost that sets the 66%
utilization. At one lane the tile synthesizes to 78,478 cells (16,813
registers), and that count replaces the estimate as the tile's planned
size.

The spine synthesizes to 105,017 cells, against the requirements' estimate
of 36,000 and the 72,000 planned for the top level. Sign-off's size check
counts 104,760 of them, buffers and ties aside, which leaves 3,240 cells
under its bar of 1.5 times the plan (108,000). Each joint engine takes
about 20,000 cells (its eight-lane power unit about 5,900, the numerator
3,000 and the first-path store with its search 4,100), the router about
12,500, the result formatter 6,400 and the crossbar 6,500.

Power
=====

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 0.5% inside the tile, from its M6 supply pins, and 2.5% at
the top, from the bumps to the tile pins. The top's feed dominates because
each tile draws about 108 mW in macros alone (16 x 4.5 mW and 12 x 3 mW)
plus its logic over about 0.083 mm2. Each bump is modelled as source points
on the M9 straps under its 16 um pad, with each rail's bumps on a 50 um
grid.

Floorplan
=========

The floorplan is given in *BUCKSAW-SRSE floorplan*, with every macro's
position and every channel width.

RTL freeze
==========

The RTL is frozen again at the commit that carries this section, with the
tile at one transform lane. The freeze follows the whole sign-off runs of
the first full pass and the changes they asked for: one lane (section
Sizing), and the commit hand-shake that takes the other side's levels only
while it sees that side out of reset (section Clocks, resets and modes;
gate-level runs of the routed top from random start states), and a copy
of the table's threshold in each engine (routed top paths of -63 to -105
ps from the sequencer's queue through the threshold product). An earlier
freeze at two lanes had added the window cut's register between each
antenna's banks, a copy of the processed set per antenna, and the tile's
configuration and correction ports narrowed to the bits the tile reads.
From here on, an RTL change needs a reason from a report, a review or a
failing test, and code coverage runs in continuous integration.

At freeze the tile synthesizes to 78,478 cells (16,813 registers). The
tile's outline is sized from its scan netlist at 66% in the specification's
measure of utilization (cell, tap and macro area over the core), with 7%
of growth for repair, and lowered from square until its channels fit
(*BUCKSAW-SRSE floorplan*, section Outline).

=============================== ============= ===============================================
figure                          value         source
=============================== ============= ===============================================
macro area                      41,144.9 um2  16 grid and 12 tap banks
cell area, scan netlist         12,587.2 um2  after the scan swap
core area at 66%                82,747 um2    (41,144.9 + 1.07 x 12,587.2) / 0.66
outline                         292.464 x     height 131 rows of 2.16 um, width on the
                                282.96 um     0.054 um site
die area                        82,755.6 um2
cell area, routed               14,361.8 um2  with the clock tree, 6,477 hold buffers and
                                              repair, fillers and taps aside
taps                            301.7 um2     10,346 tap and end cells
utilization, routed             67.44%        (41,144.9 + 14,361.8 + 301.7) / 82,755.6
=============================== ============= ===============================================

The outline of 292.464 x 282.96 um (82,755.6 um2) is a goal of the tile's
limits (``die_area_um2``), and every layout of the tile is built at it as
constants. The floorplan stops when the scan netlist no longer fits it at
66% with 7% of growth.
