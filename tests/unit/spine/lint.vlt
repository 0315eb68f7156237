`verilator_config

// fields of the user table and of the read tag that a unit does not need
lint_off -rule UNUSEDSIGNAL -file "*/srse_engine.sv" -match "*'tbl'*"
lint_off -rule UNUSEDSIGNAL -file "*/srse_neighbours.sv" -match "*'tbl'*"
lint_off -rule UNUSEDSIGNAL -file "*/srse_engine.sv" -match "*'data_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*/srse_engine.sv" -match "*'event_tag'*"

// engine correction word bits that the tile bus leaves out
lint_off -rule UNUSEDSIGNAL -file "*/srse_sequencer.sv" -match "*merged_word*"

// package constants that the spine units do not use
lint_off -rule UNUSEDPARAM -file "*/srse_pkg.sv"
