# Release 1.3 takes release 1.2's settings, with clk_obs at the speed grade's period.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1.2.mk

# PINS
# The chip holds release 1.2's abstract, whose pins are release 1.1's.
export PIN_ABSTRACT = $(FLOW_DIR)../handoff/1.2/orxeq.lef

# PORT REGISTERS
# The output window is 363 ps at 0.833 ns, so the eq_ registers and the gain registers are
# moved next to their pins after global placement, and only legalized from then on.
export PORT_REGISTER_PORTS = eq_* obs_gain*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)port_registers.tcl

# SCAN
# Chains are stitched by domain and then by clock gate, so that a shift path crosses from one
# gated branch to another only once for each bank.
export SCAN_ORDER = bank

# PLACEMENT REPAIR
# Each FIR stage has at most 680 ps of data at placement, which leaves about 70 ps of setup slack there, and the repair aims 10 ps beyond.
export PLACE_SETUP_MARGIN = 80
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)place_repair.tcl

# ECO
# Sign-off bounds slew to 320 ps, below the kit's tables, and the integration notes keep 6 ps of hold
# in every mode, so the ECO repairs both wherever the flow's extraction comes close.
export ECO_MAX_SLEW = 320
export ECO_HOLD_TRIGGER = 12
# The modes hold these ports by case analysis, so their nets get no slew from the timer.
export ECO_CONSTANT_PORTS = test_mode scan_en test_occ_sel
