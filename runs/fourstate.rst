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
every register starts unknown. It keeps the two reset runs of the top-level
bench (``reset_both`` and ``reset_core``) and adds a short check,
``tests/fourstate/tb_reset_known.sv``, for the review item on clock gates
that are closed at reset and keep a unit's reset from acting.

The short check starts with both reset pins high, so that the design runs
from the unknown state for a random number of cycles. It then pulls each
pin low at a falling edge for exactly its minimum from the specification
(*BUCKSAW-SRSE block specification*, section Clocks, resets and modes), 16
rising edges of ``core_clk`` and 4 of ``apb_pclk``. The seed sets the delay
of each pulse and the phase of the APB clock, so that either reset may come
first or the two may overlap. The valid, select and enable inputs are low
throughout, and every data input is driven unknown. The design's own
assertions are off until both resets have ended and on for the idle cycles
that follow.

====================================== ===================================================
when                                   checked at every falling edge
====================================== ===================================================
from the 2nd edge after the pin falls  ``in_ready`` and ``res_valid`` low (core reset),
to the 3rd edge after it rises         ``apb_pready`` low (APB reset)
1,000 core cycles after both resets    ``in_ready`` high, ``res_valid`` low; ``apb_pready``
                                       high, ``apb_pslverr`` known, ``apb_irq`` low; at
                                       each tile's pins ``core_rst_n`` high, ``gw_valid``,
                                       ``cfg_valid``, ``tr_req``, ``cor_valid``,
                                       ``ctl_start``, ``tr_valid`` and ``ctl_done`` low,
                                       ``ctl_idle`` high
====================================== ===================================================

Every check fails on an unknown value as well as on a wrong one. The tile
pins are those of the tile's port table. ``res_last``, ``res_data`` and
``apb_prdata`` are data that their valid or access qualifies, and
``scan_out`` matters only in shift mode, so none of them is checked.

Results
=======

::

    tools/fourstate.sh

=================== ============================================= ======== ======
run                 reset pins low, core and APB (ns)             checks   result
=================== ============================================= ======== ======
reset_both, seed 4  top-level bench                               bench    PASS
reset_core, seed 2  top-level bench                               bench    PASS
reset_known 1       54.5 to 67.6 and 60.0 to 100.0, overlapping   38,282   PASS
reset_known 2       38.3 to 51.3 and 50.8 to 90.8, overlapping    38,282   PASS
reset_known 3       20.4 to 33.4, then 65.1 to 105.1              38,282   PASS
reset_known 4       25.2 to 38.3 within 17.1 to 57.1              38,282   PASS
reset_known 5       58.6 to 71.6, after 0.0 to 46.7               38,282   PASS
reset_known 6       88.7 to 101.8 and 55.0 to 95.0, overlapping   38,282   PASS
reset_known 7       109.9 to 122.9, after 0.0 to 46.1             38,285   PASS
reset_known 8       84.7 to 97.7 within 58.7 to 98.7              38,282   PASS
=================== ============================================= ======== ======

In all eight short runs the five top-level control outputs are unknown
before the first reset. The whole script takes about 9 s.

Bad inputs
==========

Changed copies of units were run through ``FOURSTATE_REPLACE``.

============================================ ========================================= ======
copy                                         outcome                                   result
============================================ ========================================= ======
``srse_result``, reset of ``output_valid``   ``res_valid`` unknown at the first edge    FAIL,
removed                                      after the core reset, in all eight seeds   8 of 8
``srse_engine``, clock gate not forced open  no checked output unknown                  PASS
during reset
``srse_tile``, lane and window clock gates   no checked output unknown                  PASS
not forced open during reset
============================================ ========================================= ======

The two clock-gate copies pass for two reasons. In four states an unknown
gate enable gives unknown edges on the gated clock, which the simulator
takes as rising edges, so the unit's synchronous reset acts through a gate
that the hardware might keep closed. From a random two-state start (nine
seeds), the window unit either started busy, which opened its gate so that
the reset acted, or kept state that reaches no checked pin in idle. The engine copy also passes the top-level bench's
``reset_both`` run, with all its records right. The short check therefore
shows that no control output is unknown after reset, but it cannot by
itself show that every gate opens at reset.
