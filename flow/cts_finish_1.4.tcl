# CHAINS BY LEAF, THEN TIMING ON THE TREE
source $::env(FLOW_DIR)scan_reorder.tcl
source $::env(FLOW_DIR)cts_finish.tcl
