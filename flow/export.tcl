# EXPORT
# The router's database is passed on as DEF and Verilog, which the open tools read.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
write_verilog -remove_cells [get_lib_cells {TAPCELL* FILLER* DECAP*}] $::env(RESULTS_DIR)/$::env(STAGE).v
