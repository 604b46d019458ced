# Release 1.2 takes release 1.0's flow settings, with clock gates on register banks.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CELLS
# The kit's AO32x1 is smaller than its AO22x1, so synthesis builds two-level AND-OR terms from the
# larger gates with two inputs tied together. These cells and their kin are barred from synthesis,
# so that no gate has two inputs on one net and each input is timed on its own. Repair may still
# use them.
export TIED_INPUT_CELLS = AO32x* OA332x* AO332x* OA331x* OA33x* AO33x* AO331x* AO221x* OA222x* AO322x* AO222x*

# CLOCK GATES
# Synthesis turns the enables of register banks of four bits or more into gates of this cell.
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_R

# SYNTHESIS GOAL
# The mapping weighs switching and leakage beside the clock.
export SYNTH_GOAL = power

# PINS
# The chip holds release 1.1's abstract, so every pin takes its place and shape from it, and the
# pin placer is left out.
export PIN_ABSTRACT = $(FLOW_DIR)../handoff/1.1/orxeq.lef
export FOOTPRINT_TCL = $(FLOW_DIR)pins_fixed.tcl

# ECO
# The integration notes keep 6 ps of hold in every mode at both corners for the chip's flat timing, so
# the ECO repairs hold to 12 ps on the flow's extraction.
export ECO_HOLD_MARGIN = 12

# CLOCK TREE
# Behind 131 of the bank gates the Kalman datapath gate stands in series, and without a bound the tree
# builder left clk_kal's registers 81 ps apart at SS. The bound keeps each domain well inside the 80 ps
# of the specification.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -max_skew 40
