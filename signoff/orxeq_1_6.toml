# Release 1.6: release 1.5's RTL with four mends, laid out again with release 1.4's settings and spare cells (make
# release-1.6). Modes, macros, power feeds and crossings are release 1.4's, and the mode constraints in constraints/1.6
# are release 1.4's.
include = ["signoff/orxeq_1_3.limits.toml", "signoff/orxeq.implementation.toml"]
design = "$eco_src/design.json"
patience = 3

[vars]
eco_src = "build/eco/src-1.6"
flow = "build/flow-1.6"
constraints = "constraints/1.6"

# The spare cells and the chains are made in the layout after synthesis, so the final netlist is compared with the
# placed one, which holds them. make equivalence proves the placed netlist, spares included, equal to the RTL.
[files]
synth = "$flow/results/asap7/orxeq/base/3_place.v"
def = "$flow/results/asap7/orxeq/eco/6_final.def"
gds = "$flow/results/asap7/orxeq/eco/6_final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access at the first edge that sees psel with no access outstanding, so penable is not decoded"

# CROSSINGS
# Release 1.4's crossings, and the return of each event toggle's pclk copy to the event's domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_*_event.toggle_late"]
reason = "an event toggle's pclk copy returns to the event's domain through a two-flop synchronizer and holds until the next toggle, which waits for it"

# FAULTS
# Release 1.4's faults, on the new design. A fault's build replaces or edits a file of the final design in the copy. Only part of the build
# folder is copied, so each such file is named in needs.
[[fault]]
name = "floorplan_bad_case"
build = "cp tests/cases/floorplan_bad/placed.def $flow/results/asap7/orxeq/eco/6_final.def"
command = "CHECK_STAGE=placed CHECK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CHECK_CONFIG=flow/config.mk PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL: 2 fakeram_256x64 macros expected, 0 found"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def"]

[[fault]]
name = "floorplan_other_die"
build = "sed -i 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 191520 136800 ) ;/' $flow/results/asap7/orxeq/eco/6_final.def && grep -q '^DIEAREA ( 0 0 ) ( 191520 136800 ) ;' $flow/results/asap7/orxeq/eco/6_final.def"
command = "CHECK_STAGE=placed CHECK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CHECK_CONFIG=flow/config.mk PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL: die is 191.520 x 136.800 um, not the fixed 190.512 x 136.080 um"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def"]

[[fault]]
name = "latency_extra_stage"
build = "cp tests/cases/latency_extra_stage.v $flow/results/asap7/orxeq/eco/6_final.v"
command = "python3 scripts/latency_check.py $flow/results/asap7/orxeq/eco/6_final.v"
says = "FAIL the samples take 10 stages, the testbench measures 7"
needs = ["$flow/results/asap7/orxeq/eco/6_final.v"]

[[fault]]
name = "slvt_heavy"
build = "sed -i -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $flow/results/asap7/orxeq/eco/6_final.def"
command = "python3 scripts/slvt_share.py $flow/results/asap7/orxeq/eco/6_final.def"
says = "FAIL SLVT share"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def"]

# The clock report times the final design on its own extraction, as make signoff does. The fault plants a
# delay on one branch of clk_obs's tree: the nets of the deepest branch that drive at most a quarter of the
# tree's leaves get twenty times their extracted resistance in the SPEF, which moves that branch's flops past
# the 80 ps skew bound while the rest of the tree keeps its delays.
[[fault]]
name = "clock_branch_delay"
build = "python3 tests/faults/clock_branch_delay.py $flow/results/asap7/orxeq/eco/6_final.def $flow/results/asap7/orxeq/eco/6_final.spef"
command = "CLOCK_CONSTRAINTS=$constraints CLOCK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=$flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=$flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL func SS clk_obs: skew"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def", "$flow/results/asap7/orxeq/eco/6_final.spef"]

[[fault]]
name = "clock_spef_missing"
build = "rm $flow/results/asap7/orxeq/eco/6_final.spef"
command = "CLOCK_CONSTRAINTS=$constraints CLOCK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=$flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=$flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "extraction missing"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def", "$flow/results/asap7/orxeq/eco/6_final.spef"]

