# PLACED WIRES
# Before routing, wires are estimated from the placement, clock wires on M5 where the tree will be routed.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
