# ============================================================================
# setup.tcl : srse_tile libraries and settings shared by its stages
# ============================================================================

foreach script [lsort [glob flow/lib/*.tcl]] {
    source $script
}

read_libraries $::env(SS_LIBS) $::env(MACRO_LIBS)
set_dont_use $::env(DONT_USE)

set tile_sdc constraints/srse_tile_func.sdc
