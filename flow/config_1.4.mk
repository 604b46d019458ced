# Release 1.4 lays out release 1.3 again with spare cells for metal-only changes.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1.3.mk

# PINS
# The chip holds release 1.3's abstract, whose pins are release 1.1's.
export PIN_ABSTRACT = $(FLOW_DIR)../handoff/1.3/orxeq.lef

# PORT REGISTERS
# Every register of the obs_ inputs and eq_ outputs stands at its pins. The gain announcement is
# four gates behind obs_gain, so the search goes six gates deep, its input buffer included.
export PORT_REGISTER_PORTS = eq_* obs_*
export PORT_REGISTER_GATES = 6

# SPARE CELLS AND SCAN
# With every pin fixed, the flow skips the first global placement, so the spares and the chains
# are made after the main one, once the cells stand where they will be. The grid pitch keeps each
# FIR cell within 10 um of the FIR clusters' gates (a quarter of the two pitches plus a cluster's
# spread). The chains are ordered again by clock tree leaf once the tree is built.
export SPARE_PITCH_UM = 19
export SPARE_MERGE_UM = 10
export SPARE_FIR_COVER_UM = 9
export SPARE_HALO_X_UM = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y_UM = $(MACRO_ROWS_HALO_Y)
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)place_1.4.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_finish_1.4.tcl
export SCAN_FAST_LINK_UM = 5

# HOLD MARGIN AT THE TREE
# On release 1.4's first layouts the hold slack of the scan links at FF moved by under 2.2 ps (95% of links)
# from the tree's estimated wires to the extracted ones, so the tree's hold repair keeps the ECO's 12 ps, not
# 20. A link that ends under 12 ps once routed is repaired by the ECO.
export HOLD_SLACK_MARGIN = 12

# ECO
# The base keeps 40 ps of setup at SS in func and capture for a metal-only change, and sign-off's
# extraction has read about 10 ps more setup than the flow's, so the ECO repairs setup to 45 ps.
export ECO_SETUP_MARGIN = 45
