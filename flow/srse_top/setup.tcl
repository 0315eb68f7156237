# ============================================================================
# setup.tcl : srse_top libraries and settings shared by its stages
# ============================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

# Every stage times the scan paths with scan_en free.
set ::scan_free 1

# The tile views follow the cells. Placement times the slow corner alone;
# the tree and later stages both.
lassign $::env(TILE_VIEWS) tile_lef tile_ss_lib tile_tt_lib tile_ff_lib
if {[info exists ::env(FAST_CORNER)]} {
    read_corner_libraries $::env(SS_LIBS) $::env(FF_LIBS) [list $tile_ss_lib] [list $tile_ff_lib]
} else {
    read_libraries $::env(SS_LIBS) [list $tile_ss_lib]
}
set_dont_use $::env(DONT_USE)

set top_sdc constraints/srse_top_func.sdc