# An open SI stops the chain trace ahead of the flush. A flop whose SE is tied low keeps the
# chain whole for the trace and is left to the flush itself, and so is a clock gate of a register
# bank whose test enable is tied low, since its bank then misses the shift clock.
[[fault]]
name = "scan_open_input"
build = "mkdir -p build/verify/scan_open && python3 tests/scan/scan_chains.py $flow/results/asap7/orxeq/eco/6_final.v build/verify/scan_open/chains.txt --broken build/verify/scan_open/broken.v && mv build/verify/scan_open/broken.v $flow/results/asap7/orxeq/eco/6_final.v"
command = "python3 scripts/scan_flush.py --netlist $flow/results/asap7/orxeq/eco/6_final.v --platform $FLOW_HOME/platforms/asap7"
says = "Scan flush: FAIL, the chains could not be traced"
needs = ["$flow/results/asap7/orxeq/eco/6_final.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_scan_enable.py $flow/results/asap7/orxeq/eco/6_final.v 'u_kalman.u_taps.tap_direct[138]$_DFFE_PP_'"
command = "python3 scripts/scan_flush.py --netlist $flow/results/asap7/orxeq/eco/6_final.v --platform $FLOW_HOME/platforms/asap7"
says = "Scan flush: FAIL, chains with errors:"
needs = ["$flow/results/asap7/orxeq/eco/6_final.v"]

[[fault]]
name = "bank_gate_test_enable_tied"
build = "python3 tests/faults/tie_scan_enable.py $flow/results/asap7/orxeq/eco/6_final.v 'clockgate$_1'"
command = "python3 scripts/scan_flush.py --netlist $flow/results/asap7/orxeq/eco/6_final.v --platform $FLOW_HOME/platforms/asap7"
says = "Scan flush: FAIL, chains with errors:"
needs = ["$flow/results/asap7/orxeq/eco/6_final.v"]

# The hold flops of the clk_obs and clk_kal reset synchronizers take their clear from the reset pin
# alone, so a pin that falls during a capture asserts the domain reset. The controller bench on the
# netlist must fail on it in case reset during a burst.
[[fault]]
name = "reset_clear_from_pin"
build = "python3 tests/faults/reset_clear_from_pin.py $flow/results/asap7/orxeq/eco/6_final.v"
command = "make occ-final OCC_NETLIST=$flow/results/asap7/orxeq/eco/6_final.v OCC_REPORT=build/faults/occ_reset || { grep -h -m 2 'asserted in test mode' build/faults/occ_reset/*/occ.log; exit 1; }"
says = "asserted in test mode"
needs = ["$flow/results/asap7/orxeq/eco/6_final.v"]

# Only the bench's lines for pulses under the half period are printed, without the ones for
# pulses of some other full width.
[[fault]]
name = "occ_short_pulse"
patch = "tests/faults/scan_gate_without_latch.patch"
command = "make occ OCC_WORK=build/faults/occ || { grep -m 5 ' pulse of [0-9.]* ns$' build/faults/occ/occ.log; exit 1; }"
says = "high pulse of"

# Release 1.0's slave under the release 1.1 bench: the accesses set up while the register clock
# returns after test mode are never answered.
[[fault]]
name = "apb_release_1_0_slave"
build = "cp rtl/apb_regs.v $eco_src/rtl/apb_regs.v"
fails = "bench:run/test=test_mode"
needs = ["$eco_src/rtl/apb_regs.v"]

# SPARE CELLS
# The spare check fails on the final design with the cluster of grid point (4, 3), in the middle of the core,
# taken out, and with the XOR of the cluster at (4, 4) taken out.
[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare.py $flow/results/asap7/orxeq/eco/6_final.def $flow/results/asap7/orxeq/eco/6_final.def --cluster 22"
command = "python3 scripts/spare_check.py --def $flow/results/asap7/orxeq/eco/6_final.def --platform $FLOW_HOME/platforms/asap7 --pitch 19 --merge 10 --halo 2.16"
says = "FAIL rule 1: grid point (4, 3)"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def"]

[[fault]]
name = "spare_cell_removed"
build = "python3 tests/faults/remove_spare.py $flow/results/asap7/orxeq/eco/6_final.def $flow/results/asap7/orxeq/eco/6_final.def --instance spare_30_xor"
command = "python3 scripts/spare_check.py --def $flow/results/asap7/orxeq/eco/6_final.def --platform $FLOW_HOME/platforms/asap7 --pitch 19 --merge 10 --halo 2.16"
says = "FAIL rule 2: full spares hold 62 XOR2x1"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def"]

# RELEASE 1.5 MODULES
# Each mend of release 1.6 undone by putting back release 1.5's module (the three Kalman files together, whose
# ports changed): the bench run that carries the mend's case must fail.
[[fault]]
name = "gain_change_at_release_1_5"
build = "cp build/eco/src-1.5/rtl/tap_manager.v $eco_src/rtl/tap_manager.v"
fails = "bench:run/test=fir"
needs = ["build/eco/src-1.5/rtl/tap_manager.v", "$eco_src/rtl/tap_manager.v"]

[[fault]]
name = "init_cut_by_reset_1_5"
build = "cp build/eco/src-1.5/rtl/kalman.v build/eco/src-1.5/rtl/kalman_regs.v build/eco/src-1.5/rtl/kalman_state.v $eco_src/rtl/"
fails = "bench:run/test=test_mode"
needs = ["build/eco/src-1.5/rtl/kalman.v", "build/eco/src-1.5/rtl/kalman_regs.v", "build/eco/src-1.5/rtl/kalman_state.v", "$eco_src/rtl/kalman.v", "$eco_src/rtl/kalman_regs.v", "$eco_src/rtl/kalman_state.v"]

[[fault]]
name = "continuous_armed_1_5"
build = "cp build/eco/src-1.5/rtl/capture_write.v $eco_src/rtl/capture_write.v"
fails = "bench:run/test=tap_write"
needs = ["build/eco/src-1.5/rtl/capture_write.v", "$eco_src/rtl/capture_write.v"]

[[fault]]
name = "event_toggles_cancel_1_5"
build = "cp build/eco/src-1.5/rtl/apb_event.v $eco_src/rtl/apb_event.v"
fails = "bench:run/test=registers"
needs = ["build/eco/src-1.5/rtl/apb_event.v", "$eco_src/rtl/apb_event.v"]

# RELEASE 1.4 OUTLINE AND PINS
# Release 1.6 replaces release 1.5 in the chip with new timing models, constraints and GDS, and the same abstract.
# Release 1.5 keeps release 1.4's ports, pins, pin order and outline, so release 1.4's final DEF is the reference.
[frozen]
start = "build/flow-1.4/results/asap7/orxeq/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 drops into release 1.5's place in the chip, whose ports, pins and outline are release 1.4's"

# POWER
# Logic and clock network power, all but the SRAMs, within release 1.3's goal with the spares in.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.83

# SLACK
# A metal-only change on a clk_obs path adds a spare gate and up to 20 um of detour, 20 to 40 ps at SS, so the base
# keeps 40 ps of setup in func and capture. The chip's flat timing keeps 6 ps of hold in every mode at both corners.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_capture_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_capture_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# HAND-OFF VIEWS
# The committed release 1.6 abstract, timing models, hand-off constraints and spare list equal the ones that make
# release-1.6-views writes from the final design. The abstract also equals release 1.5's.
[[rebuilt]]
committed = "handoff/1.6/orxeq.lef"
built = "$flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/1.5/orxeq.lef"
built = "$flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/1.6/lib/*.lib"
built = "$flow/views/lib/*.lib"

[[rebuilt]]
committed = "handoff/1.6/sdc/*.sdc"
built = "$flow/views/sdc/*.sdc"

[[rebuilt]]
committed = "handoff/1.6/spares.csv"
built = "$flow/views/spares.csv"
