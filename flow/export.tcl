# EXPORT
# The router's database is passed on as DEF and Verilog, which the open tools read.
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
write_def $::env(RESULTS_DIR)/$::env(STAGE).def

# Taps, fill and decaps have no function and stay out of the netlist.
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
write_verilog $::env(RESULTS_DIR)/$::env(STAGE).v
