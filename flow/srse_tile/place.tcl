# ============================================================================
# place.tcl : srse_tile placement with design and timing repair
# ============================================================================

source flow/srse_tile/setup.tcl
load_stage 3_pdn $tile_sdc

set_routing_layers -signal M2-M6 -clock M2-M6

# ----------------------------------------------------------------------------
# Bank registers
# ----------------------------------------------------------------------------

# Every grid bank input starts at a register next to the macro. The lane
# drives all 16 banks' registers, and the placer drew them towards the lane,
# up to 50 um from their bank, so each bank's address, data and enable
# registers are held to a strip beside its pin edge. Other cells may stand
# there too.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set bank_strip 6.0
set macro_halo 2.0
set widths {wdata 128 addr 8 ce 1 we 1}

foreach inst [$block getInsts] {
    if {![regexp {^u_grid_s([01])_a([0-7])[./]} [$inst getName] -> set antenna]} continue
    if {![[$inst getMaster] isBlock]} continue
    set bank [expr {8 * $set + $antenna}]
    set box [$inst getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        set x1 [expr {[$box xMin] - round($macro_halo * $units)}]
        set x0 [expr {$x1 - round($bank_strip * $units)}]
    } else {
        set x0 [expr {[$box xMax] + round($macro_halo * $units)}]
        set x1 [expr {$x0 + round($bank_strip * $units)}]
    }
    set region [odb::dbRegion_create $block bank_registers_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set bank_group($bank) [odb::dbGroup_create $region bank_registers_$bank]
}
if {[array size bank_group] != 16} {
    error "found [array size bank_group] grid banks, not 16"
}

set held 0
foreach inst [$block getInsts] {
    # names keep the netlist's escapes, as in u_port.grid_addr\[9\]
    if {![regexp {^u_port\.grid_(wdata|addr|ce|we)\\?\[([0-9]+)\\?\]} [$inst getName] -> field bit]} continue
    set bank [expr {$bit / [dict get $widths $field]}]
    $bank_group($bank) addInst $inst
    incr held
}
if {$held != 16 * 138} {
    error "held $held bank registers, not [expr {16 * 138}]"
}
puts "bank registers held beside their banks: $held"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains core_clk {0 1 2 3 4 5 6 7 8 9 10 11}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Each port meets a buffer of its own before any logic.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
detailed_placement

# Most misses are logic depth in the RTL, so repair may spend area on them.
set_opt_config -area_per_period 20
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 4_place
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

save_stage 4_place
