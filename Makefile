include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/orxeq/base
TAPS ?= 6
THREADS := 8

# SOURCES
# SRAM models are for simulation only: synthesis takes the macros from their Liberty views.
RTL_FILES := $(sort $(filter-out rtl/fakeram%.v,$(wildcard rtl/*.v)))
UNITS := clock_ctrl ingress wl_fir obs_regs tap_manager capture kalman handshake apb_regs
FLOW_SDC := $(firstword $(wildcard constraints/flow.sdc constraints/func.sdc) $(BUILD)/private.sdc)
MODE_DIR := constraints
MODES := $(basename $(notdir $(wildcard $(MODE_DIR)/func.sdc $(MODE_DIR)/capture.sdc $(MODE_DIR)/shift.sdc)))

# LIBRARIES
SLOW_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[0-9]*.lib*)))
FAST_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[0-9]*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOW SETTINGS USED OUTSIDE THE FLOW
SCAN_EXCLUDE := $(shell sed -n 's/^export SCAN_EXCLUDE = //p' flow/config.mk)
SHIFT_GATES := $(shell sed -n 's/^export SHIFT_GATES = //p' flow/config.mk)

# CONTENT KEYS
# A stage is redone when the content of its inputs changes. Its key hashes those files and
# the key of the stage before it, and names the stamp that marks the stage done.
key = $(shell (echo $(2); sha256sum $(sort $(1))) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call key,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,TAPS=$(TAPS))
COUNT_KEY := $(call key,flow/count_cells.tcl,$(SYNTH_KEY))
FLOORPLAN_KEY := $(call key,flow/config.mk flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/controllers.tcl flow/pdn.tcl,$(SYNTH_KEY))
PLACE_KEY := $(call key,flow/pins.tcl flow/scan_stitch.tcl flow/export.tcl,$(FLOORPLAN_KEY))
EQUIV_KEY := $(call key,tools/equivalence.sh tools/equivalence.yaml,$(PLACE_KEY))
CTS_KEY := $(call key,flow/cts_setup.tcl flow/cts_finish.tcl flow/balance_shift.tcl $(MODE_DIR)/shift.sdc,$(PLACE_KEY))

# FLOW
# The stock flow runs one stage at a time, from the netlist that synthesis left in its results.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) TREE_SDC=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*'
ROUTER = $(ROUTER_EXE) -no_init -threads $(THREADS) -exit

.PHONY: all model bench synth counts floorplan place cts clocks timing cts_timing image equivalence early check_floorplan check_floorplan_bad ci clean
all: place

model:
	python3 model/gen_cases.py

bench:
	signoff run signoff/orxeq.toml --only lock,design,bench

# SYNTHESIS
# The flow takes a flat netlist, whose register names the equivalence check pairs with the
# RTL. A second build keeps the units as modules, only to count their cells.
synth: $(STAMPS)/synth-$(SYNTH_KEY)

SYNTHESIS = SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_PARAMETERS='TAPS=$(TAPS)' SYNTH_TOP=orxeq \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(FLOW_SDC) $(synthesize)

$(STAMPS)/synth-$(SYNTH_KEY):
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth $(STAMPS)
	SYNTH_UNITS= SYNTH_OUT=$(BUILD)/synth $(SYNTHESIS) > $(BUILD)/synth/synth.log 2>&1 \
	    || (tail -30 $(BUILD)/synth/synth.log; exit 1)
	touch $@

counts: $(STAMPS)/counts-$(COUNT_KEY)

$(STAMPS)/counts-$(COUNT_KEY):
	rm -rf $(BUILD)/counts
	mkdir -p $(BUILD)/counts $(STAMPS)
	SYNTH_UNITS='$(UNITS)' SYNTH_OUT=$(BUILD)/counts $(SYNTHESIS) > $(BUILD)/counts/synth.log 2>&1 \
	    || (tail -30 $(BUILD)/counts/synth.log; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) COUNT_NETLIST=$(BUILD)/counts/orxeq.v COUNT_OUT=$(BUILD)/counts/units.txt \
	openroad -no_init -no_splash -exit flow/count_cells.tcl > $(BUILD)/counts/count.log
	cat $(BUILD)/counts/units.txt
	touch $@

# FLOORPLAN
# The scan swap makes the flops anew under their names, and the flow's rewritten SDC loses
# the exceptions on their pins. Later stages therefore read the constraints file itself.
floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_KEY)

$(STAMPS)/floorplan-$(FLOORPLAN_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	rm -rf $(RESULTS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth/orxeq.v $(RESULTS)/1_2_yosys.v
	cp $(BUILD)/synth/orxeq.v $(RESULTS)/1_synth.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(FLOW_SDC) $(RESULTS)/2_1_floorplan.sdc
	cp $(FLOW_SDC) $(RESULTS)/2_floorplan.sdc
	RESULTS_DIR=$(RESULTS) STAGE=2_floorplan $(ROUTER) flow/export.tcl
	touch $@

# PLACEMENT
# Global and detailed placement, then one round of timing repair on the placed design.
place: $(STAMPS)/place-$(PLACE_KEY)

$(STAMPS)/place-$(PLACE_KEY): | $(STAMPS)/floorplan-$(FLOORPLAN_KEY)
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	RESULTS_DIR=$(RESULTS) STAGE=3_place $(ROUTER) flow/export.tcl
	touch $@

# CLOCK TREE
# A trial tree on the placed design, without timing repair. The scan_clk branches to the
# three controllers are then evened out in shift mode, where all flops form one domain.
cts: $(STAMPS)/cts-$(CTS_KEY)

$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	$(ORFS) do-cts
	BALANCE_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' BALANCE_SDC=$(MODE_DIR)/shift.sdc BALANCE_GATES='$(SHIFT_GATES)' \
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) $(ROUTER) flow/balance_shift.tcl > $(BUILD)/balance_shift.log 2>&1
	grep "Shift balance" $(BUILD)/balance_shift.log
	RESULTS_DIR=$(RESULTS) STAGE=4_cts $(ROUTER) flow/export.tcl
	touch $@

# Insertion and skew per domain, in every mode at both corners.
clocks: cts
	printf "%-8s %-5s %-9s %7s %8s %8s %8s %8s\n" mode corner clock sinks min_ps max_ps skew_ps left_out > $(BUILD)/clocks.txt
	@for mode in $(MODES); do for corner in slow fast; do \
	    libs='$(SLOW_LIBS) $(MACRO_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS) $(MACRO_LIBS)'; \
	    CLOCK_LIBS="$$libs" CLOCK_SDC=$(MODE_DIR)/$$mode.sdc CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	    SCAN_EXCLUDE='$(SCAN_EXCLUDE)' PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESULTS_DIR=$(RESULTS) STAGE=4_cts CLOCK_REPORT=$(BUILD)/clocks.txt \
	    $(ROUTER) flow/clock_report.tcl > $(BUILD)/clocks_$${mode}_$${corner}.log 2>&1 || exit 1; \
	done; done
	cat $(BUILD)/clocks.txt

# EQUIVALENCE
# The placed netlist, with scan_en held low, against the RTL.
equivalence: $(STAMPS)/equivalence-$(EQUIV_KEY)

$(STAMPS)/equivalence-$(EQUIV_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	$(equivalence) $(BUILD)/equivalence $(RESULTS)/3_place.v $(BUILD)/synth/stages 'TAPS=$(TAPS)' $(RTL_FILES)
	touch $@

# TIMING
# Each mode is timed alone, at the slow corner on the placed design, and at both corners
# once the trial tree is built.
timing: place
	mkdir -p $(BUILD)/timing
	@for mode in $(MODES); do \
	    TIMING_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' TIMING_SDC=$(MODE_DIR)/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESULTS_DIR=$(RESULTS) STAGE=3_place TIMING_REPORT=$(BUILD)/timing/$$mode.txt TIMING_PATHS=$(BUILD)/timing/$$mode.paths \
	    $(ROUTER) flow/report_timing.tcl > $(BUILD)/timing/$$mode.log 2>&1 || exit 1; \
	    echo "$$mode"; cat $(BUILD)/timing/$$mode.txt; \
	done

cts_timing: cts
	mkdir -p $(BUILD)/timing
	@for mode in $(MODES); do for corner in slow fast; do \
	    libs='$(SLOW_LIBS) $(MACRO_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS) $(MACRO_LIBS)'; \
	    TIMING_LIBS="$$libs" TIMING_SDC=$(MODE_DIR)/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) STAGE=4_cts \
	    TIMING_REPORT=$(BUILD)/timing/cts_$${mode}_$$corner.txt TIMING_PATHS=$(BUILD)/timing/cts_$${mode}_$$corner.paths \
	    $(ROUTER) flow/report_timing.tcl > $(BUILD)/timing/cts_$${mode}_$$corner.log 2>&1 || exit 1; \
	    echo "$$mode $$corner"; cat $(BUILD)/timing/cts_$${mode}_$$corner.txt; \
	done; done

# PICTURE
image: place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$(BUILD)/placed.png \
	openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1

# CHECKS
early: place
	signoff run signoff/orxeq.toml --out $(BUILD)/early --early $(RESULTS)/3_place.def

CHECK = CHECK_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check_floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def $(CHECK); \
	floorplan=$$?; \
	CHECK_STAGE=placed CHECK_DEF=$(RESULTS)/3_place.def $(CHECK) && exit $$floorplan

# The bad case must fail at both stages.
check_floorplan_bad:
	! CHECK_STAGE=floorplan CHECK_DEF=tests/cases/floorplan_bad/floorplan.def $(CHECK)
	! CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan_bad/placed.def $(CHECK)

ci: bench place equivalence early check_floorplan check_floorplan_bad

clean:
	rm -rf $(BUILD)

# OWN SIMULATIONS
# The scan flush runs on the newest stitched netlist; its bad case must fail on the broken chain alone.
.PHONY: scan-flush scan-flush-bad fourstate

scan-flush: place
	python3 scripts/scan_flush.py --results $(RESULTS) --platform $(PLATFORM_DIR)

scan-flush-bad: place
	python3 scripts/scan_flush.py --results $(RESULTS) --platform $(PLATFORM_DIR) --broken

fourstate: synth
	FLOW_HOME=$(FLOW_HOME) bash tools/fourstate.sh build/verify/fourstate synth=$(BUILD)/synth/orxeq.v
