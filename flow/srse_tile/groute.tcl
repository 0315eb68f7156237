# ============================================================================
# groute.tcl : srse_tile global routing, repair and antennas
# ============================================================================

source flow/srse_tile/setup.tcl
set ::clock_tree_built 1
load_stage 5_cts $tile_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Signals on M2 to M6 and the tree on M4 to M6; M1 holds pins and rails.
set_routing_layers -signal M2-M6 -clock M4-M6
# The detailed router has closed on overflow that global routing reports at
# the stock adjustment, so less is held back, and a congested result goes on
# to detailed routing, whose violations decide.
set_global_routing_layer_adjustment M2-M6 0.10
global_route -congestion_iterations 100 -allow_congestion \
    -congestion_report_file $::env(BUILD_DIR)/6_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

set_opt_config -area_per_period 20

global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# delay cells for hold repair alone, as in the tree stage
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/6_groute_congestion_after.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_antennas

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 6_groute
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

save_stage 6_groute
