# ============================================================================
# views.tcl : srse_tile abstract and timing view for one corner
# ============================================================================

source flow/lib/stage.tcl

# One corner a session, since with several loaded every view would take the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set level_dir [file dirname $::env(BUILD_DIR)]
read_libraries $::env(${corner}_LIBS) $::env(MACRO_LIBS)
read_db $level_dir/8_final.odb

# The view's SDC has no drivers, so no clock driver enters the arcs, and
# keeps the scan ports timed, so that the top can time its shift paths.
set ::tile_view 1
set ::clock_tree_built 1
set ::scan_free 1
read_sdc constraints/srse_tile_func.sdc
set_propagated_clock [all_clocks]
read_spef $level_dir/final/srse_tile.spef

set view srse_tile_[string tolower $corner]
write_timing_model -library_name $view $::env(BUILD_DIR)/$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/srse_tile.lef
}

# ----------------------------------------------------------------------------
# Register latency
# ----------------------------------------------------------------------------

# The view's clock arcs hold only the earliest and the latest register, and
# a gated branch can run far behind the rest, so the registers' mean latency
# from the clock pin goes beside the view for the top's tree. Clock gates
# and banks are left out.
set sum 0.0
set count 0
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro]} continue
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
if {!$count} {
    error "no register clock pin found"
}
set latency_file [open $::env(BUILD_DIR)/$view.latency w]
puts $latency_file [format %.1f [expr {$sum / $count}]]
close $latency_file
