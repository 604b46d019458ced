`verilator_config

// SRAM bits above the tap word
lint_off -rule UNUSEDSIGNAL -file "*rtl/tap_manager.v" -match "*_rdata*"

// Register fields end below bit 24
lint_off -rule UNUSEDSIGNAL -file "*rtl/obs_regs.v" -match "*reg_wdata*"
