include = "signoff/orxeq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/orxeq/base/1_synth.v"
def = "build/flow/results/asap7/orxeq/eco/6_final.def"
gds = "build/flow/results/asap7/orxeq/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sram/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained in the layout database after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_obs_n", "rst_kal_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released by the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_clock_ctrl.u_obs_reset.retime_stage2", "u_clock_ctrl.u_kal_reset.retime_stage2"]
reason = "a fast domain's reset reaches pclk through a two-flop synchronizer for DOMAIN_STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_link.request", "u_tap_link.acknowledge", "u_apb_regs.u_obs_link.request_flag", "u_apb_regs.u_obs_link.acknowledge", "u_apb_regs.u_kal_link.request_flag", "u_apb_regs.u_kal_link.acknowledge", "u_apb_regs.u_*_event.toggle", "u_capture.g_bank[*].u_switch.open_a", "u_capture.u_write.grant"]
reason = "four-phase request and acknowledge levels, event toggles and bank gate states, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tap_link.held_data", "u_apb_regs.u_*_link.held_request", "u_apb_regs.u_*_link.held_response", "u_capture.u_write.tag0", "u_capture.u_write.tag1"]
reason = "words load only while request and acknowledge are low and are held until the acknowledge returns; tags are held while the bank is granted"

[[crossing]]
scheme = "other"
from = ["u_capture.u_write.select_kal", "u_capture.u_write.write_addr", "u_capture.u_write.write_data", "u_capture.u_write.write_bank", "u_capture.u_write.write_half", "u_capture.u_write.write_valid", "u_capture.u_read.hold", "u_capture.u_read.hold_bank", "u_capture.g_bank[*].u_switch.open_b", "u_kalman.u_sequencer.cap_rd_addr", "u_kalman.u_sequencer.cap_rd_en", "u_capture.g_bank[*].g_half[*].u_sram.u_macro"]
reason = "a capture bank's pin muxes change only while both switch clocks are stopped, and its read data is taken only after the switch has moved to clk_kal"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_sel"]
modes = ["shift", "capture"]
reason = "static for a pattern and synchronized into each controller's fast clock"

[[crossing]]
scheme = "other"
from = ["u_clock_ctrl.u_pclk_mux.test_allowed"]
modes = ["shift", "capture"]
reason = "the test gate enable rises a pclk cycle after the functional gate closes and then holds while scan_clk is idle"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "a chain's last flop changes only on a capture pulse, and the tester strobes scan_out a scan_clk period later"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# FAULTS
# A fault's build replaces or edits a file of the final design in the copy. Only part of the build
# folder is copied, so each such file is named in needs.
[[fault]]
name = "floorplan_bad_case"
build = "cp tests/cases/floorplan_bad/placed.def build/flow/results/asap7/orxeq/eco/6_final.def"
command = "CHECK_STAGE=placed CHECK_DEF=build/flow/results/asap7/orxeq/eco/6_final.def CHECK_CONFIG=flow/config.mk PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL: 2 fakeram_256x64 macros expected, 0 found"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.def"]

[[fault]]
name = "floorplan_other_die"
build = "sed -i 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 191520 136800 ) ;/' build/flow/results/asap7/orxeq/eco/6_final.def && grep -q '^DIEAREA ( 0 0 ) ( 191520 136800 ) ;' build/flow/results/asap7/orxeq/eco/6_final.def"
command = "CHECK_STAGE=placed CHECK_DEF=build/flow/results/asap7/orxeq/eco/6_final.def CHECK_CONFIG=flow/config.mk PLATFORM_DIR=$FLOW_HOME/platforms/asap7 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "FAIL: die is 191.520 x 136.800 um, not the fixed 190.512 x 136.080 um"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.def"]

[[fault]]
name = "latency_extra_stage"
build = "cp tests/cases/latency_extra_stage.v build/flow/results/asap7/orxeq/eco/6_final.v"
command = "python3 scripts/latency_check.py build/flow/results/asap7/orxeq/eco/6_final.v"
says = "FAIL the samples take 10 stages, the testbench measures 7"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.v"]

[[fault]]
name = "slvt_heavy"
build = "sed -i -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/flow/results/asap7/orxeq/eco/6_final.def"
command = "python3 scripts/slvt_share.py build/flow/results/asap7/orxeq/eco/6_final.def"
says = "FAIL SLVT share"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.def"]

[[fault]]
name = "clock_skewed"
build = "cp tests/cases/clock_skewed.def build/flow/results/asap7/orxeq/eco/6_final.def"
command = "CLOCK_DEF=build/flow/results/asap7/orxeq/eco/6_final.def openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL func SS clk_obs: skew"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.def"]

# An open SI stops the chain trace ahead of the flush. A flop whose SE is tied low keeps the
# chain whole for the trace and is left to the flush itself.
[[fault]]
name = "scan_open_input"
build = "mkdir -p build/verify/scan_open && python3 tests/scan/scan_chains.py build/flow/results/asap7/orxeq/eco/6_final.v build/verify/scan_open/chains.txt --broken build/verify/scan_open/broken.v && mv build/verify/scan_open/broken.v build/flow/results/asap7/orxeq/eco/6_final.v"
command = "python3 scripts/scan_flush.py --netlist build/flow/results/asap7/orxeq/eco/6_final.v --platform $FLOW_HOME/platforms/asap7"
says = "Scan flush: FAIL, the chains could not be traced"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.v"]

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/faults/tie_scan_enable.py build/flow/results/asap7/orxeq/eco/6_final.v 'u_kalman.u_taps.tap_direct[138]$_DFFE_PP_'"
command = "python3 scripts/scan_flush.py --netlist build/flow/results/asap7/orxeq/eco/6_final.v --platform $FLOW_HOME/platforms/asap7"
says = "Scan flush: FAIL, chains with errors:"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.v"]

# Only the bench's lines for pulses under the half period are printed, without the ones for
# pulses of some other full width.
[[fault]]
name = "occ_short_pulse"
patch = "tests/faults/scan_gate_without_latch.patch"
command = "make occ OCC_WORK=build/faults/occ || { grep -m 5 ' pulse of [0-9.]* ns$' build/faults/occ/occ.log; exit 1; }"
says = "high pulse of"

# HAND-OFF VIEWS
# The committed abstract, timing models and hand-off constraints equal the ones that make views writes from
# the final design.
[[rebuilt]]
committed = "handoff/orxeq.lef"
built = "build/flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/lib/*.lib"
built = "build/flow/views/lib/*.lib"

[[rebuilt]]
committed = "handoff/sdc/*.sdc"
built = "build/flow/views/sdc/*.sdc"
