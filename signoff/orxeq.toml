include = "signoff/orxeq.common.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/orxeq/base/1_synth.v"
def = "build/flow/results/asap7/orxeq/eco/6_final.def"
gds = "build/flow/results/asap7/orxeq/eco/6_final.gds"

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

# The clock report times the final design on its own extraction, as make signoff does. The skewed
# design is the final one with the clock path from the root of the gated clk_obs tree to the tap
# manager's SRAMs swapped from SLVT to RVT buffers. Every pin shape stays where it was, so the routing
# still reaches the pins and is extracted again for the planted design.
[[fault]]
name = "clock_skewed"
build = '''f=build/flow/results/asap7/orxeq/eco/6_final; awk '/^COMPONENTS/ {c = 1} /^END COMPONENTS/ {c = 0} c && $2 ~ /^(clkbuf_(2_0_0|4_0__f|5_0__f)__008810_|clkbuf_sram_u_tap_manager_u_(direct|conj)_sram_u_macro)$/ {n += sub(/_ASAP7_75t_SL /, "_ASAP7_75t_R ")} {print} END {exit n != 5}' $f.def > $f.skewed.def && mv $f.skewed.def $f.def && EXTRACT_DEF=$f.def EXTRACT_SPEF=$f.spef openroad -no_init -no_splash -exit scripts/extract_spef.tcl'''
command = "CLOCK_DEF=build/flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=build/flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=build/flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL func SS clk_obs: skew"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.def", "build/flow/results/asap7/orxeq/eco/6_final.spef"]

[[fault]]
name = "clock_spef_missing"
build = "rm build/flow/results/asap7/orxeq/eco/6_final.spef"
command = "CLOCK_DEF=build/flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=build/flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=build/flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "extraction missing"
needs = ["build/flow/results/asap7/orxeq/eco/6_final.def", "build/flow/results/asap7/orxeq/eco/6_final.spef"]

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
