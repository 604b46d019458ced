`verilator_config
// The capture word carries the gain index and zero padding above bit 47, which the engine does not use.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/kalman_sequencer.v" -match "*cap_rd_data*"
