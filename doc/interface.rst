..
   ===========================================================================
   interface.rst : ports, registers and records of srse_top
   ===========================================================================

==========================
BUCKSAW-SRSE interface
==========================

.. sectnum::

Overview
========

``srse_top`` takes SRS symbols on a 128-bit valid/ready ingress port,
returns one 10-beat record per active user and symbol on a 64-bit
valid/ready result port, and is programmed over APB. This document gives
all that is seen at the ports and registers. The arithmetic behind the
records is in *BUCKSAW-SRSE block specification*.

Ports
=====

Every data port is registered at the pin, except the APB inputs. A
two-cycle APB access leaves no cycle to register them, so they are decoded
within the 5 ns input budget and ``apb_prdata`` and ``apb_pslverr`` are
registered.

============ ===== ===== ======== ====================================================
port         dir   width clock    use
============ ===== ===== ======== ====================================================
core_clk     in    1              core clock, 813.8 ps
core_rst_n   in    1              core reset, active low, asynchronous
in_valid     in    1     core_clk ingress beat valid
in_ready     out   1     core_clk ingress beat accepted when both are high
in_first     in    1     core_clk first beat of a symbol
in_data      in    128   core_clk four REs, RE ``j`` in bits ``32j+31:32j``
res_valid    out   1     core_clk record beat valid
res_ready    in    1     core_clk record beat accepted when both are high
res_last     out   1     core_clk tenth beat of a record
res_data     out   64    core_clk record beat
apb_pclk     in    1              APB clock, 10 ns
apb_presetn  in    1              APB reset, active low, asynchronous
apb_psel     in    1     apb_pclk select
apb_penable  in    1     apb_pclk access phase
apb_pwrite   in    1     apb_pclk write
apb_paddr    in    12    apb_pclk byte address, bits 1:0 ignored
apb_pwdata   in    32    apb_pclk write data
apb_prdata   out   32    apb_pclk read data
apb_pready   out   1     apb_pclk ready, low only during APB reset
apb_pslverr  out   1     apb_pclk error
apb_irq      out   1     apb_pclk interrupt, level, high while any enabled flag is set
scan_en      in    1              scan shift enable, 0 in functional operation
scan_in      in    64             chains 0 to 47 are the tiles' (tile ``t``: 12t to 12t+11),
                                  48 to 62 the spine's core_clk chains, 63 the APB chain
scan_out     out   64             scan chain outputs
============ ===== ===== ======== ====================================================

An RE is 32 bits, with the signed 16-bit real part (I) in bits 15:0 and the
imaginary part (Q) in bits 31:16.

Resets and scan
---------------

The minimum low time of each reset and the power-on sequence are given in
*BUCKSAW-SRSE block specification*, section Clocks, resets and modes.

``scan_en`` may change only while both resets are asserted, and each reset
must then stay asserted for at least its minimum low time after
``scan_en`` falls. Scan shift bypasses the synchronous resets, so the state
it leaves is cleared only by a reset that continues past the fall of
``scan_en``.
The rule binds the return to functional operation. A test that captures
scan data runs in shift mode with the reset pins high, and its state is
cleared by the reset that follows it.

Ingress
=======

A symbol is 26,112 beats. Beat ``b`` carries REs ``4g`` to ``4g+3`` of
antenna ``b mod 32``, where ``g = b div 32`` runs from 0 to 815. RE ``4g+j``
is in bits ``32j+31:32j``. ``in_first`` is high on beat 0 and low on every
other beat. Only RE ``4g+c`` of a beat is used, where ``c`` is the comb
offset captured at ``in_first``. Beats may come with any gaps. The REs are
the output of a forward FFT (kernel ``exp(-j 2 pi k n / N)``) in ascending
subcarrier order.

The outcome of each irregular case is given below.

================================ ===================================================================
case                             outcome
================================ ===================================================================
``in_first`` before the 26,112th the open symbol is dropped and DROPPED counts it. The new beat
beat of the open symbol          starts a symbol as usual. A symbol completed before it still
                                 gives its records.
beat without ``in_first`` when   accepted and discarded. DISCARDED counts it.
no symbol is open
``in_first`` with both grid      ``in_ready`` is low until a grid set is free, then the beat is
sets busy                        accepted.
symbol with no active user       accepted and completed, no record. DONE counts it.
core reset                       the open symbol and every symbol in processing are lost without
                                 record. A record already under way at the result port stops
                                 without ``res_last``, and the receiver drops it. The next symbol
                                 must start with ``in_first``.
================================ ===================================================================

``in_ready`` is a registered output. It is high when the core is out of
reset and either a symbol is open or a grid set is free. It can therefore
fall after the 26,112th beat of a symbol and rise again within 3 core_clk
cycles after the oldest symbol's last record beat is accepted.

Results
=======

Each active user of a completed symbol gives one record of ten beats, in
ascending user index, and symbols give their records in order. ``res_last``
is high on the tenth beat. ``res_valid`` stays high and ``res_data`` stays
unchanged until the beat is accepted. Holding ``res_ready`` low stalls the
report, which keeps the symbol's grid set busy, and so after the second
following symbol stalls the ingress too. No record is lost.

The record fields are listed below.

===== ======= ==============================================================
beat  bits    field
===== ======= ==============================================================
0     3:0     user index
0     7:4     cyclic shift, modulo 12
0     15:8    symbol number, counted from 0 after core reset by every
              ``in_first`` that claims a set, modulo 256
