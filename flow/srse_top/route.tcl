# ============================================================================
# route.tcl : srse_top detailed routing
# ============================================================================

source flow/srse_top/setup.tcl
set ::clock_tree_built 1
load_stage 6_groute $top_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(BUILD_DIR)/7_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Rounds of resizing and buffering on extracted parasitics, each routed and
# extracted again, and undone if it loses.
repair_routed_timing -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -hold_margin 5 -rounds 6
finish_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas
puts "wiring faults [check_wiring]"
puts "router violations [detailed_route_num_drvs]"
save_stage 7_route
