`verilator_config

// fields of the user table and of the read tag that a unit does not need
lint_off -rule UNUSEDSIGNAL -file "*/srse_engine.sv" -match "*'tbl'*"
lint_off -rule UNUSEDSIGNAL -file "*/srse_neighbours.sv" -match "*'tbl'*"
lint_off -rule UNUSEDSIGNAL -file "*/srse_engine.sv" -match "*'data_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*/srse_engine.sv" -match "*'event_tag'*"

// package constants that the spine units do not use
lint_off -rule UNUSEDPARAM -file "*/srse_pkg.sv"
