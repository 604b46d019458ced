`verilator_config
lint_off -file "/opt/orfs/flow/platforms/asap7/verilog/stdcell/*"
