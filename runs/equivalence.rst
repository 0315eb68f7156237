..
   ===========================================================================
   equivalence.rst : equivalence of each level's netlists with the RTL
   ===========================================================================

=============
Equivalence
=============

Method
======

The equivalence step (``make equiv-tile`` and ``make equiv-top``, through
the tools' make include) writes a flat word-level reference of the
level from its RTL, copies the netlist and the stages of its synthesis run
into a run folder, and proves the netlist against the reference. It exits 0
only when the proof holds. Each level is proved whole, so no unit-by-unit
split was needed.

The SRAM macros of the tile (16 ``fakeram_256x128`` and 12
``fakeram7_64x256``) and the four tile instances of the top are boxes,
compared at their pins. The clock gates of ``srse_icg`` are ``ICGx1`` cells
in both designs and are compared as cells.

A netlist with scan flops is compared with ``scan_en`` held at 0. Its
``scan_out`` port is taken off a copy of the netlist and off the reference,
since the RTL ties it low while the layout drives it from the chains. The
chains themselves are checked by the scan shift runs, not here. Fill, decap
and tap cells have no pins and are left out.

Settings
========

================== ======================== =====================================================
setting            choice                   reason
================== ======================== =====================================================
claim              one-way replacement      every start state of the netlist behaves, cycle for
                                            cycle at the outputs and macro pins, as some start
                                            state of the RTL, so no reset sequence is assumed
unknown values     matched by any value     the RTL reads past the end of a few arrays, where
                                            simulation gives x, and the netlist may take any
                                            value there
clocks             core_clk (tile),         every clock of the level
                   core_clk and apb_pclk
                   (top)
control checks     on (tile), off (top)     the top has two clocks, so glitches on clocks and
                                            resets and the crossings are not judged there
scan enable        held at 0                netlists with scan flops only
guidance           synthesis stages         without them no relation between the registers is
                                            found
threads            4
time limit         30 minutes
================== ======================== =====================================================

The reads past an end are those that synthesis warns about: the
correction queue, the user tables and the tap bank select in
``srse_window``, the order lists in ``srse_despread``, the tap bank select
in ``srse_tile_port``, and in the spine the user table read of
``srse_apb_regs`` and the divisor bit select of ``srse_divider``. When
unknown values had to match exactly, an earlier synthesis of the tile
(101,155 cells) gave no answer, after 3 minutes without a reset and after
21 minutes with ``core_rst_n`` held low for 16 cycles.

Stages from synthesis
=====================

The proof needs the inner stages of the synthesis run. Without them the
same earlier tile netlist gave no answer after 3 minutes. The synthesis
script ``tools/synth.tcl`` therefore writes them to ``stages`` in the
level's build folder. This leaves the netlist unchanged. Both runs below
gave byte-identical netlists with and without the stages.

========== ================ ================ ===========
level      cells without    cells with       netlists
========== ================ ================ ===========
srse_tile  101,908          101,908          identical
srse_top   104,244          104,244          identical
========== ================ ================ ===========

The stages take 125 MB for the tile and 143 MB for the top, and add about
4 seconds to the tile's synthesis. The proof takes them as guidance only
and believes nothing in them, so stale stages can slow a proof or leave it
open, but cannot make it pass.

Results
=======

The netlists came from one run of the flow, synthesis through the final
stage of both levels, from the current RTL. The final netlists are routed,
with scan flops swapped and chains stitched. Cells count logic cells and
macros without fill, decap and tap cells. Time and memory are those of the
proof at 4 threads.

========== ========== ========= ======== ============ ======= ======= ======== ===========
level      netlist    cells     scan     compared     wall    CPU     memory   result
========== ========== ========= ======== ============ ======= ======= ======== ===========
srse_tile  synthesis  101,908   no       5,684        31 s    71 s    2.8 GB   equivalent
srse_tile  final      127,396   yes      5,672        33 s    80 s    2.8 GB   equivalent
srse_top   synthesis  104,244   no       1,686        49 s    119 s   3.2 GB   equivalent
srse_top   final      128,149   yes      1,622        46 s    118 s   3.2 GB   equivalent
========== ========== ========= ======== ============ ======= ======= ======== ===========

The compared points are the outputs, the input pins of the boxes and a few
register inputs. The tile has 271 outputs, 259 without ``scan_out``, 5,404
SRAM input pins and 9 register inputs. The top has 166 outputs, 102
without ``scan_out``, 944 tile input pins (236 for each tile) and 576
register inputs.

Bad input
=========

A copy of the final tile netlist with one gate changed, instance
``_113071_`` from ``AND2x2_ASAP7_75t_R`` to ``OR2x2_ASAP7_75t_R``, was
proved the same way. The proof found the designs not equivalent after
172 s, with 21 differing points, among them ``tr_data[0]`` and
``tr_data[100]``, and the script exited 1.

Limits
======

* At the top, glitches on clocks and resets and the clock crossings are not
  judged, since the control checks are off there.
* Where the RTL gives x, the netlist may hold any value.
* Scan mode is not proved, only the function with ``scan_en`` at 0.
* The tile is proved against its RTL, and the top against its RTL with the
  tile as a box, so the tile's Liberty view only has to match the tile's
  pins.

Routed netlists of commit 701cfc4
=================================

``make equiv-tile equiv-top`` on the layouts of tile run H and top run F
(``tile_route``, ``top_route``), with the ECO stages: all four proofs
ended equivalent, the tile's synthesized and final netlists in 26 s each
(2.7 and 2.9 GB), the top's in 40 and 49 s (3.2 and 3.1 GB).

One-lane netlists, commit e1840e2
=================================

``make equiv-tile equiv-top``: the tile's synthesized netlist (21 s) and
its routed netlist of run J (22 s), and the top's synthesized netlist (52 s)
and its routed netlist of run G (48 s), each proved equivalent to the RTL
of commit e1840e2, the routed ones with ``scan_en`` at 0.
