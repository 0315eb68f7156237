# ============================================================================
# setup.tcl : srse_tile libraries and settings shared by its stages
# ============================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

# Every stage times the scan paths with scan_en free.
set ::scan_free 1

# Placement times the slow corner alone; the tree and later stages both.
if {[info exists ::env(FAST_CORNER)]} {
    read_corner_libraries $::env(SS_LIBS) $::env(FF_LIBS) $::env(MACRO_LIBS) $::env(MACRO_LIBS)
} else {
    read_libraries $::env(SS_LIBS) $::env(MACRO_LIBS)
}
set_dont_use $::env(DONT_USE)

set tile_sdc constraints/srse_tile_func.sdc
