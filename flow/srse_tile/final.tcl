# ============================================================================
# final.tcl : srse_tile fillers, extraction, reports and hand-off files
# ============================================================================

source flow/srse_tile/setup.tcl
set ::clock_tree_built 1
load_stage 7_eco $tile_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction and thresholds
# ----------------------------------------------------------------------------

# The level's share of SLVT cells stays under the 25% limit. The swaps come
# before the fillers, whose SLVT flavour would otherwise count as candidates.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
recover_slvt 24.0 50.0

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement {DECAP* FILLER*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_dir/srse_tile.spef

report_stage 8_final
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_bank_clocks ss
report_bank_clocks ff
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

save_stage 8_final
write_def     $final_dir/srse_tile.def
write_verilog $final_dir/srse_tile.v
write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(CELL_GDS) \
    -allow_empty {fakeram.*} $final_dir/srse_tile.gds
