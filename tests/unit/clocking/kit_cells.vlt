`verilator_config
lint_off -file "/opt/orfs/flow/platforms/asap7/verilog/stdcell/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture.v" -match "*'scan_en'*"
