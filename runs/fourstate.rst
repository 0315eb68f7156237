..
   ===========================================================================
   fourstate.rst : four-state reset runs of the top level
   ===========================================================================

=======================
Four-state reset runs
=======================

Method
======

``tools/fourstate.sh`` runs the top level in the four-state simulator, where
every register starts unknown. It keeps three reset runs of the top-level
bench (``reset_both``, ``reset_core`` and ``reset_order``) and adds a short
check, ``tests/fourstate/tb_reset_known.sv``, for the review item on clock
gates that are closed at reset and keep a unit's reset from acting.

The short check starts with both reset pins high, so that the design runs
from the unknown state for a random number of cycles. Both pins then fall
together at a falling ``core_clk`` edge, and each stays low for its minimum
from the specification (*BUCKSAW-SRSE block specification*, section Clocks,
resets and modes), 50 rising edges of ``core_clk`` and 4 of ``apb_pclk``,
plus a random extra of up to 12 and 2 edges. The seed sets the delay, the
extras and the phase of the APB clock, so that either pin may rise first.
The valid, select and enable inputs are low throughout, and every data
input is driven unknown. The design's own assertions are off until both
resets have ended and on for the idle cycles that follow.

Registers with a reset value
----------------------------

The script elaborates and flattens the RTL with Yosys and its slang front
end and lists, with ``tests/fourstate/reset_registers.py``, every
register bit whose next value the asserted resets decide. The reset network
is the two reset pins held low, carried through buffers, inverters and plain
register stages (the synchronizers, their copies in the commit crossing and
the tile's reset registers). A register bit is listed when its next value is
constant with the network at reset and every other register and input
unknown, and not constant with the resets released, so bits that are
constant either way are left out. The copy that is elaborated drops the
concurrent assertions, which the front end does not take. The script writes
one ``$isunknown`` check per register, masked to the listed bits, and the
short check includes them.

====================================== ===================================================
when                                   checked
====================================== ===================================================
from the 2nd edge after the pin falls  at every falling edge, ``in_ready`` and ``res_valid``
to the 3rd edge after it rises         low (core reset), ``apb_pready`` low (APB reset)
once both resets have ended            every listed register bit known
1,000 core cycles after both resets    at every falling edge, ``in_ready`` high,
                                       ``res_valid`` low; ``apb_pready`` high,
                                       ``apb_pslverr`` known, ``apb_irq`` low; at each
                                       tile's pins ``core_rst_n`` high, ``gw_valid``,
                                       ``cfg_valid``, ``tr_req``, ``cor_valid``,
                                       ``ctl_start``, ``tr_valid`` and ``ctl_done`` low,
                                       ``ctl_idle`` high
after the idle cycles                  every listed register bit known
====================================== ===================================================

Every output check fails on an unknown value as well as on a wrong one. The
tile pins are those of the tile's port table. ``res_last``, ``res_data`` and
``apb_prdata`` are data that their valid or access qualifies, and
``scan_out`` matters only in shift mode, so none of them is checked.

A self-test closes last: a copy of ``srse_engine`` whose ``u_clock_gate``
has its enable tied to 0, written by the script with ``sed``, runs the short
check from seed 1. The self-test passes only when that run fails with
unknown registers of the engines named, and it fails when the gate cannot
be found in the RTL.

Results
=======

::

    tools/fourstate.sh

The RTL was that of commit 3bbcef6, in which each side of the commit
crossing keeps a copy of the other side's reset, and the bench and the
short check used the 50-cycle core reset minimum. The register list holds
415 registers with 1,656 bits. The same results came from the RTL before
its last change (no status snapshot during a core reset).

=================== ============================================= ============ ======
run                 reset pins low, core and APB (ns)             checks       result
=================== ============================================= ============ ======
reset_both, seed 4  top-level bench                               bench        PASS
reset_core, seed 2  top-level bench                               bench        PASS
reset_order, seed 6 top-level bench                               bench        PASS
reset_known 1       54.5 to 104.2 and to 110.0, core first        38,374 + 830 PASS
reset_known 2       38.3 to 87.1 and to 80.8, APB first           38,370 + 830 PASS
reset_known 3       20.4 to 70.0 and to 65.1, APB first           38,372 + 830 PASS
reset_known 4       25.2 to 68.4 and to 67.1, APB first           38,356 + 830 PASS
reset_known 5       58.6 to 99.3 and to 116.7, core first         38,352 + 830 PASS
reset_known 6       88.7 to 136.8 and to 145.0, core first        38,370 + 830 PASS
reset_known 7       109.9 to 150.6 and to 156.1, core first       38,351 + 830 PASS
reset_known 8       84.7 to 133.5 and to 148.7, core first        38,372 + 830 PASS
self-test           engine clock gate held closed, seed 1         426 failed   PASS
=================== ============================================= ============ ======

The checks are those of the outputs and those of the registers (415 at each
of the two points). In all eight short runs the five top-level control
outputs are unknown before the first reset. Seeds 5 and 7 hold the core
reset at exactly its minimum and seeds 2, 3 and 4 the APB reset. The whole
script took 29 s.

In the self-test run 426 register checks fail, among them every listed
register of the four engines, for example::

    ERROR at 140.027 ns: register g_engine[0].u_engine.consume_offset unknown after both resets

The closed gate also leaves control outputs unknown in that run (16,000 of
the output checks fail), so this copy would fail the output checks alone as
well.

Bad inputs
==========

Changed copies of units were run through ``FOURSTATE_REPLACE`` or with
their file in place of the RTL's. The first three rows are from the earlier
form of the check, with control outputs only and the 16-cycle core reset.

============================================ ========================================= ======
copy                                         outcome                                   result
============================================ ========================================= ======
``srse_result``, reset of ``output_valid``   ``res_valid`` unknown at the first edge    FAIL,
removed                                      after the core reset, in all eight seeds   8 of 8
``srse_engine``, clock gate not forced open  no checked output unknown                  PASS
during reset
``srse_tile``, lane and window clock gates   no checked output unknown                  PASS
not forced open during reset
``srse_engine``, ``rst`` taken out of the    no checked output or register unknown,     PASS,
clock gate's enable (register check)         all eight seeds                            8 of 8
``srse_tile``, ``rst`` taken out of the      no checked output or register unknown,     PASS,
lane and window gates' enables (register     all eight seeds                            8 of 8
check)
``srse_tile``, window gate's enable tied     96 register checks fail, the window        FAIL
to 0 (register check)                        units' among them, seed 1
============================================ ========================================= ======

The copies whose gates are only not forced open pass for two reasons. In
four states an unknown gate enable gives unknown edges on the gated clock,
which the simulator takes as rising edges, so the unit's synchronous reset
acts through a gate that the hardware might keep closed. From a random
two-state start (nine seeds, earlier form), the window unit either started
busy, which opened its gate so that the reset acted, or kept state that
reaches no checked pin in idle. The engine copy also passes the top-level
bench's ``reset_both`` run, with all its records right (earlier form). The
short check therefore shows that no control output and no register with a
reset value is unknown after reset, and it catches a gate that is held
closed, but it cannot by itself show that every gate is forced open at
reset.
