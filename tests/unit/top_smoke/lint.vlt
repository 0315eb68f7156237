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

// scan chains of the tile are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_tile.sv" -match "*scan_in*"

// engine correction word bits that the tile bus leaves out
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_sequencer.sv" -match "*merged_word*"

// table fields that a unit does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_neighbours.sv" -match "*tbl*"

// read tag fields that the engine's data and event stages do not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_engine.sv" -match "*'data_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/srse_engine.sv" -match "*'event_tag'*"
