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
