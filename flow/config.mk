# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = orxeq
export DESIGN_NICKNAME = orxeq
export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram7_128x64 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The die is fixed at RTL freeze: 190.512 x 136.08 um, 1.4:1, a core of whole rows and sites
# inside a 2.16 um margin. The utilization target is only reported against.
export DIE_WIDTH_UM = 190.512
export DIE_HEIGHT_UM = 136.080
export UTILIZATION_TARGET = 0.54
export OUTLINE_ASPECT = 1.4
export CORE_MARGIN_UM = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)controllers.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)pins.tcl

# SCAN
# Controller flops run on the ungated fast clocks and stay out of the chains.
export SCAN_CHAINS = 8
export SCAN_CLOCKS = clk_obs clk_kal pclk
export SCAN_EXCLUDE = u_clock_ctrl.u_occ_* u_clock_ctrl.u_pclk_mux*
# Registers that no chain may end on: synchronizer first stages, held crossing words and bank tags.
export SCAN_END_AVOID = *sync_stage1* *held_* *u_write*tag*
# The chain heads are repaired for hold in shift mode with twice the flow's margin, because the
# placement estimate of scan_clk at a head was 33 ps early against the extracted tree.
export SHIFT_HOLD_MARGIN = 40
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# CLOCK TREE
# The tree is built in SLVT buffers. The stage's own repair is skipped, because the finishing
# script repairs setup and hold once the constraints are read again on the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)cts_finish.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 20 ps, which covers the gap between estimated and extracted wires.
export HOLD_SLACK_MARGIN = 20
export SHIFT_GATES = u_clock_ctrl.u_occ_obs.u_scan_gate.u_icg u_clock_ctrl.u_occ_kal.u_scan_gate.u_icg u_clock_ctrl.u_pclk_mux.u_test_gate.u_icg

# ECO
# The ECO repairs hold on extracted wires, which need only a small margin.
export ECO_HOLD_MARGIN = 5

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
