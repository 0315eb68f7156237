`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the tile
// ============================================================================

// kit cell model
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"

// shared constants that the tile does not use
lint_off -rule UNUSEDPARAM -file "*/srse_pkg.sv"

// scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/srse_tile.sv" -match "*scan_in*"

// the kit cell model carries a timescale
lint_off -rule TIMESCALEMOD
