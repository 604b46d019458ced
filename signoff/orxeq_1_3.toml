# Release 1.3: the 1.2 GHz speed grade of release 1.2, with clk_obs at 0.833 ns (make release-1.3).
# The RTL is release 1.2's with the patches in eco/1.3 (make src-1.3). The modes, macros, power feeds
# and crossings are those of the earlier releases, timed with the mode constraints in constraints/1.3.
include = ["signoff/orxeq_1_3.limits.toml", "signoff/orxeq.implementation.toml"]
design = "$eco_src/design.json"
patience = 3

[vars]
eco_src = "build/eco/src-1.3"
flow = "build/flow-1.3"
constraints = "constraints/1.3"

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
# design is the final one with every buffer on the clock paths of the tap manager's SRAMs swapped
# from SLVT to RVT, but the root buffer of their gated clk_obs tree. The buffers are found by tracing
# each SRAM's clock pin back through the tree in the DEF, which picks exactly the five that the fault
# of releases 1.0 and 1.1 names and the eight of release 1.2's. Every pin shape stays where it was, so
# the routing still reaches the pins and is extracted again for the planted design. The report reads
# the mode constraints in constraints/, at release 1.2's periods, which do not move the clock arrivals.
# On release 1.3's tree the slower branch leaves the skew under its bound, and the report fails on the
# shift-mode registers that it moves more than 30 ps from the mean.
[[fault]]
name = "clock_skewed"
build = '''f=$flow/results/asap7/orxeq/eco/6_final; python3 - $f.def <<'TRACE' && EXTRACT_DEF=$f.def EXTRACT_SPEF=$f.spef openroad -no_init -no_splash -exit scripts/extract_spef.tcl
import re, sys

path = sys.argv[1]
with open(path) as design:
    lines = design.readlines()

masters, pin_net, drivers = {}, {}, {}
section = net = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] in (["COMPONENTS"], ["NETS"]):
        section = words[0]
    elif words[:1] == ["END"]:
        section = None
    elif section == "COMPONENTS" and words[:1] == ["-"]:
        masters[words[1]] = (words[2], number)
    elif section == "NETS":
        if words[:1] == ["-"]:
            net = words[1]
        if net:
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0]):
                pin_net[instance, pin] = net
                if pin == "Y" and instance.startswith("clkbuf_"):
                    drivers[net] = instance
            if "+" in line or ";" in line:
                net = None

srams = sorted(name for name in masters if re.fullmatch(r"u_tap_manager\.u_\w+_sram\.u_macro", name))
if len(srams) != 2:
    sys.exit(f"clock_skewed: {len(srams)} tap manager SRAMs found, not 2")
chosen = set()
for sram in srams:
    chain = []
    net = pin_net.get((sram, "clk"))
    while net in drivers:
        chain.append(drivers[net])
        net = pin_net.get((drivers[net], "A"))
    if len(chain) < 3:
        sys.exit(f"clock_skewed: {sram} is clocked through {len(chain)} tree buffers")
    chosen.update(chain[:-1])

for name in sorted(chosen):
    master, number = masters[name]
    if not master.endswith("_ASAP7_75t_SL"):
        sys.exit(f"clock_skewed: {name} is {master}, not an SLVT buffer")
    lines[number] = lines[number].replace(f" {master} ", f" {master[:-2]}R ", 1)
    print(f"clock_skewed: {name} {master} to {master[:-2]}R")

with open(path, "w") as design:
    design.writelines(lines)
TRACE
'''
command = "CLOCK_DEF=$flow/results/asap7/orxeq/eco/6_final.def CLOCK_SPEF_SS=$flow/results/asap7/orxeq/eco/6_final.spef CLOCK_SPEF_FF=$flow/results/asap7/orxeq/eco/6_final.spef openroad -no_init -no_splash -exit scripts/clock_report.tcl"
says = "FAIL shift SS scan_clk: port register"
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
build = "cp rtl/apb_regs.v $eco_src/rtl/apb_regs.v"
fails = "bench:run/test=test_mode"
needs = ["$eco_src/rtl/apb_regs.v"]

# RELEASE 1.2 OUTLINE AND PINS
# Release 1.3 is laid out anew inside release 1.2's outline, with its pins where they were.
[frozen]
start = "build/flow-1.2/results/asap7/orxeq/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 replaces release 1.2 in the chip with new timing models and constraints only, so its ports, pins and outline stay"

# POWER
# The power of the logic and clock network (all but the SRAMs) may rise with the sample rate, at
# release 1.2's energy per sample: its 18.44 mW times 1200 / 1062.5.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 20.83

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
# The committed release 1.3 abstract, timing models and hand-off constraints equal the ones that make
# release-1.3-views writes from the final design. The abstract also equals release 1.2's.
[[rebuilt]]
committed = "handoff/1.3/orxeq.lef"
built = "$flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/1.2/orxeq.lef"
built = "$flow/views/orxeq.lef"

[[rebuilt]]
committed = "handoff/1.3/lib/*.lib"
built = "$flow/views/lib/*.lib"

[[rebuilt]]
committed = "handoff/1.3/sdc/*.sdc"
built = "$flow/views/sdc/*.sdc"

# LOCKSTEP BENCH
# To be enabled once tb/lockstep_tb.sv is committed. An extra bench has the design as dut, like the
# main bench, and counts towards coverage and mutants but not at a release. Its other keys are inc,
# defines and timescale.
# [[extra_bench]]
# top = "lockstep_tb"
# files = ["tb/lockstep_tb.sv"]
# plusargs = ["+seed=1", "+seed=2"]
