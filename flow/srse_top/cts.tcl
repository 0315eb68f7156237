# ============================================================================
# cts.tcl : srse_top clock trees and timing repair
# ============================================================================

source flow/srse_top/setup.tcl
load_stage 4_place $top_sdc

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M2-M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tiles' timing views give their clock pins the tiles' own insertion
# delay, which the tree balances against the spine's registers.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_sink_slew 60

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC reads once the tree stands.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The delay cells serve hold repair.
unset_dont_use [get_lib_cells {*/HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Setup repair keeps the tree: moving registers to other clock nets had
# widened the registers' latency spread by 11.8 ps, to 45 ps at SS.
set_opt_config -area_per_period 20
repair_design
repair_timing -setup -repair_tns 100 -skip_cell_moves
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 5_cts
report_worst_slack -min -digits 1
report_clock_skew
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -violators

save_stage 5_cts