0     21:16   first-path tap within the window
0     31:22   first-path delay, integer part, delay tap 0 to 1,023
0     39:32   first-path delay, fraction, signed, in 1/128 of a tap
0     45:40   peak tap within the window
0     46      detected: peak power above the threshold
0     49:48   iterations run
0     63:50   zero (also bit 47)
1     31:0    peak power, mean over the 32 antennas
1     63:32   noise floor, mean over the 32 antennas
2-9   63:0    phase of antenna ``4(beat-2)+j`` in bits ``16j+15:16j``, a
              binary angle where 65,536 is one turn
===== ======= ==============================================================

The first path is the earliest local maximum of the user's power profile
that lies above the threshold and whose excess over the noise floor is at
least 5/64 of the peak power, so that the side lobes of a stronger path are
not taken for it. *BUCKSAW-SRSE block specification*, section Report, gives
the rule and the paths it can resolve.

Registers
=========

The registers are in the apb_pclk domain. Every access completes in two
cycles with ``apb_pready`` high. An access to an address that is not
listed, or a write to a read-only register, completes with
``apb_pslverr`` high and changes nothing. Unlisted bits read as zero.

The table registers, COMB to USER11 (0x004 to 0x06C), form the shadow user
table. Writing them has no effect on the core until a commit, which sends
all of them.

======= ============ ===== ========== =================================================
address name         type  reset      fields
======= ============ ===== ========== =================================================
0x000   ID           RO    0x53525345 identification
0x004   COMB         RW    0          1:0 comb offset
0x008   ROOT         RW    1          9:0 Zadoff-Chu root, 1 to 810
0x00C   PRECURSOR    RW    8          5:0 window pre-cursor offset in taps
0x010   THRESHOLD    RW    0x40       7:0 first-path threshold over the noise floor, Q4.4
0x014   ITERATIONS   RW    3          1:0 leakage iterations, 0 to 3
0x040   USER0        RW    0          0 active, 7:4 cyclic shift 0 to 11
...     USER1-10
0x06C   USER11       RW    0          as USER0
0x080   COMMIT       RW    0          write 1 to bit 0 to commit; reads 1 while pending
0x084   STATUS       RO    0          0 commit pending, 1 core holds a committed table
0x088   DONE         RO    0          15:0 symbols received to their final beat
0x08C   DROPPED      RO    0          15:0 symbols dropped
0x090   DISCARDED    RO    0          15:0 beats discarded
0x094   IRQ_STATUS   W1C   0          0 commit done, 1 symbol dropped, 2 beat discarded
0x098   IRQ_ENABLE   RW    0          bits as IRQ_STATUS
======= ============ ===== ========== =================================================

Shift ``cs`` selects the window at delay tap ``round(cs x 1024 / 12)``. A UE
that sends the cyclic shift ``n_cs`` of 3GPP TS 38.211 (section 6.4.1.4.2,
the base sequence times ``exp(+j alpha n)``) lies at delay tap
``-n_cs x 1024 / 12`` after the forward FFT, so it is configured with shift
``(12 - n_cs) mod 12``.

Cyclic shifts above 11 and root 0 or above 810 are stored as written. A
shift above 11 is taken modulo 12, and root 0 makes the de-spread a plain
copy scaled by its gain.

Commit
------

A write of 1 to COMMIT copies the shadow table into the transmit copy and
sends it to the core by a four-phase level hand-shake through two-flop
synchronizers. The transmit copy stays stable until the acknowledge has
returned to zero, and then IRQ_STATUS bit 0 is set and COMMIT reads 0. A
table sent again after a core reset does not set IRQ_STATUS bit 0. A
commit takes at most 12 apb_pclk cycles and 6 core_clk cycles.

============================================ ======================================================
case                                         outcome
============================================ ======================================================
COMMIT written while a commit is pending,    ``apb_pslverr`` high, ignored
a sent-again table included
table register written while pending         the shadow changes, the commit in flight is unchanged
commit reaches the core during a symbol      the open and processing symbols keep the table
                                             captured at their ``in_first``
commit captured at the same edge as          the symbol takes the table from before the commit
``in_first``
core reset                                   the core's table is cleared, and STATUS bit 1 falls
                                             within 5 apb_pclk cycles of the pin's fall. Once the
                                             core is out of reset it takes the last committed
                                             table again, or the pending commit, and bit 1 rises.
                                             Until then, up to 60 core_clk cycles after
                                             ``in_ready`` rises, the core holds no table, and a
                                             symbol whose ``in_first`` comes in that time has no
                                             active user. A status snapshot is not captured
                                             while the core is in reset, so a count read across
                                             the reset gives its last value or zero. An event
                                             less than one status transfer before the reset may
                                             leave its flag unset as well as its count. Once a
                                             table has been committed, the table to be sent
                                             again is pending from the fall of STATUS bit 1
                                             until the core has taken it. COMMIT and STATUS
                                             bit 0 read 1 in that time, and a COMMIT written
                                             then is refused with ``apb_pslverr``.
APB reset                                    the shadow, the transmit copy and any pending commit
                                             are cleared. The core keeps its table, which is the
                                             pending commit's if the core took it before the
                                             reset. STATUS bit 1 reads 0 until the status
                                             hand-shake first completes after the reset.
both resets                                  the core holds no table, and STATUS bit 1 reads 0
                                             until the first commit after the resets is done.
APB reset, then core reset                   the APB side no longer holds a committed table, so
                                             nothing is sent again and the core holds no table
                                             until software commits one. Software commits again
                                             after every APB reset.
access while the core is in reset            completes normally. Counters read their last value.
============================================ ======================================================

Counters and status return from the core by the same kind of hand-shake,
which repeats continuously, so a counter read lags the core by at most 20
apb_pclk cycles. IRQ_STATUS bits 1 and 2 can be set up to 20 apb_pclk
cycles after the count that they follow is read. The counters saturate at
65,535 and clear on core reset.
