# ============================================================================
# cts.tcl : srse_tile clock tree, early bank branch and timing repair
# ============================================================================

source flow/srse_tile/setup.tcl
load_stage 4_place $tile_sdc

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The main tree balances the registers alone. The banks then hang on a
# branch of their own from the clock port, and the main trunk is delayed
# until the banks come 70 ps ahead, which covers most of their 50 ps hold at
# every corner. The tree builder's -latency_as_skew made the registers
# clustered with the banks early too, and so undid the lead.
set banks [detach_bank_clocks]

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_sink_slew 50
set_propagated_clock [all_clocks]
estimate_parasitics -placement

build_bank_branch $banks 70 BUFx12f_ASAP7_75t_L ss
balance_gated_branches BUFx4_ASAP7_75t_L ss
detailed_placement

# ----------------------------------------------------------------------------
# Clock cells off the row ends
# ----------------------------------------------------------------------------

# Between a row's end and its first M5 strap the rails are fed from one side
# only, over up to a strap pitch. The tile's worst static drop stood at bank
# clock buffers on the first sites of such rows (0.685% at 275.1, 46.2 um,
# beside a tap bank), so every clock cell there moves just past the strap.
# Each rail counts its own straps: a VSS strap at a row's end, whose VDD
# twin lies beyond the row, left a main tree buffer 3.5 um past the last VDD
# via stack (0.514% at 100.4, 79.65 um), so a cell stays within the first
# and last strap of both nets.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set straps [dict create]
foreach net_name {VDD VSS} {
    set spans {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            if {[$wire getDY] > [$wire getDX]} {
                lappend spans [list [$wire xMin] [$wire xMax]]
            }
        }
    }
    dict set straps $net_name [lsort -unique -integer -index 0 $spans]
}

set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}

# The span of a row segment fed from both sides on both rails, or nothing
# where a rail has fewer than two straps over the segment.
proc fed_span {straps row_x0 row_x1} {
    set low $row_x0
    set high $row_x1
    foreach net_name {VDD VSS} {
        set inside {}
        foreach strap [dict get $straps $net_name] {
            if {[lindex $strap 0] >= $row_x0 && [lindex $strap 1] <= $row_x1} {
                lappend inside $strap
            }
        }
        if {[llength $inside] < 2} { return {} }
        set low  [expr {max($low, [lindex $inside 0 0])}]
        set high [expr {min($high, [lindex $inside end 1])}]
    }
    return [list $low $high]
}

set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set clock_cell 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_cell 1
        }
    }
    if {!$clock_cell} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    foreach segment [dict get $segments [$box yMin]] {
        lassign $segment row_x0 row_x1
        if {$x0 < $row_x0 || $x1 > $row_x1} continue
        set span [fed_span $straps $row_x0 $row_x1]
        if {![llength $span]} break
        lassign $span first_strap last_strap
        set target {}
        if {$x0 < $first_strap} {
            set target [expr {$row_x0 + (($first_strap - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        } elseif {$x1 > $last_strap} {
            set target [expr {$row_x0 + (($last_strap - ($x1 - $x0) - $row_x0) / $site_width) * $site_width}]
        }
        if {$target ne ""} {
            $inst setLocation $target [$box yMin]
            incr moved
        }
        break
    }
}
puts "clock cells moved off row ends: $moved"
detailed_placement
estimate_parasitics -placement
report_bank_clocks ss
report_bank_clocks ff

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC reads once the tree stands.
set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set_opt_config -area_per_period 20
repair_design
repair_timing -setup -repair_tns 100

# The delay cells serve hold repair alone, which the bank branch keeps
# small. Left free for design repair, they were taken as slew buffers on
# long nets (an HB2xp67 driving 33 fF at 780 ps).
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_cts
report_worst_slack -min -digits 1
report_bank_clocks ss
report_bank_clocks ff
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

save_stage 5_cts
