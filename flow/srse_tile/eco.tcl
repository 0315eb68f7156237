# ============================================================================
# eco.tcl : srse_tile edits on the routed database
# ============================================================================

source flow/srse_tile/setup.tcl
set ::clock_tree_built 1
load_stage 7_route $tile_sdc

# The port budgets' reference register is picked again before any wire is
# extracted, as the constraints picked it, so that an output delay set
# against it below replaces theirs.
set core [at_mean_arrival core_clk]
puts "eco: port budgets count from [get_full_name [lindex $core 3]]"
set_propagated_clock [all_clocks]

set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
extract_parasitics -for_timing {*}$extract_args

# Register clock pins are held to 60 ps of slew at the typical corner; the
# stage times the slow one, so the same figure there leaves a margin.
set clock_slew_limit 60.0
report_eco routed $clock_slew_limit

# ----------------------------------------------------------------------------
# Long wires
# ----------------------------------------------------------------------------

# A register clock pin or a data load whose wire went far round a bank has
# its slew from the wire's resistance, which resizing does not reach. The
# register moves to the nearest leaf of its own tree, and the data net is
# routed again, first, within twice the span of its pins.
# A net routed again can push others round: the passes go on while they
# find new misses, at most four times.
follow_edits
foreach entry [clock_pins_over $clock_slew_limit] {
    rehang_clock_pin [lindex $entry 0]
}
for {set pass 1} {$pass <= 4} {incr pass} {
    set misses [slew_violators]
    set nets {}
    foreach entry $misses {
        set net [get_full_name [get_nets -of_objects [get_pins [lindex $entry 0]]]]
        if {$net in $nets} continue
        lappend nets $net
        reroute_short [lindex $entry 0] 2.0
    }
    puts "eco: pass $pass, [llength $misses] slew misses: [follow_edits -detailed -extract_args $extract_args]"
    extract_parasitics -for_timing {*}$extract_args
    report_eco "edit pass $pass" $clock_slew_limit
    if {![llength [slew_violators]]} break
}
global_route -end_incremental
extract_parasitics -for_timing {*}$extract_args

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Each session picks its own register near the mean clock arrival as the
# outputs' reference, and the hand-off read-back's picks time the outputs
# up to 30 ps earlier than this stage's. The repair therefore sees the
# functional outputs 35 ps tighter, and their 407 ps budget is put back
# after it (*Hand-off read-back against sign-off*, section Output margin in
# the ECO stage).
set outputs       [get_ports {tr_valid tr_data* ctl_done ctl_idle}]
set output_budget 407.0
set output_margin 35.0
set_output_delay {*}$core -max [expr {$output_budget + $output_margin}] $outputs
report_eco "outputs tightened" $clock_slew_limit

# More rounds of repair on extracted wires, each routed and extracted again
# and undone if it loses, now for any gain.
repair_routed_timing -extract_args $extract_args -setup_margin 3 -hold_margin 5 \
    -rounds 4 -more_rounds -all_gains
set_output_delay {*}$core -max $output_budget $outputs
finish_route
extract_parasitics -for_timing {*}$extract_args
report_eco repaired $clock_slew_limit

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_antennas
puts "wiring faults [check_wiring]"
puts "router violations [detailed_route_num_drvs]"
save_stage 7_eco
