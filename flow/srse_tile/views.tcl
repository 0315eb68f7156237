# ============================================================================
# views.tcl : srse_tile abstract and timing view for one corner
# ============================================================================

source flow/lib/stage.tcl

# One corner a session, since with several loaded every view would take the
# slow clock-to-output.
set corner $::env(VIEW_CORNER)
set level_dir [file dirname $::env(BUILD_DIR)]
read_libraries $::env(${corner}_LIBS) $::env(MACRO_LIBS)
read_db $level_dir/4_place.odb

# The view's SDC has no drivers, so no clock driver enters the arcs.
set ::tile_view 1
read_sdc constraints/srse_tile_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set view srse_tile_[string tolower $corner]
write_timing_model -library_name $view $::env(BUILD_DIR)/$view.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/srse_tile.lef
}
