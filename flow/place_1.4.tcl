# PORT REGISTERS, SPARES AND CHAINS
source $::env(FLOW_DIR)port_registers.tcl
source $::env(FLOW_DIR)spares.tcl
source $::env(FLOW_DIR)scan_stitch.tcl
