# ============================================================================
# place.tcl : srse_tile placement with design and timing repair
# ============================================================================

source flow/srse_tile/setup.tcl
load_stage 3_pdn $tile_sdc

set_routing_layers -signal M2-M6 -clock M2-M6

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
