# Release 1.2: release 1.1's function built anew with clock gates on register banks (make release-1.2).
# The RTL and bench are release 1.1's (make eco_src). Limits, modes, macros, power feeds and crossings
# are shared with releases 1.0 and 1.1; the release's own bounds stand as goals below.
include = "signoff/orxeq.common.toml"
design = "$eco_src/design.json"
patience = 3

[vars]
eco_src = "build/eco/src"
flow = "build/flow-1.2"

[files]
synth = "$flow/results/asap7/orxeq/base/1_synth.v"
def = "$flow/results/asap7/orxeq/eco/6_final.def"
gds = "$flow/results/asap7/orxeq/eco/6_final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes an access at the first edge that sees psel with no access outstanding, so penable is not decoded"

# FAULTS
# A fault's build replaces or edits a file of the final design in the copy. Only part of the build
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

# The clock report times the final design on its own extraction, as make signoff does. The skewed
# design is the final one with the clock paths from the second level of the gated clk_obs tree to the
# tap manager's SRAMs swapped from SLVT to RVT buffers, which leaves the flops behind them late in shift. Every pin shape stays where it was, so the
# routing still reaches the pins and is extracted again for the planted design.
[[fault]]
name = "clock_skewed"
build = '''f=$flow/results/asap7/orxeq/eco/6_final; awk '/^COMPONENTS/ {c = 1} /^END COMPONENTS/ {c = 0} c && $2 ~ /^(clkbuf_(2_3__f|3_3__f|4_6__f|2_0__f|3_0_0|4_2__f)__008809_|clkbuf_sram_u_tap_manager_u_(direct|conj)_sram_u_macro)$/ {n += sub(/_ASAP7_75t_SL /, "_ASAP7_75t_R ")} {print} END {exit n != 8}' $f.def > $f.skewed.def && mv $f.skewed.def $f.def && EXTRACT_DEF=$f.def EXTRACT_SPEF=$f.spef openroad -no_init -no_splash -exit scripts/extract_spef.tcl'''
command = "CLOCK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=$flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=$flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL shift SS scan_clk: skew"
needs = ["$flow/results/asap7/orxeq/eco/6_final.def", "$flow/results/asap7/orxeq/eco/6_final.spef"]

[[fault]]
name = "clock_spef_missing"
build = "rm $flow/results/asap7/orxeq/eco/6_final.spef"
command = "CLOCK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=$flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=$flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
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
build = "cp rtl/apb_regs.v build/eco/src/rtl/apb_regs.v"
fails = "bench:run/test=test_mode"
needs = ["build/eco/src/rtl/apb_regs.v"]

# RELEASE 1.1 OUTLINE AND PINS
# Release 1.2 is laid out anew inside release 1.1's outline, with its pins where they were.
[frozen]
start = "build/flow/results/asap7/orxeq/apb_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.1 in the chip with new timing models only, so its ports, pins and outline stay"

# POWER
# The power of the logic and clock network (all but the SRAMs) is at most 90% of release 1.1's
# 21.194 mW (run 018).
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 19.07

# SLACK
# The chip's flat timing keeps these margins in the block: setup at SS in func and capture, and
# hold in every mode at both corners.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.010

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
# The committed release 1.2 abstract, timing models and hand-off constraints equal the ones that make
# release-1.2-views writes from the final design. The abstract also equals release 1.1's.
[[rebuilt]]
committed = "handoff/1.2/orxeq.lef"
built = "$flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/1.1/orxeq.lef"
built = "$flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/1.2/lib/*.lib"
built = "$flow/views/lib/*.lib"

[[rebuilt]]
committed = "handoff/1.2/sdc/*.sdc"
built = "$flow/views/sdc/*.sdc"
