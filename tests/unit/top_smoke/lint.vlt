`verilator_config
// ============================================================================
// lint.vlt : lint waivers for the top-level build
// ============================================================================

// package constants that only some units use
lint_off -rule UNUSEDPARAM -file "*rtl/srse_pkg.sv"

// the kit's cell models
lint_off -file "*asap7sc7p5t_*.v"
lint_off -rule TIMESCALEMOD

// APB byte-address bits and unused write-data bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_apb_regs.sv" -match "*apb_paddr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_apb_regs.sv" -match "*apb_pwdata*"

// scan chains of the spine are stitched after the floorplan
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_top.sv" -match "*scan_in*"

// fields that the tile's configuration, correction and scan inputs leave free
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_tile.sv" -match "*cor_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_tile.sv" -match "*cfg_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_tile.sv" -match "*scan_in*"

// table fields that a unit does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_neighbours.sv" -match "*tbl*"
