# ============================================================================
# setup.tcl : srse_top libraries and settings shared by its stages
# ============================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

# The tile views follow the cells; the SS view is the one for this corner.
lassign $::env(TILE_VIEWS) tile_lef tile_ss_lib tile_tt_lib tile_ff_lib
read_libraries $::env(SS_LIBS) [list $tile_ss_lib]
set_dont_use $::env(DONT_USE)

set top_sdc constraints/srse_top_func.sdc
