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

clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_sink_slew 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tile clock pins
# ----------------------------------------------------------------------------

# The tree places each tile's clock pin by the latest register in the tile's
# view. That register sits on a gated window branch over 100 ps behind the
# tile's mean, so the tiles' registers clocked about 48 ps before the
# spine's at SS in the flat analysis (runs/flat_timing.rst). Each pin gets
# buffers ahead of it, one at a time, until the tile's mean register
# latency, written beside the view, meets the spine registers' mean.
proc balance_block_clocks {pins latency buffer_master scene} {
    set mean [register_clock_mean $scene]
    foreach pin $pins {
        set name [get_full_name $pin]
        set gap [expr {$mean - $latency - [clock_arrival $name $scene]}]
        set added 0
        while {$gap > 0} {
            set buffer [insert_buffer -buffer_cell $buffer_master -load_pins [get_pins $name] \
                -buffer_name clkblock_delay -net_name clkblock_delay]
            [[$buffer findITerm Y] getNet] setSigType CLOCK
            [[$buffer findITerm A] getNet] setSigType CLOCK
            estimate_parasitics -placement
            set before $gap
            set gap [expr {$mean - $latency - [clock_arrival $name $scene]}]
            incr added
            if {$gap >= $before} {
                error "a buffer ahead of $name did not delay it"
            }
            # an overshoot beyond half a buffer's delay takes the buffer out
            if {$gap < -($before - $gap) / 2.0} {
                remove_buffers [list [$buffer getName]]
                estimate_parasitics -placement
                set gap [expr {$mean - $latency - [clock_arrival $name $scene]}]
                incr added -1
                break
            }
        }
        puts [format "tile clock %s: %d buffers, its registers %+.1f ps from the registers' mean" \
            $name $added [expr {-$gap}]]
    }
}

set latency_file [open [file rootname $tile_ss_lib].latency]
set tile_latency [string trim [read $latency_file]]
close $latency_file
balance_block_clocks [get_pins u_tile*/core_clk] $tile_latency BUFx12f_ASAP7_75t_L ss
detailed_placement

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
