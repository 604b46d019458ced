include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# RELEASE
# The flow builds release 1.0 from rtl/. RELEASE=1.2 builds release 1.2 in a folder of its own, from
# release 1.1's RTL (the patched copy that eco_src makes) with clock gates inferred by synthesis.
# RELEASE=1.3 builds the 1.2 GHz speed grade from release 1.2's RTL with the patches in eco/1.3,
# and takes the constraints written for its periods.
RELEASE ?= 1.0
ECO_SRC ?= build/eco/src
R13_SRC ?= build/eco/src-1.3
R15_SRC ?= build/eco/src-1.5
R16_SRC ?= build/eco/src-1.6
MODE_DIR := constraints
RTL_SOURCES := $(sort $(filter-out rtl/fakeram%.v,$(wildcard rtl/*.v)))
ifeq ($(RELEASE),1.2)
BUILD := build/flow-1.2
RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_SOURCES))
FLOW_CONFIG := flow/config_1.2.mk
SYNTH_GATES := $(shell sed -n 's/^export CLOCK_GATE_CELL = //p' flow/config_1.2.mk)
GDS_NODATE := scripts/gds_nodate.py
FLOORPLAN_FILES := flow/pins_fixed.tcl handoff/1.1/orxeq.lef
SIGNOFF_CONFIG := signoff/orxeq_1_2.toml
TIED_INPUT_CELLS := $(shell sed -n 's/^export TIED_INPUT_CELLS = //p' flow/config_1.2.mk)
SYNTH_DONT_USE += $(TIED_INPUT_CELLS)
SYNTH_GOAL := $(shell sed -n 's/^export SYNTH_GOAL = //p' flow/config_1.2.mk)
else ifeq ($(RELEASE),1.3)
BUILD := build/flow-1.3
RTL_FILES := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(RTL_SOURCES))
FLOW_CONFIG := flow/config_1.3.mk
SYNTH_GATES := $(shell sed -n 's/^export CLOCK_GATE_CELL = //p' flow/config_1.2.mk)
GDS_NODATE := scripts/gds_nodate.py
FLOORPLAN_FILES := flow/pins_fixed.tcl handoff/1.2/orxeq.lef flow/port_registers.tcl
SIGNOFF_CONFIG := signoff/orxeq_1_3.toml
TIED_INPUT_CELLS := $(shell sed -n 's/^export TIED_INPUT_CELLS = //p' flow/config_1.2.mk)
SYNTH_DONT_USE += $(TIED_INPUT_CELLS)
SYNTH_GOAL := $(shell sed -n 's/^export SYNTH_GOAL = //p' flow/config_1.2.mk)
MODE_DIR := constraints/1.3
else ifeq ($(RELEASE),1.4)
BUILD := build/flow-1.4
RTL_FILES := $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(RTL_SOURCES))
FLOW_CONFIG := flow/config_1.4.mk
SYNTH_GATES := $(shell sed -n 's/^export CLOCK_GATE_CELL = //p' flow/config_1.2.mk)
GDS_NODATE := scripts/gds_nodate.py
FLOORPLAN_FILES := flow/pins_fixed.tcl handoff/1.3/orxeq.lef flow/port_registers.tcl flow/place_1.4.tcl flow/spares.tcl
CTS_FILES := flow/cts_finish_1.4.tcl flow/scan_reorder.tcl
SPARE_LIST := scripts/spare_list.py
SIGNOFF_CONFIG := signoff/orxeq_1_4.toml
TIED_INPUT_CELLS := $(shell sed -n 's/^export TIED_INPUT_CELLS = //p' flow/config_1.2.mk)
SYNTH_DONT_USE += $(TIED_INPUT_CELLS)
SYNTH_GOAL := $(shell sed -n 's/^export SYNTH_GOAL = //p' flow/config_1.2.mk)
MODE_DIR := constraints/1.4
else ifeq ($(RELEASE),1.6)
BUILD := build/flow-1.6
RTL_FILES := $(patsubst rtl/%,$(R16_SRC)/rtl/%,$(RTL_SOURCES))
FLOW_CONFIG := flow/config_1.6.mk
SYNTH_GATES := $(shell sed -n 's/^export CLOCK_GATE_CELL = //p' flow/config_1.2.mk)
GDS_NODATE := scripts/gds_nodate.py
FLOORPLAN_FILES := flow/pins_fixed.tcl handoff/1.5/orxeq.lef flow/port_registers.tcl flow/place_1.4.tcl flow/spares.tcl
CTS_FILES := flow/cts_finish_1.4.tcl flow/scan_reorder.tcl
SPARE_LIST := scripts/spare_list.py
SIGNOFF_CONFIG := signoff/orxeq_1_6.toml
FLOORPLAN_LISTED_MISS := utilization is 55.2%, not 54% within one point
TIED_INPUT_CELLS := $(shell sed -n 's/^export TIED_INPUT_CELLS = //p' flow/config_1.2.mk)
SYNTH_DONT_USE += $(TIED_INPUT_CELLS)
SYNTH_GOAL := $(shell sed -n 's/^export SYNTH_GOAL = //p' flow/config_1.2.mk)
MODE_DIR := constraints/1.6
else
BUILD := build/flow
RTL_FILES := $(RTL_SOURCES)
FLOW_CONFIG := flow/config.mk
SYNTH_GATES :=
GDS_NODATE :=
FLOORPLAN_FILES :=
SIGNOFF_CONFIG := signoff/orxeq.toml
TIED_INPUT_CELLS :=
SYNTH_GOAL :=
endif
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/orxeq/base
ECO_RESULTS := $(BUILD)/results/asap7/orxeq/eco
VIEWS := $(BUILD)/views
TAPS ?= 6
THREADS := 8

# SOURCES
# SRAM models are for simulation only: synthesis takes the macros from their Liberty views.
UNITS := clock_ctrl ingress wl_fir obs_regs tap_manager capture kalman handshake apb_regs
FLOW_SDC := $(firstword $(wildcard $(MODE_DIR)/flow.sdc $(MODE_DIR)/func.sdc) $(BUILD)/private.sdc)
MODES := $(basename $(notdir $(wildcard $(MODE_DIR)/func.sdc $(MODE_DIR)/capture.sdc $(MODE_DIR)/shift.sdc)))

# LIBRARIES
SLOW_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2[0-9]*.lib*)))
FAST_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_FF_nldm_2[0-9]*.lib*)))
MACRO_LIBS := $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# FLOW SETTINGS USED OUTSIDE THE FLOW
FLOW_CONFIGS := $(sort flow/config.mk $(if $(filter 1.3 1.4 1.6,$(RELEASE)),flow/config_1.2.mk) $(if $(filter 1.4 1.6,$(RELEASE)),flow/config_1.3.mk) $(if $(filter 1.6,$(RELEASE)),flow/config_1.4.mk) $(FLOW_CONFIG))
SCAN_EXCLUDE := $(shell sed -n 's/^export SCAN_EXCLUDE = //p' flow/config.mk)
SHIFT_GATES := $(shell sed -n 's/^export SHIFT_GATES = //p' flow/config.mk)

# CONTENT KEYS
# A stage is redone when the content of its inputs changes. Its key hashes those files and
# the key of the stage before it, and names the stamp that marks the stage done.
key = $(shell (echo $(2); sha256sum $(sort $(1))) | sha256sum | cut -c1-16)
SYNTH_KEY := $(call key,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,TAPS=$(TAPS)$(SYNTH_GATES)$(TIED_INPUT_CELLS)$(SYNTH_GOAL))
COUNT_KEY := $(call key,flow/count_cells.tcl,$(SYNTH_KEY))
FLOORPLAN_KEY := $(call key,$(FLOW_CONFIGS) $(FLOORPLAN_FILES) flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/controllers.tcl flow/pdn.tcl,$(SYNTH_KEY))
PLACE_KEY := $(call key,flow/pins.tcl flow/scan_stitch.tcl flow/export.tcl $(wildcard flow/place_repair.tcl),$(FLOORPLAN_KEY))
EQUIV_KEY := $(call key,tools/equivalence.sh tools/equivalence.yaml,$(PLACE_KEY))
CTS_KEY := $(call key,flow/cts_setup.tcl flow/cts_finish.tcl flow/balance_shift.tcl $(MODE_DIR)/shift.sdc $(CTS_FILES),$(PLACE_KEY))
GRT_KEY := $(call key,$(FLOW_CONFIGS),grt-$(CTS_KEY))
ROUTE_KEY := $(call key,$(FLOW_CONFIGS),route-$(GRT_KEY))
FINAL_KEY := $(call key,flow/export.tcl,final-$(ROUTE_KEY))
ECO_KEY := $(call key,flow/eco.tcl $(GDS_NODATE),$(FINAL_KEY))
VIEWS_KEY := $(call key,flow/views.tcl tools/views.tcl flow/abstract.tcl flow/handoff_sdc.tcl $(wildcard $(MODE_DIR)/*.sdc) $(if $(SPARE_LIST),$(SPARE_LIST) scripts/spare_check.py),$(ECO_KEY))

# FLOW
# The stock flow runs one stage at a time, from the netlist that synthesis left in its results, and
# its steps in order under make -j too.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SHIFT_HOLD_MARGIN := $(shell sed -n 's/^export SHIFT_HOLD_MARGIN = //p' flow/config.mk)
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(THREADS) TREE_SDC=$(abspath $(FLOW_SDC)) \
	DONT_USE_CELLS='$(DONT_USE)'
ROUTER = $(ROUTER_EXE) -no_init -threads $(THREADS) -exit

.PHONY: all model bench synth counts floorplan place cts grt route final eco views clocks timing cts_timing grt_timing final_timing
.PHONY: image layout_image equivalence early check_floorplan check_floorplan_bad occ signoff ci clean
all: eco

model:
	python3 model/gen_cases.py

# The mutant check joined the bench check once every run passed, and coverage at RTL freeze.
BENCH_THREADS ?= 8
BENCH_CONFIG ?= $(SIGNOFF_CONFIG)
bench:
	signoff run $(BENCH_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/bench -j $(BENCH_THREADS)

# SYNTHESIS
# The flow takes a flat netlist, whose register names the equivalence check pairs with the
# RTL. A second build keeps the units as modules, only to count their cells.
synth: $(STAMPS)/synth-$(SYNTH_KEY)

SYNTHESIS = SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_PARAMETERS='TAPS=$(TAPS)' SYNTH_TOP=orxeq SYNTH_GATES='$(SYNTH_GATES)' SYNTH_GOAL='$(SYNTH_GOAL)' \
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
# The tree is built and setup and hold repaired on it at both corners. The scan_clk branches
# to the three controllers are then evened out in shift mode, where all flops form one domain,
# and the chain heads get their hold repair in that mode.
cts: $(STAMPS)/cts-$(CTS_KEY)

$(STAMPS)/cts-$(CTS_KEY): | $(STAMPS)/place-$(PLACE_KEY)
	$(ORFS) do-cts
	BALANCE_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' BALANCE_SDC=$(MODE_DIR)/shift.sdc BALANCE_GATES='$(SHIFT_GATES)' \
	BALANCE_DONT_USE='$(DONT_USE)' BALANCE_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) \
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(RESULTS) $(ROUTER) flow/balance_shift.tcl > $(BUILD)/balance_shift.log 2>&1
	grep "Shift balance" $(BUILD)/balance_shift.log
	RESULTS_DIR=$(RESULTS) STAGE=4_cts $(ROUTER) flow/export.tcl
	touch $@

# GLOBAL ROUTE
# The stage repairs design rules and timing on the routed estimates. It is judged here, by its
# overflow and slack, before detailed routing starts.
grt: $(STAMPS)/grt-$(GRT_KEY)

$(STAMPS)/grt-$(GRT_KEY): | $(STAMPS)/cts-$(CTS_KEY)
	$(ORFS) do-5_1_grt
	RESULTS_DIR=$(RESULTS) STAGE=5_1_grt $(ROUTER) flow/export.tcl
	touch $@

# DETAILED ROUTE
# Signals on M2 to M7, then filler cells in every free site.
route: $(STAMPS)/route-$(ROUTE_KEY)

$(STAMPS)/route-$(ROUTE_KEY): | $(STAMPS)/grt-$(GRT_KEY)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL
# The final report writes the database and DEF before it extracts the wires, then the GDS is
# merged from the DEF and the cells' layouts.
final: $(STAMPS)/final-$(FINAL_KEY)

$(STAMPS)/final-$(FINAL_KEY): | $(STAMPS)/route-$(ROUTE_KEY)
	$(ORFS) do-finish do-gds
	touch $@

# ECO
# The last setup, hold, slew and load misses of the extracted design are repaired on the routed
# database, which is then routed again where it changed, refilled and extracted. The flow's
# constraints cover the fast clocks of func and capture and get setup and hold repair. Shift
# mode gets hold repair only, because its setup has over 4 ns to spare. A pass that finds
# nothing passes the design on unchanged. The result is finished as a variant of its own, with
# its own report and GDS.
ECO_PASSES := $(FLOW_SDC):setup,hold $(MODE_DIR)/shift.sdc:hold

eco: $(STAMPS)/eco-$(ECO_KEY)

$(STAMPS)/eco-$(ECO_KEY): | $(STAMPS)/final-$(FINAL_KEY)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_0.odb
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_eco_0.spef
	@pass=0; for step in $(ECO_PASSES); do \
	    next=$$((pass + 1)); sdc=$${step%%:*}; repair=$${step#*:}; \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco_$$next \
	        ECO_SDC=$(abspath .)/$$sdc ECO_REPAIR="$$(echo $$repair | tr , " ")" \
	        ECO_INPUT=$(abspath $(ECO_RESULTS))/6_eco_$$pass ECO_OUTPUT=$(abspath $(ECO_RESULTS))/6_eco_$$next \
	        > $(ECO_RESULTS)/6_eco_$$next.log 2>&1 || { tail -20 $(ECO_RESULTS)/6_eco_$$next.log; exit 1; }; \
	    grep "^ECO" $(ECO_RESULTS)/6_eco_$$next.log; \
	    pass=$$next; \
	done; \
	cp $(ECO_RESULTS)/6_eco_$$pass.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/6_eco_1.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	$(if $(GDS_NODATE),python3 $(GDS_NODATE) $(ECO_RESULTS)/6_final.gds)
	touch $@

# VIEWS
# The hand-off views of the final design: GDS, LEF, a Liberty view for every mode and corner,
# the netlist, the extracted wires and the constraints of the three modes.
views: $(STAMPS)/views-$(VIEWS_KEY)

# write_views RESULTS VIEWS writes the hand-off views of the final design in RESULTS into VIEWS.
define write_views
	rm -rf $(2)
	mkdir -p $(2)/sdc $(2)/lib $(2)/logs $(2)/work
	cp $(1)/6_final.gds $(2)/orxeq.gds
	cp $(1)/6_final.v $(2)/orxeq.v
	cp $(1)/6_final.spef $(2)/orxeq.spef
	for lib in $(SEQ_LIBS); do \
	    sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(2)/work/$$(basename $$lib) || exit 1; \
	done
	VIEW_ODB=$(1)/6_final.odb VIEW_LEF=$(2)/orxeq.lef \
	$(VIEW_ROUTER) flow/abstract.tcl > $(2)/logs/lef.log 2>&1
	@pids=; for mode in $(MODES); do \
	    echo "views $$mode"; \
	    ( set -e; \
	    for corner in slow fast; do \
	        libs='$(call kit_libs,$(SLOW_LIBS),$(2)/work)'; [ $$corner = fast ] && libs='$(call kit_libs,$(FAST_LIBS),$(2)/work)'; \
	        HANDOFF_STEP=measure HANDOFF_LIBS="$$libs" HANDOFF_LEFS='$(VIEW_LEFS)' HANDOFF_DEF=$(1)/6_final.def \
	        HANDOFF_SPEF=$(1)/6_final.spef HANDOFF_SDC=$(MODE_DIR)/$$mode.sdc HANDOFF_CORNER=$$corner \
	        HANDOFF_REFS=$(2)/work/$${mode}_$$corner.refs \
	        openroad -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $(2)/logs/$${mode}_$${corner}_refs.log 2>&1; \
	    done; \
	    HANDOFF_STEP=write HANDOFF_MODE=$$mode HANDOFF_SDC=$(MODE_DIR)/$$mode.sdc HANDOFF_OUT=$(2)/sdc/orxeq_$$mode.sdc \
	    HANDOFF_REFS="$(2)/work/$${mode}_slow.refs $(2)/work/$${mode}_fast.refs" tclsh flow/handoff_sdc.tcl; \
	    grep -v '^set_driving_cell' $(2)/sdc/orxeq_$$mode.sdc > $(2)/work/$$mode.sdc; \
	    for corner in slow fast; do \
	        libs='$(call kit_libs,$(SLOW_LIBS),$(2)/work)'; [ $$corner = fast ] && libs='$(call kit_libs,$(FAST_LIBS),$(2)/work)'; \
	        VIEW_LIBS="$$libs" VIEW_ODB=$(1)/6_final.odb VIEW_SDC=$(2)/work/$$mode.sdc \
	        VIEW_SPEF=$(1)/6_final.spef VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	        VIEW_LIB=$(2)/lib/orxeq_$${mode}_$$corner.lib \
	        $(VIEW_ROUTER) flow/views.tcl > $(2)/logs/$${mode}_$$corner.log 2>&1; \
	    done ) > $(2)/logs/$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(2)/logs/*.log; exit 1; fi
	ls -l $(2) $(2)/lib $(2)/sdc
endef

$(STAMPS)/views-$(VIEWS_KEY): | $(STAMPS)/eco-$(ECO_KEY)
	$(call write_views,$(ECO_RESULTS),$(VIEWS))
	$(if $(SPARE_LIST),python3 $(SPARE_LIST) --def $(ECO_RESULTS)/6_final.def --platform $(PLATFORM_DIR) --csv $(VIEWS)/spares.csv $(SPARE_LIST_ARGS))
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
	$(equivalence) $(BUILD)/equivalence $(RESULTS)/3_place.v $(BUILD)/synth/$(if $(SYNTH_GATES),hints,stages) 'TAPS=$(TAPS)' $(RTL_FILES)
	touch $@

# The bad case swaps the enables of two clock gates of release 1.2 and must be found unequal.
.PHONY: equivalence_bad
equivalence_bad: place
	rm -rf $(BUILD)/equivalence_bad
	mkdir -p $(BUILD)/equivalence_bad
	python3 tests/faults/swap_gate_enables.py $(RESULTS)/3_place.v $(BUILD)/equivalence_bad/3_place.v
	status=0; $(equivalence) $(BUILD)/equivalence_bad/work $(BUILD)/equivalence_bad/3_place.v \
	    $(BUILD)/synth/$(if $(SYNTH_GATES),hints,stages) 'TAPS=$(TAPS)' $(RTL_FILES) || status=$$?; \
	if [ $$status = 1 ]; then echo "The swapped enables are found unequal, as they must be"; \
	else echo "FAIL the proof ended with $$status on swapped enables, not 1"; exit 1; fi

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

# Each mode at each corner on the final design, with its extracted wires.
final_timing: eco
	mkdir -p $(BUILD)/timing
	@for mode in $(MODES); do for corner in slow fast; do \
	    libs='$(SLOW_LIBS) $(MACRO_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS) $(MACRO_LIBS)'; \
	    TIMING_LIBS="$$libs" TIMING_SDC=$(MODE_DIR)/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESULTS_DIR=$(ECO_RESULTS) STAGE=6_final TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	    TIMING_REPORT=$(BUILD)/timing/final_$${mode}_$$corner.txt TIMING_PATHS=$(BUILD)/timing/final_$${mode}_$$corner.paths \
	    $(ROUTER) flow/report_timing.tcl > $(BUILD)/timing/final_$${mode}_$$corner.log 2>&1 || exit 1; \
	    echo "$$mode $$corner"; cat $(BUILD)/timing/final_$${mode}_$$corner.txt; \
	done; done

# PICTURES
image: place
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_PNG=$(BUILD)/placed.png \
	IMAGE_RESOLUTION=0.25 \
	openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/image.log 2>&1

# The routed design with its clock wires, for run records. The README's picture is unit_image.
layout_image: eco
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) IMAGE_DEF=$(ECO_RESULTS)/6_final.def IMAGE_PNG=$(BUILD)/layout.png \
	IMAGE_RESOLUTION=0.3 IMAGE_LAYERS='M2 M3 M4 M5 M6 M7' \
	openroad -no_init -no_splash -exit flow/image.tcl > $(BUILD)/layout_image.log 2>&1

# CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/early --early $(RESULTS)/3_place.def

CHECK = CHECK_CONFIG=flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# A release laid out again in the frozen outline after a change of its RTL can start above the 54% for which
# the outline was sized at RTL freeze. FLOORPLAN_LISTED_MISS gives the one failing line that such a release keeps
# as a listed miss (README, section Closed and open); a different or a further failing line fails the target.
check_floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(RESULTS)/2_floorplan.def $(CHECK) > $(BUILD)/check_floorplan_start.log 2>&1; \
	floorplan=$$?; cat $(BUILD)/check_floorplan_start.log; \
	if [ $$floorplan != 0 ] && [ -n "$(FLOORPLAN_LISTED_MISS)" ] \
	    && [ "$$(grep '^FAIL' $(BUILD)/check_floorplan_start.log)" = "FAIL: $(FLOORPLAN_LISTED_MISS)" ]; then \
	    echo "LISTED MISS at the floorplan: $(FLOORPLAN_LISTED_MISS)"; floorplan=0; \
	fi; \
	CHECK_STAGE=placed CHECK_DEF=$(RESULTS)/3_place.def $(CHECK) && exit $$floorplan

# The bad case must fail at both stages, and a die of the right shape but another size must
# fail on the fixed outline.
check_floorplan_bad:
	! CHECK_STAGE=floorplan CHECK_DEF=tests/cases/floorplan_bad/floorplan.def $(CHECK)
	! CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan_bad/placed.def $(CHECK)
	! CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan_bad/outline.def $(CHECK) > $(BUILD)/check_floorplan_outline.log 2>&1
	grep "FAIL: die is 191.520 x 136.800 um, not the fixed 190.512 x 136.080 um" $(BUILD)/check_floorplan_outline.log

# CI checks release 1.6, the design under work: its patched RTL and bench, with coverage and mutants, and its
# flow to placement with the checks on it. The other releases are covered by make signoff. The bench checks
# (mostly mutants) run beside the flow: 11 threads for the first, 4 for the second, each count fixed. A release
# with spares adds the spare check on the placed design and its bad cases.
.PHONY: ci-checks release-1.2 release-1.2-views
ci: src-1.6
	$(MAKE) --no-print-directory -j 2 --output-sync=target RELEASE=1.6 BENCH_THREADS=11 THREADS=4 ci-checks

ci-checks: bench place equivalence early check_floorplan check_floorplan_bad sdc_check sdc_check_bad \
    $(if $(SPARE_LIST),spare_check_placed spare_check_placed_bad)

# RELEASE 1.2
# The flow of release 1.2 runs in a make of its own, once the patched RTL is in place.
release-1.2: eco_src
	$(MAKE) --no-print-directory RELEASE=1.2 eco

release-1.2-views: eco_src
	$(MAKE) --no-print-directory RELEASE=1.2 views

# RELEASE 1.3
# Release 1.3 is release 1.2's RTL with the patches in eco/1.3, in a copy of its own whose design
# description runs clk_obs at the speed grade's period. Its flow runs in a make of its own.
.PHONY: src-1.3 release-1.3 release-1.3-views
R13_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
R13_CLK_OBS_NS := $(shell python3 -c 'import tomllib; r = [r for r in tomllib.load(open("constraints/periods.toml", "rb"))["release"] if "1.3" in r["names"]]; print(r[0]["periods"]["clk_obs"] / 1000)')
R13_SRC_KEY := $(call key,$(R13_PATCHES),$(ECO_SRC_KEY)-$(R13_CLK_OBS_NS))

src-1.3: $(R13_SRC)/stamp-$(R13_SRC_KEY)

$(R13_SRC)/stamp-$(R13_SRC_KEY): | eco_src
	$(call patched_copy,$(ECO_SRC),$(R13_SRC),$(R13_PATCHES))
	python3 -c 'import json, sys; old, new, period = sys.argv[1:]; d = json.load(open(old + "/design.json")); \
	    move = lambda f: new + f[len(old):] if f.startswith(old + "/") else f; \
	    d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    clocks = [c for c in d["clocks"] if c["port"] == "clk_obs"]; assert len(clocks) == 1; \
	    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period); \
	    json.dump(d, open(new + "/design.json", "w"), indent=2)' $(ECO_SRC) $(R13_SRC) $(R13_CLK_OBS_NS)
	touch $@

release-1.3: src-1.3
	$(MAKE) --no-print-directory RELEASE=1.3 eco

release-1.3-views: src-1.3
	$(MAKE) --no-print-directory RELEASE=1.3 views

# RELEASE 1.4
# Release 1.4 is release 1.3's RTL laid out again with spare cells, in a make of its own.
.PHONY: release-1.4 release-1.4-views
release-1.4: src-1.3
	$(MAKE) --no-print-directory RELEASE=1.4 eco

release-1.4-views: src-1.3
	$(MAKE) --no-print-directory RELEASE=1.4 views

# RELEASE 1.6
# Release 1.6 is laid out anew from release 1.5's RTL with the mends in eco/1.6, with release 1.4's flow settings,
# spare cells and pins.
.PHONY: release-1.6 release-1.6-views
release-1.6: src-1.6
	$(MAKE) --no-print-directory RELEASE=1.6 eco

release-1.6-views: src-1.6
	$(MAKE) --no-print-directory RELEASE=1.6 views

# release_copy FROM TO PATCHES makes the patched copy of a release's sources, with a design description that
# names the copy's files.
define release_copy
	$(call patched_copy,$(1),$(2),$(3))
	python3 -c 'import json, sys; old, new = sys.argv[1:]; d = json.load(open(old + "/design.json")); \
	    move = lambda f: new + f[len(old):] if f.startswith(old + "/") else f; \
	    d["files"] = [move(f) for f in d["files"]]; d["bench"]["files"] = [move(f) for f in d["bench"]["files"]]; \
	    json.dump(d, open(new + "/design.json", "w"), indent=2)' $(1) $(2)
endef

# RELEASE 1.5 SOURCES
# Release 1.5 is release 1.3's RTL and bench with the patches in eco/1.5 (the domain reset interrupt and the
# revision field), in a copy of its own whose design description names that copy's files.
R15_SRC ?= build/eco/src-1.5
R15_PATCHES := $(sort $(wildcard eco/1.5/*.patch))
R15_SRC_KEY := $(call key,$(R15_PATCHES),$(R13_SRC_KEY))

.PHONY: src-1.5
src-1.5: $(R15_SRC)/stamp-$(R15_SRC_KEY)

$(R15_SRC)/stamp-$(R15_SRC_KEY): | src-1.3
	$(call release_copy,$(R13_SRC),$(R15_SRC),$(R15_PATCHES))
	touch $@

# RELEASE 1.6 SOURCES
# Release 1.6 is release 1.5's RTL and bench with the patches in eco/1.6, in a copy of its own.
R16_PATCHES := $(sort $(wildcard eco/1.6/*.patch))
R16_SRC_KEY := $(call key,$(R16_PATCHES),$(R15_SRC_KEY))

.PHONY: src-1.6
src-1.6: $(R16_SRC)/stamp-$(R16_SRC_KEY)

$(R16_SRC)/stamp-$(R16_SRC_KEY): | src-1.5
	$(call release_copy,$(R15_SRC),$(R16_SRC),$(R16_PATCHES))
	touch $@

# LOCKSTEP OF RELEASE 1.3 AGAINST RELEASE 1.2
# Release 1.2's RTL (the eco_src copy) runs with its modules renamed beside the RTL in LOCKSTEP_RTL,
# and the bench compares every output port at every rising edge of clk_obs, clk_kal and pclk.
# lockstep_bad plants each fault of tests/faults/lockstep_*.patch in a copy of LOCKSTEP_RTL, and
# each must end in a mismatch. LOCKSTEP_SIM_ARGS is passed to the simulator as given. The default
# LOCKSTEP_RTL is made by src-1.3. lockstep_sources writes the renamed copy that a sign-off
# configuration names in its extra bench.
LOCKSTEP_RTL ?= $(R13_SRC)/rtl
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_WORK ?= build/lockstep
LOCKSTEP_SIM_ARGS ?=
LOCKSTEP_FAULTS := $(patsubst tests/faults/lockstep_%.patch,%,$(wildcard tests/faults/lockstep_*.patch))
LOCKSTEP_MODELS := $(abspath $(wildcard sram/*.v)) $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
LOCKSTEP_SRC_1_3 := $(if $(filter $(R13_SRC)/rtl,$(LOCKSTEP_RTL)),src-1.3)
LOCKSTEP_SOURCES = python3 scripts/lockstep_sources.py --reference $(ECO_SRC)/rtl --design $(LOCKSTEP_RTL) \
    --bench tb/lockstep_tb.sv --models $(LOCKSTEP_MODELS)

.PHONY: lockstep lockstep_bad lockstep_sources
lockstep_sources: eco_src $(LOCKSTEP_SRC_1_3)
	$(LOCKSTEP_SOURCES) --out $(LOCKSTEP_WORK)/signoff

lockstep: eco_src $(LOCKSTEP_SRC_1_3)
	@test -d $(LOCKSTEP_RTL) || { echo "FAIL lockstep: $(LOCKSTEP_RTL) is missing"; exit 1; }
	$(LOCKSTEP_SOURCES) --out $(LOCKSTEP_WORK)/run
	@status=0; for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP_WORK)/run/seed_$$seed.log; \
	    SEED=$$seed bash tools/simulate.sh $(LOCKSTEP_WORK)/run/files.f lockstep_tb +seed=$$seed $(LOCKSTEP_SIM_ARGS) \
	        > $$log 2>&1; \
	    grep -h -m 8 -e '^MISMATCH' -e '^ERROR' -e '^  1\.[23]:' $$log; \
	    if grep -q '^BENCH PASS' $$log; then echo "PASS $$(grep '^lockstep seed .*compared' $$log)"; \
	    else echo "FAIL lockstep seed $$seed, see $$log"; status=1; fi; \
	done; exit $$status

lockstep_bad: eco_src $(LOCKSTEP_SRC_1_3)
	@test -n "$(LOCKSTEP_FAULTS)" || { echo "FAIL lockstep_bad: no fault in tests/faults"; exit 1; }
	@status=0; for fault in $(LOCKSTEP_FAULTS); do \
	    work=$(LOCKSTEP_WORK)/$$fault; \
	    $(LOCKSTEP_SOURCES) --fault tests/faults/lockstep_$$fault.patch --out $$work > /dev/null || { status=1; continue; }; \
	    SEED=1 bash tools/simulate.sh $$work/files.f lockstep_tb +seed=1 $(LOCKSTEP_SIM_ARGS) > $$work/seed_1.log 2>&1; \
	    if grep -q '^BENCH PASS' $$work/seed_1.log || ! grep -q '^MISMATCH' $$work/seed_1.log; then \
	        echo "FAIL lockstep_bad: fault $$fault gives no mismatch, see $$work/seed_1.log"; status=1; \
	    else grep -m 2 -A 2 '^MISMATCH' $$work/seed_1.log; \
	        echo "fault $$fault: $$(grep -c '^MISMATCH' $$work/seed_1.log) mismatches printed, $$(grep 'edges with outputs that differ' $$work/seed_1.log | sed 's/.*: //'), as it must"; fi; \
	done; exit $$status

# OCC SIMULATION
# Both clock controllers and the pclk mux in the simulator, with the kit's models of their
# gates and ORs. The bench must end on its pass line.
OCC_REPORT := build/occ-report
OCC_WORK := $(OCC_REPORT)/rtl
OCC_RTL := clock_ctrl occ clock_mux clock_gate reset_sync sync_bit
OCC_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
OCC_SEED ?= 1
# OCC_ARGS passes plusargs to the bench, such as release 1.3's clk_obs period (+period_ns=0.833).
OCC_ARGS ?=

occ:
	rm -rf $(OCC_WORK)
	mkdir -p $(OCC_WORK)
	printf "%s\n" $(abspath tb/occ_tb.sv) $(abspath $(addprefix rtl/,$(addsuffix .v,$(OCC_RTL)))) \
	    $(OCC_MODELS) > $(OCC_WORK)/files.f
	SEED=$(OCC_SEED) bash tools/simulate.sh $(OCC_WORK)/files.f occ_tb +seed=$(OCC_SEED) $(OCC_ARGS) > $(OCC_WORK)/occ.log 2>&1 \
	    || (tail -20 $(OCC_WORK)/occ.log; exit 1)
	grep "^FIGURE\|^Cases\|^BENCH" $(OCC_WORK)/occ.log
	grep -q "^BENCH PASS" $(OCC_WORK)/occ.log

# SIGNOFF
# The sign-off command on the final design, then the project's own checks on the same design.
# Every check runs, and any that fails or cannot run fails the target.
SIGNOFF_OUT := build/signoff/full
# --record renews runs/signoff.csv, and --release applies the release bars.
SIGNOFF_ARGS ?=

# own_checks RESULTS NAME RTL SCAN LONGEST runs the project's own checks on the final design in RESULTS,
# with logs named after NAME, the four-state run on the RTL in RTL, the scan flush with the options in
# SCAN and the floorplan check with the pattern length LONGEST (empty: chains equal within one), and sets
# status to 1 if any fails or cannot run.
define own_checks
	echo "== clock report"; \
	CLOCK_DEF=$(1)/6_final.def CLOCK_SPEF_SS=$(1)/6_final.spef CLOCK_SPEF_FF=$(1)/6_final.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl > $(BUILD)/$(2)_clock_report.txt 2>&1 || status=1; \
	grep -v "^SRAM\|^LEFT" $(BUILD)/$(2)_clock_report.txt; \
	echo "== SLVT share"; \
	python3 scripts/slvt_share.py $(1)/6_final.def || status=1; \
	echo "== latency"; \
	python3 scripts/latency_check.py $(1)/6_final.v || status=1; \
	echo "== floorplan"; \
	CHECK_SCAN_LONGEST=$(5) CHECK_STAGE=placed CHECK_DEF=$(1)/6_final.def $(CHECK) > $(BUILD)/$(2)_check_floorplan.log 2>&1 || status=1; \
	grep "FAIL\|check_floorplan" $(BUILD)/$(2)_check_floorplan.log; \
	echo "== scan flush"; \
	if [ -f scripts/scan_flush.py ]; then \
	    python3 scripts/scan_flush.py --netlist $(1)/6_final.v --platform $(PLATFORM_DIR) --work build/verify/$(2)_scan $(4) || status=1; \
	else echo "FAIL scan flush: scripts/scan_flush.py is missing"; status=1; fi; \
	echo "== four-state"; \
	if [ -f tools/fourstate.sh ]; then \
	    FOURSTATE_RTL=$(3) FLOW_HOME=$(FLOW_HOME) bash tools/fourstate.sh build/verify/$(2)_fourstate final=$(1)/6_final.v || status=1; \
	else echo "FAIL four-state: tools/fourstate.sh is missing"; status=1; fi
endef

# make signoff signs off releases 1.0 to 1.4 and 1.6, each followed by the own checks on its design. Each
# sign-off holds about 5 GB while it runs, and six side by side ran out of the machine's 47 GB, so make -j 3
# runs three at a time. Releases 1.6 and 1.4, whose benches and fault lists are the longest, start first, on
# R16_SIGNOFF_THREADS and R14_SIGNOFF_THREADS cores, and the others follow in turn on SIGNOFF_THREADS cores
# each. Release 1.5, the metal change that
# release 1.6 replaces, is built and signed off at the commit that the README names. The controller checks
# run on the RTL and the final netlist for 1.0, 1.3, 1.4 and 1.6, and on the final netlist for 1.1 and 1.2.
# The own checks write into the release's build folder, which each target makes first. A step that fails
# leaves a mark, and the last line of the target fails on it. Each call of make stands on a line of its own,
# so that make -n prints the sign-off's commands and runs none of them.
APB_ECO_SIGNOFF_OUT := build/signoff/apb_eco
R12_SIGNOFF_OUT := build/signoff/orxeq_1_2
R12_RESULTS := build/flow-1.2/results/asap7/orxeq/eco
SIGNOFF_THREADS ?= $(THREADS)
R14_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
R16_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)

R13_SIGNOFF_OUT := build/signoff/orxeq_1_3
R13_RESULTS := build/flow-1.3/results/asap7/orxeq/eco

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3
signoff: signoff-1.6 signoff-1.4 signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

# Under make signoff the sign-offs run in three lanes, so that the longest ones start first whatever views are
# ready sooner: release 1.6 alone, release 1.4 then 1.2, and releases 1.0, 1.1 and 1.3 one after the other.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff-1.2: | signoff-1.4
signoff-1.1: | signoff-1.0
signoff-1.3: | signoff-1.1
endif

signoff-1.0: eco views
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff-1.0.failed
	@echo "== release 1.0 sign-off"; \
	signoff run signoff/orxeq.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    || touch $(BUILD)/signoff-1.0.failed
	@status=0; $(call own_checks,$(ECO_RESULTS),release_1.0,rtl); \
	[ $$status = 0 ] || touch $(BUILD)/signoff-1.0.failed
	@echo "== OCC"
	$(MAKE) --no-print-directory occ || touch $(BUILD)/signoff-1.0.failed
	@echo "== OCC on the netlist"
	$(MAKE) --no-print-directory occ-final OCC_NETLIST=$(ECO_RESULTS)/6_final.v OCC_REPORT=build/occ-report-1.0 \
	    || touch $(BUILD)/signoff-1.0.failed
	@! test -f $(BUILD)/signoff-1.0.failed

signoff-1.1: eco_src apb_eco apb_eco_views
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff-1.1.failed
	@echo "== release 1.1 sign-off"; \
	signoff run signoff/orxeq_eco.toml --out $(APB_ECO_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    || touch $(BUILD)/signoff-1.1.failed
	@status=0; $(call own_checks,$(APB_ECO_RESULTS),release_1.1,build/eco/src/rtl,--longest 982,982); \
	[ $$status = 0 ] || touch $(BUILD)/signoff-1.1.failed
	@echo "== OCC on the netlist"
	$(MAKE) --no-print-directory occ-final OCC_NETLIST=$(APB_ECO_RESULTS)/6_final.v OCC_REPORT=build/occ-report-1.1 \
	    || touch $(BUILD)/signoff-1.1.failed
	@! test -f $(BUILD)/signoff-1.1.failed

signoff-1.2: release-1.2-views
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff-1.2.failed
	@echo "== release 1.2 sign-off"; \
	signoff run signoff/orxeq_1_2.toml --out $(R12_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    || touch $(BUILD)/signoff-1.2.failed
	@status=0; $(call own_checks,$(R12_RESULTS),release_1.2,build/eco/src/rtl); \
	[ $$status = 0 ] || touch $(BUILD)/signoff-1.2.failed
	@echo "== OCC on the netlist"
	$(MAKE) --no-print-directory occ-final OCC_NETLIST=$(R12_RESULTS)/6_final.v OCC_REPORT=build/occ-report-1.2 \
	    || touch $(BUILD)/signoff-1.2.failed
	@! test -f $(BUILD)/signoff-1.2.failed

# Release 1.3 runs its clock report on its own constraints, and the controller bench with clk_obs at its
# period on the RTL and on the final netlist.
signoff-1.3: release-1.3-views
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff-1.3.failed
	@echo "== release 1.3 sign-off"; \
	signoff run signoff/orxeq_1_3.toml --out $(R13_SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    || touch $(BUILD)/signoff-1.3.failed
	@status=0; export CLOCK_CONSTRAINTS=constraints/1.3; $(call own_checks,$(R13_RESULTS),release_1.3,$(R13_SRC)/rtl); \
	[ $$status = 0 ] || touch $(BUILD)/signoff-1.3.failed
	@echo "== OCC at $(R13_CLK_OBS_NS) ns"
	$(MAKE) --no-print-directory occ OCC_WORK=build/occ-report-1.3/rtl OCC_ARGS=+period_ns=$(R13_CLK_OBS_NS) \
	    || touch $(BUILD)/signoff-1.3.failed
	@echo "== OCC on the netlist at $(R13_CLK_OBS_NS) ns"
	$(MAKE) --no-print-directory occ-final OCC_NETLIST=$(R13_RESULTS)/6_final.v OCC_REPORT=build/occ-report-1.3 \
	    OCC_ARGS=+period_ns=$(R13_CLK_OBS_NS) || touch $(BUILD)/signoff-1.3.failed
	@echo "== lockstep against release 1.2"
	$(MAKE) --no-print-directory lockstep || touch $(BUILD)/signoff-1.3.failed
	$(MAKE) --no-print-directory lockstep_bad || touch $(BUILD)/signoff-1.3.failed
	@! test -f $(BUILD)/signoff-1.3.failed

# Release 1.4 adds to release 1.3's own checks the spare check, the count of buffers on scan links (at most
# release 1.2's 1,124), the worst paths on the sign-off's own extraction, and the power by unit against
# release 1.3, whose power is taken again for it.
R14_SIGNOFF_OUT := build/signoff/orxeq_1_4
R14_RESULTS := build/flow-1.4/results/asap7/orxeq/eco
R14_POWER := build/power-1.4
R13_POWER_OUT := build/signoff/orxeq_1_3_power
SPARE_SETTINGS = $(foreach name,SPARE_PITCH_UM SPARE_MERGE_UM,$(shell sed -n 's/^export $(name) = //p' flow/config_1.4.mk))
SPARE_CHECK = python3 scripts/spare_check.py --def $(1) --platform $(PLATFORM_DIR) \
    --pitch $(word 1,$(SPARE_SETTINGS)) --merge $(word 2,$(SPARE_SETTINGS)) \
    --halo $(shell sed -n 's/^export MACRO_ROWS_HALO_X = //p' flow/config.mk)
TT_LIBS := $(filter-out %250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2[0-9]*.lib*)))
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(1) $(2) --limits signoff/orxeq_1_3.limits.toml \
    --liberty $(TT_LIBS) $(1)/power/macro0.lib $(1)/power/macro1.lib $(1)/power/macro2.lib

.PHONY: signoff-1.4 spare_check spare_check_bad spare_check_placed spare_check_placed_bad
signoff-1.4: release-1.4-views release-1.3-views
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff-1.4.failed
	@echo "== release 1.4 sign-off"; \
	signoff run signoff/orxeq_1_4.toml --out $(R14_SIGNOFF_OUT) -j $(R14_SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    || touch $(BUILD)/signoff-1.4.failed
	@status=0; export CLOCK_CONSTRAINTS=constraints/1.4; $(call own_checks,$(R14_RESULTS),release_1.4,$(R13_SRC)/rtl); \
	[ $$status = 0 ] || touch $(BUILD)/signoff-1.4.failed
	@echo "== spare cells"
	$(call SPARE_CHECK,$(R14_RESULTS)/6_final.def) || touch $(BUILD)/signoff-1.4.failed
	@echo "== buffers on scan links"
	python3 scripts/scan_links.py $(R14_RESULTS)/6_final.v --max-buffers 1124 || touch $(BUILD)/signoff-1.4.failed
	@echo "== OCC at $(R13_CLK_OBS_NS) ns"
	$(MAKE) --no-print-directory occ OCC_WORK=build/occ-report-1.4/rtl OCC_ARGS=+period_ns=$(R13_CLK_OBS_NS) \
	    || touch $(BUILD)/signoff-1.4.failed
	@echo "== OCC on the netlist at $(R13_CLK_OBS_NS) ns"
	$(MAKE) --no-print-directory occ-final OCC_NETLIST=$(R14_RESULTS)/6_final.v OCC_REPORT=build/occ-report-1.4 \
	    OCC_ARGS=+period_ns=$(R13_CLK_OBS_NS) || touch $(BUILD)/signoff-1.4.failed
	@echo "== worst paths"
	$(MAKE) --no-print-directory RELEASE=1.4 worst_paths WORST_SIGNOFF=$(R14_SIGNOFF_OUT) || touch $(BUILD)/signoff-1.4.failed
	@echo "== power by unit against release 1.3"
	rm -rf $(R14_POWER)
	mkdir -p $(R14_POWER)
	signoff run signoff/orxeq_1_3.toml --only power --out $(R13_POWER_OUT) -j $(R14_SIGNOFF_THREADS) > $(R14_POWER)/power_1.3.log 2>&1 \
	    || { tail -5 $(R14_POWER)/power_1.3.log; touch $(BUILD)/signoff-1.4.failed; }
	$(call POWER_BREAKDOWN,$(R13_POWER_OUT),$(R13_RESULTS)/6_final.v) > $(R14_POWER)/units_1.3.txt \
	    && $(call POWER_BREAKDOWN,$(R14_SIGNOFF_OUT),$(R14_RESULTS)/6_final.v) > $(R14_POWER)/units_1.4.txt \
	    && python3 scripts/power_compare.py $(R14_POWER)/units_1.3.txt $(R14_POWER)/units_1.4.txt \
	        --old-msps 1200 --new-msps 1200 --old-name 1.3 --new-name 1.4 \
	    || touch $(BUILD)/signoff-1.4.failed
	@! test -f $(BUILD)/signoff-1.4.failed

R14_POWER_OUT := build/signoff/orxeq_1_4_power

# Release 1.6 has release 1.4's own checks, the bench cases of its four mends on the final netlist, and the power by
# unit against release 1.4, whose power is taken again for it.
R16_SIGNOFF_OUT := build/signoff/orxeq_1_6
R16_RESULTS := build/flow-1.6/results/asap7/orxeq/eco
R16_POWER := build/power-1.6
R16_NETLIST_CASES := gain_at_release init_during_reset continuous_withdrawn close_events

.PHONY: signoff-1.6
signoff-1.6: release-1.6-views release-1.4-views
	@mkdir -p $(BUILD); rm -f $(BUILD)/signoff-1.6.failed
	@echo "== release 1.6 sign-off"; \
	signoff run signoff/orxeq_1_6.toml --out $(R16_SIGNOFF_OUT) -j $(R16_SIGNOFF_THREADS) $(SIGNOFF_ARGS) \
	    || touch $(BUILD)/signoff-1.6.failed
	@status=0; export CLOCK_CONSTRAINTS=constraints/1.6; $(call own_checks,$(R16_RESULTS),release_1.6,$(R16_SRC)/rtl); \
	[ $$status = 0 ] || touch $(BUILD)/signoff-1.6.failed
	@echo "== spare cells"
	$(call SPARE_CHECK,$(R16_RESULTS)/6_final.def) || touch $(BUILD)/signoff-1.6.failed
	@echo "== buffers on scan links"
	python3 scripts/scan_links.py $(R16_RESULTS)/6_final.v --max-buffers 1124 || touch $(BUILD)/signoff-1.6.failed
	@echo "== OCC at $(R13_CLK_OBS_NS) ns"
	$(MAKE) --no-print-directory occ OCC_WORK=build/occ-report-1.6/rtl OCC_ARGS=+period_ns=$(R13_CLK_OBS_NS) \
	    || touch $(BUILD)/signoff-1.6.failed
	@echo "== OCC on the netlist at $(R13_CLK_OBS_NS) ns"
	$(MAKE) --no-print-directory occ-final OCC_NETLIST=$(R16_RESULTS)/6_final.v OCC_REPORT=build/occ-report-1.6 \
	    OCC_ARGS=+period_ns=$(R13_CLK_OBS_NS) || touch $(BUILD)/signoff-1.6.failed
	@echo "== worst paths"
	$(MAKE) --no-print-directory RELEASE=1.6 worst_paths WORST_SIGNOFF=$(R16_SIGNOFF_OUT) || touch $(BUILD)/signoff-1.6.failed
	@echo "== bench cases of the mends on the final netlist"
	for test in $(R16_NETLIST_CASES); do \
	    $(MAKE) --no-print-directory netlist_bench NETLIST_BENCH_WORK=build/netlist-bench-1.6/$$test NETLIST_BENCH_TEST=$$test \
	        || touch $(BUILD)/signoff-1.6.failed; \
	done
	@echo "== power by unit against release 1.4"
	rm -rf $(R16_POWER)
	mkdir -p $(R16_POWER)
	signoff run signoff/orxeq_1_4.toml --only power --out $(R14_POWER_OUT) -j $(R16_SIGNOFF_THREADS) > $(R16_POWER)/power_1.4.log 2>&1 \
	    || { tail -5 $(R16_POWER)/power_1.4.log; touch $(BUILD)/signoff-1.6.failed; }
	$(call POWER_BREAKDOWN,$(R14_POWER_OUT),$(R14_RESULTS)/6_final.v) > $(R16_POWER)/units_1.4.txt \
	    && $(call POWER_BREAKDOWN,$(R16_SIGNOFF_OUT),$(R16_RESULTS)/6_final.v) > $(R16_POWER)/units_1.6.txt \
	    && python3 scripts/power_compare.py $(R16_POWER)/units_1.4.txt $(R16_POWER)/units_1.6.txt \
	        --old-msps 1200 --new-msps 1200 --old-name 1.4 --new-name 1.6 \
	    || touch $(BUILD)/signoff-1.6.failed
	@! test -f $(BUILD)/signoff-1.6.failed

# The bench's run NETLIST_BENCH_TEST of release 1.6 on a netlist, the final one by default, with the kit's cell
# models and no cell timing. The simulator ends with status 0 either way, so the bench's last line decides.
NETLIST_BENCH_NETLIST ?= $(R16_RESULTS)/6_final.v
NETLIST_BENCH_TEST ?= close_events
NETLIST_BENCH_WORK ?= build/netlist-bench-1.6

.PHONY: netlist_bench
netlist_bench: src-1.6
	rm -rf $(NETLIST_BENCH_WORK)
	mkdir -p $(NETLIST_BENCH_WORK)
	python3 tests/scan/kit_cells.py $(NETLIST_BENCH_WORK)/kit_wrappers.v $(OCC_MODELS)
	printf "%s\n" $(abspath $(R16_SRC)/tb/orxeq_tb.sv $(NETLIST_BENCH_NETLIST) $(NETLIST_BENCH_WORK)/kit_wrappers.v) \
	    $(OCC_MODELS) $(abspath $(wildcard sram/*.v)) > $(NETLIST_BENCH_WORK)/files.f
	bash tools/simulate.sh $(NETLIST_BENCH_WORK)/files.f orxeq_tb +test=$(NETLIST_BENCH_TEST) +period_ns=$(R13_CLK_OBS_NS) \
	    > $(NETLIST_BENCH_WORK)/bench.log 2>&1 || { tail -20 $(NETLIST_BENCH_WORK)/bench.log; exit 1; }
	grep "^run \|^BENCH\|errors$$" $(NETLIST_BENCH_WORK)/bench.log
	grep -q "^BENCH PASS" $(NETLIST_BENCH_WORK)/bench.log

# The spare check on the final design, and in CI on the placed one. Its bad cases take out the cluster of
# the grid point (4, 3), in the middle of the core, and one spare cell, and each must fail on its own line.
SPARE_BAD := $(BUILD)/spare_bad
define spare_check_bad
	rm -rf $(SPARE_BAD)
	mkdir -p $(SPARE_BAD)
	python3 tests/faults/remove_spare.py $(1) $(SPARE_BAD)/cluster.def --cluster 22
	! $(call SPARE_CHECK,$(SPARE_BAD)/cluster.def) > $(SPARE_BAD)/cluster.log 2>&1
	grep "FAIL rule 1: grid point (4, 3)" $(SPARE_BAD)/cluster.log
	python3 tests/faults/remove_spare.py $(1) $(SPARE_BAD)/cell.def --instance spare_30_xor
	! $(call SPARE_CHECK,$(SPARE_BAD)/cell.def) > $(SPARE_BAD)/cell.log 2>&1
	grep "FAIL rule 2: full spares hold 62 XOR2x1" $(SPARE_BAD)/cell.log
endef

spare_check: eco
	$(call SPARE_CHECK,$(ECO_RESULTS)/6_final.def)

spare_check_bad: eco
	$(call spare_check_bad,$(ECO_RESULTS)/6_final.def)

spare_check_placed: place
	$(call SPARE_CHECK,$(RESULTS)/3_place.def)

spare_check_placed_bad: place
	$(call spare_check_bad,$(RESULTS)/3_place.def)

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

# SCAN LINK TRACE
# Every scan link of the final design timed in shift mode at FF on its own extraction (scripts/scan_link_trace.tcl),
# summed up by scripts/scan_links.py --trace into $(SCAN_TRACE)/summary.txt. It is a record's measurement, not a
# check: the bound on buffers on scan links is make signoff-1.4's.
SCAN_TRACE := $(BUILD)/scan_link_trace

.PHONY: scan_link_trace
scan_link_trace: eco
	rm -rf $(SCAN_TRACE)
	mkdir -p $(SCAN_TRACE)
	TRACE_LIBS='$(FAST_LIBS) $(MACRO_LIBS)' TRACE_ODB=$(ECO_RESULTS)/6_final.odb TRACE_SPEF=$(ECO_RESULTS)/6_final.spef \
	TRACE_SDC=$(MODE_DIR)/shift.sdc TRACE_OUT=$(SCAN_TRACE)/links.tsv \
	$(ROUTER_EXE) -no_init -threads 3 -exit scripts/scan_link_trace.tcl > $(SCAN_TRACE)/trace.log 2>&1 \
	    || { tail -20 $(SCAN_TRACE)/trace.log; exit 1; }
	python3 scripts/scan_links.py --trace $(SCAN_TRACE)/links.tsv > $(SCAN_TRACE)/summary.txt
	cat $(SCAN_TRACE)/summary.txt

# WORST PATHS
# The three worst setup paths of each mode at the slow corner and the three worst hold paths at
# the fast one, on the final design with its extracted wires. Each session loads one corner,
# because with both loaded the generated clocks' latencies mix the corners. Each session also
# writes the worst path of every port group, and func setup at SS the headroom of each clock and
# path group.
WORST_PATHS := $(BUILD)/worst_paths
WORST_RECORD := $(BUILD)/worst_paths.txt
# With WORST_SIGNOFF set to a sign-off output folder, the paths are timed on that run's own extraction
# for each corner, so that they match its slack. RELEASE picks the design: 1.0, 1.1 (the ECO on 1.0's
# database) or 1.2.
WORST_SIGNOFF ?=
WORST_RESULTS = $(if $(filter 1.1,$(RELEASE)),$(APB_ECO_RESULTS),$(ECO_RESULTS))

.PHONY: worst_paths
worst_paths: $(if $(filter 1.1,$(RELEASE)),apb_eco,eco)
	rm -rf $(WORST_PATHS)
	mkdir -p $(WORST_PATHS)
	@for mode in $(MODES); do for check in setup hold; do \
	    libs='$(SLOW_LIBS) $(MACRO_LIBS)'; corner=SS; \
	    [ $$check = hold ] && libs='$(FAST_LIBS) $(MACRO_LIBS)' && corner=FF; \
	    spef=$(WORST_RESULTS)/6_final.spef; [ -n "$(WORST_SIGNOFF)" ] && spef=$(WORST_SIGNOFF)/parasitics/$$corner.spef; \
	    headroom=; [ $$mode.$$check = func.setup ] && headroom=$(WORST_PATHS)/headroom.txt; \
	    WORST_LIBS="$$libs" WORST_ODB=$(WORST_RESULTS)/6_final.odb WORST_SPEF=$$spef \
	    WORST_SDC=$(MODE_DIR)/$$mode.sdc WORST_MODE=$$mode WORST_CORNER=$$corner WORST_CHECK=$$check \
	    WORST_REPORT=$(WORST_PATHS)/$${mode}_$$check.txt WORST_PORTS=$(WORST_PATHS)/$${mode}_$${check}_ports.txt \
	    WORST_HEADROOM=$$headroom \
	    $(ROUTER_EXE) -no_init -threads 3 -exit scripts/worst_paths.tcl > $(WORST_PATHS)/$${mode}_$$check.log 2>&1 \
	        || { tail -20 $(WORST_PATHS)/$${mode}_$$check.log; exit 1; }; \
	done; done
	@echo "Written by scripts/worst_paths.tcl with port_paths.tcl and headroom.tcl (make worst_paths RELEASE=$(RELEASE)) from $(WORST_RESULTS)/6_final.odb and $(if $(WORST_SIGNOFF),$(WORST_SIGNOFF)/parasitics,6_final.spef)" > $(WORST_RECORD)
	@for mode in $(MODES); do for check in setup hold; do \
	    echo >> $(WORST_RECORD); cat $(WORST_PATHS)/$${mode}_$$check.txt >> $(WORST_RECORD); \
	done; done
	@for mode in $(MODES); do for check in setup hold; do \
	    echo >> $(WORST_RECORD); cat $(WORST_PATHS)/$${mode}_$${check}_ports.txt >> $(WORST_RECORD); \
	done; done
	@echo >> $(WORST_RECORD)
	@cat $(WORST_PATHS)/headroom.txt >> $(WORST_RECORD)
	cat $(WORST_RECORD)

# HEADROOM AT PLACEMENT
# The func setup paths at SS of the placed design, with ideal clocks and estimated wires, and the
# headroom of each clock and path group, to judge a change before the tree is built.
PLACED_HEADROOM := $(BUILD)/placed_headroom

.PHONY: placed_headroom
placed_headroom: place
	rm -rf $(PLACED_HEADROOM)
	mkdir -p $(PLACED_HEADROOM)
	WORST_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' WORST_ODB=$(RESULTS)/3_place.odb WORST_SPEF= PLATFORM_DIR=$(PLATFORM_DIR) \
	WORST_SDC=$(MODE_DIR)/func.sdc WORST_MODE=func WORST_CORNER=SS WORST_CHECK=setup \
	WORST_REPORT=$(PLACED_HEADROOM)/func_setup.txt WORST_PORTS=$(PLACED_HEADROOM)/func_setup_ports.txt \
	WORST_HEADROOM=$(PLACED_HEADROOM)/headroom.txt \
	$(ROUTER_EXE) -no_init -threads 3 -exit scripts/worst_paths.tcl > $(PLACED_HEADROOM)/func_setup.log 2>&1 \
	    || { tail -20 $(PLACED_HEADROOM)/func_setup.log; exit 1; }
	cat $(PLACED_HEADROOM)/func_setup.txt $(PLACED_HEADROOM)/headroom.txt

# UNIT PICTURE
# The placed cells of the final design coloured by unit, over the macros and pins, with release 1.4's spare
# clusters, for the README.
.PHONY: unit_image
unit_image: eco
	mkdir -p $(BUILD)/unit_image
	python3 scripts/unit_image.py --def $(ECO_RESULTS)/6_final.def --platform $(PLATFORM_DIR) --png $(BUILD)/unit_image/layout.png $(if $(SPARE_LIST),--spares)
	cp $(BUILD)/unit_image/layout.png doc/layout.png

# CONTROLLER REPORT
# The OCC bench on the controllers' cells as the final netlist has them: once on the fan-in of
# the controller outputs, cut out of the flat netlist, and once on the whole netlist, each under
# the RTL's module name. Both take their scan data from the bench, which loads the reset retiming
# flops through the chains (in the cut, through its scan data nets) at the places that the
# extraction writes to reset_load.svh. Then the bench's two bad inputs on every design, each of
# which must fail, and the tables and waveforms of the controller report. OCC_SIGNOFF_RUN names
# the run whose sign-off is quoted, and must be the run of the current layout.
OCC_CUT := $(OCC_REPORT)/cut
OCC_WHOLE := $(OCC_REPORT)/whole
OCC_NETLIST := $(ECO_RESULTS)/6_final.v
OCC_SIGNOFF := build/signoff/full
OCC_SIGNOFF_RUN ?= 010-full-signoff
OCC_BAD := squeeze_ps=300 extra_pulse
OCC_RUN = SEED=$(OCC_SEED) bash tools/simulate.sh $(1)/files.f occ_tb +seed=$(OCC_SEED) $(OCC_ARGS) > $(1)/occ.log 2>&1 \
	    || (tail -20 $(1)/occ.log; exit 1); \
	grep "^Cases\|^BENCH" $(1)/occ.log; \
	grep -q "^BENCH PASS" $(1)/occ.log

.PHONY: occ-final occ-bad occ-report

occ-final:
	rm -rf $(OCC_CUT) $(OCC_WHOLE)
	mkdir -p $(OCC_CUT) $(OCC_WHOLE)
	python3 tests/scan/kit_cells.py $(OCC_CUT)/kit_wrappers.v $(OCC_MODELS)
	python3 tests/occ/extract_controllers.py --chains $(OCC_CUT)/reset_load.svh $(OCC_NETLIST) $(OCC_CUT)/clock_ctrl.v \
	    $(OCC_MODELS) > $(OCC_CUT)/extract.log
	cat $(OCC_CUT)/extract.log
	printf "%s\n" +define+OCC_RESET_LOAD +incdir+$(abspath $(OCC_CUT)) \
	    $(abspath tb/occ_tb.sv $(OCC_CUT)/clock_ctrl.v $(OCC_CUT)/kit_wrappers.v) $(OCC_MODELS) > $(OCC_CUT)/files.f
	$(call OCC_RUN,$(OCC_CUT))
	python3 tests/occ/extract_controllers.py --whole --chains $(OCC_WHOLE)/reset_load.svh $(OCC_NETLIST) \
	    $(OCC_WHOLE)/clock_ctrl.v $(OCC_MODELS)
	printf "%s\n" +define+OCC_RESET_LOAD +incdir+$(abspath $(OCC_WHOLE)) \
	    $(abspath tb/occ_tb.sv $(OCC_WHOLE)/clock_ctrl.v $(OCC_NETLIST) $(OCC_CUT)/kit_wrappers.v) \
	    $(OCC_MODELS) $(abspath $(wildcard sram/*.v)) > $(OCC_WHOLE)/files.f
	$(call OCC_RUN,$(OCC_WHOLE))

occ-bad: occ occ-final
	@for design in $(OCC_WORK) $(OCC_CUT) $(OCC_WHOLE); do for bad in $(OCC_BAD); do \
	    log=$$design/bad_$${bad%%=*}.log; \
	    SEED=$(OCC_SEED) bash tools/simulate.sh $$design/files.f occ_tb +seed=$(OCC_SEED) +$$bad > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log && grep -q "^ERROR" $$log; then \
	        echo "OCC $$design +$$bad: fails as it must, $$(grep -m1 "^ERROR" $$log)"; \
	    else echo "OCC $$design +$$bad: FAIL, the bad input was not caught"; exit 1; fi; \
	done; done

# OCC ON EVERY RELEASE
# The bench on the RTL and on the final netlists of releases 1.0, 1.1 and 1.2 (cut and whole), at
# each seed of OCC_SEEDS. Every run goes on after a failure, and the target fails if any did.
OCC_SEEDS ?= 1 2 3
OCC_RELEASES = 1.0=build/flow/results/asap7/orxeq/eco/6_final.v \
	1.1=build/flow/results/asap7/orxeq/apb_eco/6_final.v 1.2=$(R12_RESULTS)/6_final.v
OCC_RELEASES_OUT := build/occ-releases

.PHONY: occ-releases
occ-releases:
	rm -rf $(OCC_RELEASES_OUT)
	@status=0; for seed in $(OCC_SEEDS); do \
	    echo "== RTL, seed $$seed"; \
	    $(MAKE) --no-print-directory -s occ OCC_SEED=$$seed OCC_WORK=$(OCC_RELEASES_OUT)/rtl/seed$$seed || status=1; \
	    for release in $(OCC_RELEASES); do \
	        echo "== release $${release%%=*}, seed $$seed"; \
	        $(MAKE) --no-print-directory -s occ-final OCC_SEED=$$seed OCC_NETLIST=$${release#*=} \
	            OCC_REPORT=$(OCC_RELEASES_OUT)/$${release%%=*}/seed$$seed || status=1; \
	    done; \
	done; \
	grep -H "^CASE|.*|reset during a burst|" $(OCC_RELEASES_OUT)/*/seed*/occ.log $(OCC_RELEASES_OUT)/*/seed*/*/occ.log; \
	exit $$status

occ-report: occ-bad
	mkdir -p doc/controller
	python3 tests/occ/waveform.py $(OCC_WHOLE)/occ.log obs doc/controller/obs_waveform.png --source "$(OCC_NETLIST)"
	python3 tests/occ/waveform.py $(OCC_WHOLE)/occ.log kal doc/controller/kal_waveform.png --source "$(OCC_NETLIST)"
	python3 tests/occ/report.py --work $(OCC_REPORT) --netlist $(OCC_NETLIST) --signoff $(OCC_SIGNOFF) \
	    --run $(OCC_SIGNOFF_RUN) --seed $(OCC_SEED)

# CONSTRAINTS
# The mode constraints of every release are written from constraints/src with the clock periods in
# constraints/periods.toml. sdc_check writes them again into a scratch folder and fails if any committed file
# differs, or if a release folder holds a file that the templates no longer make.
SDC_CHECK := build/sdcgen/check
SDC_COMMITTED ?= .
SDC_FOLDERS := constraints constraints/1.3 constraints/1.4 constraints/1.5 constraints/1.6

.PHONY: sdc sdc_check sdc_check_bad
sdc:
	python3 scripts/make_sdc.py

sdc_check:
	rm -rf $(SDC_CHECK)
	python3 scripts/make_sdc.py --root $(SDC_CHECK) > /dev/null
	@status=0; for folder in $(SDC_FOLDERS); do \
	    for file in $$(ls $(SDC_CHECK)/$$folder/*.sdc $(SDC_COMMITTED)/$$folder/*.sdc 2>/dev/null | xargs -n 1 basename | sort -u); do \
	        if ! cmp -s $(SDC_CHECK)/$$folder/$$file $(SDC_COMMITTED)/$$folder/$$file; then \
	            echo "FAIL $(SDC_COMMITTED)/$$folder/$$file differs from what its template gives"; \
	            diff $(SDC_CHECK)/$$folder/$$file $(SDC_COMMITTED)/$$folder/$$file | head -5; \
	            status=1; \
	        fi; \
	    done; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL sdc_check, run make sdc"; exit 1; fi; \
	echo "PASS sdc_check: every committed SDC equals its template's"

# The bad case changes one bound in a copy of the committed files, which sdc_check must find.
SDC_BAD := build/sdcgen/bad

sdc_check_bad:
	rm -rf $(SDC_BAD)
	for folder in $(SDC_FOLDERS); do mkdir -p $(SDC_BAD)/$$folder && cp $$folder/*.sdc $(SDC_BAD)/$$folder/ || exit 1; done
	sed -i '0,/^set_max_delay 4833 /s//set_max_delay 4933 /' $(SDC_BAD)/constraints/1.3/capture.sdc
	! cmp -s constraints/1.3/capture.sdc $(SDC_BAD)/constraints/1.3/capture.sdc
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sdc_check SDC_COMMITTED=$(SDC_BAD) \
	        > $(SDC_BAD)/check.log 2>&1; then \
	    cat $(SDC_BAD)/check.log; echo "FAIL sdc_check_bad: sdc_check passed on the changed bound"; exit 1; \
	fi; \
	cat $(SDC_BAD)/check.log; \
	grep -q '^FAIL $(SDC_BAD)/constraints/1.3/capture.sdc differs' $(SDC_BAD)/check.log || \
	    { echo "FAIL sdc_check_bad: sdc_check failed, but not on the changed file"; exit 1; }
	@echo "PASS sdc_check_bad: sdc_check failed on the changed bound"

# HAND-OFF VIEWS
# Each view session runs on one thread, with the three modes side by side. Sign-off reads the kit's
# clock gates without the condition on their test enable, so that a clock passes a gate that scan_en
# holds open; the views read copies of the sequential libraries made the same way.
VIEW_ROUTER = $(ROUTER_EXE) -no_init -threads 1 -exit
SEQ_LIBS = $(foreach lib,$(SLOW_LIBS) $(FAST_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))
kit_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(2)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)
VIEW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(patsubst %.lib,%.lef,$(subst /lib/NLDM/,/lef/,$(MACRO_LIBS)))

# HAND-OFF CHECK
# The committed hand-off views as a chip team uses them, on the final netlist and the flow's
# extracted wires, from which the views were written. The hand-off constraints must time the
# block as its own constraints do (worst slack and every port group, within 2 ps). A top made
# only for this check holds orxeq by its LEF and timing model behind the specification's
# drivers, and the slack of each port group there must agree with the block's flat timing
# within HANDOFF_TOLERANCE ps. Setup under a bound that ignores clock latency is printed but not
# judged, since a model cannot drop the latency inside it. The bad case times the fast corner
# with the slow model and must fail. handoff_signoff sets the hand-off constraints against the last sign-off's worst setup
# (SS) and hold (FF), on sign-off's own extracted wires, within 2 ps.
.PHONY: handoff_kit handoff_check handoff_check_bad handoff_signoff

HANDOFF := handoff
HANDOFF_WORK := build/handoff/check
HANDOFF_SIGNOFF := build/signoff/full
HANDOFF_TOLERANCE := 8
HANDOFF_CASES := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)

# These take mode and corner from the shell, and their libraries from kit and libs.
handoff_libs = libs='$(SLOW_LIBS)'; kit='$(call kit_libs,$(SLOW_LIBS),$(HANDOFF_WORK)/kit)'; rc=SS; \
	if [ $$corner = fast ]; then libs='$(FAST_LIBS)'; kit='$(call kit_libs,$(FAST_LIBS),$(HANDOFF_WORK)/kit)'; rc=FF; fi
handoff_block = TIMING_LIBS="$$kit" TIMING_LEFS='$(VIEW_LEFS)' TIMING_NETLIST=$(ECO_RESULTS)/6_final.v \
	TIMING_CORNER=$$corner openroad -no_init -no_splash -threads 1 -exit tests/top/block_timing.tcl
handoff_top = TOP_LIBS="$$libs" TOP_LEFS='$(filter-out $(PLATFORM_DIR)/lef/fakeram%,$(VIEW_LEFS)) $(HANDOFF)/orxeq.lef' \
	TOP_VERILOG=tests/top/orxeq_top.v TOP_SDC=$(HANDOFF)/sdc/orxeq_$$mode.sdc TOP_CORNER=$$corner \
	openroad -no_init -no_splash -threads 1 -exit tests/top/top_timing.tcl

handoff_kit:
	rm -rf $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_WORK)/kit $(HANDOFF_WORK)/signoff $(HANDOFF_WORK)/block $(HANDOFF_WORK)/mode $(HANDOFF_WORK)/top
	for lib in $(SEQ_LIBS); do \
	    sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(HANDOFF_WORK)/kit/$$(basename $$lib) || exit 1; \
	done

handoff_check: handoff_kit
	@pids=; for mode in $(MODES); do \
	    echo "hand-off check $$mode"; \
	    ( for corner in slow fast; do \
	        case=$${mode}_$$corner; $(handoff_libs); \
	        TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_SDC=$(HANDOFF)/sdc/orxeq_$$mode.sdc TIMING_HELPER=0 \
	            TIMING_OUT=$(HANDOFF_WORK)/block/$$case.txt $(handoff_block) > $(HANDOFF_WORK)/block/$$case.log 2>&1; \
	        TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_SDC=$(MODE_DIR)/$$mode.sdc TIMING_HELPER=1 \
	            TIMING_OUT=$(HANDOFF_WORK)/mode/$$case.txt $(handoff_block) > $(HANDOFF_WORK)/mode/$$case.log 2>&1; \
	        TOP_MODEL=$(HANDOFF)/lib/orxeq_$$case.lib TOP_OUT=$(HANDOFF_WORK)/top/$$case.txt \
	            $(handoff_top) > $(HANDOFF_WORK)/top/$$case.log 2>&1; \
	    done ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done
	@tclsh tests/top/compare.tcl constraints $(HANDOFF_WORK) 2 $(HANDOFF_CASES) > $(HANDOFF_WORK)/constraints.txt; \
	constraints=$$?; cat $(HANDOFF_WORK)/constraints.txt; \
	tclsh tests/top/compare.tcl top $(HANDOFF_WORK) $(HANDOFF_TOLERANCE) $(HANDOFF_CASES) > $(HANDOFF_WORK)/top.txt; \
	top=$$?; cat $(HANDOFF_WORK)/top.txt; \
	[ $$constraints = 0 ] && [ $$top = 0 ]

handoff_check_bad: handoff_kit
	@mode=func; corner=fast; $(handoff_libs); \
	TIMING_SPEF=$(ECO_RESULTS)/6_final.spef TIMING_SDC=$(HANDOFF)/sdc/orxeq_func.sdc TIMING_HELPER=0 \
	    TIMING_OUT=$(HANDOFF_WORK)/block/func_fast.txt $(handoff_block) > $(HANDOFF_WORK)/block/func_fast.log 2>&1; \
	TOP_MODEL=$(HANDOFF)/lib/orxeq_func_slow.lib TOP_OUT=$(HANDOFF_WORK)/top/func_fast.txt \
	    $(handoff_top) > $(HANDOFF_WORK)/top/func_fast.log 2>&1; \
	if tclsh tests/top/compare.tcl top $(HANDOFF_WORK) $(HANDOFF_TOLERANCE) func_fast; then \
	    echo "FAIL the slow model passed at the fast corner"; exit 1; \
	else echo "The slow model at the fast corner fails, as it must"; fi

handoff_signoff: handoff_kit
	cp $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_WORK)/signoff/report.json
	@pids=; for mode in $(MODES); do \
	    ( for corner in slow fast; do \
	        case=$${mode}_$$corner; $(handoff_libs); \
	        TIMING_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$rc.spef TIMING_SDC=$(HANDOFF)/sdc/orxeq_$$mode.sdc TIMING_HELPER=0 \
	            TIMING_OUT=$(HANDOFF_WORK)/signoff/$$case.txt $(handoff_block) > $(HANDOFF_WORK)/signoff/$$case.log 2>&1; \
	    done ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done
	tclsh tests/top/compare.tcl signoff $(HANDOFF_WORK) 2 $(HANDOFF_CASES)

# RELEASE 1.1 SOURCES
# Release 1.1 is a functional ECO on release 1.0. rtl/ and tb/ stay as released in 1.0; the
# patches in eco/ are applied to a copy of both, with a design description that names the copy.
# ECO_SRC may name another folder, for a bench that works beside the flow.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC_KEY := $(call key,$(RTL_SOURCES) $(wildcard tb/*.sv) design.json $(ECO_PATCHES),$(ECO_SRC))

.PHONY: eco_src
eco_src: $(ECO_SRC)/stamp-$(ECO_SRC_KEY)

# patched_copy FROM TO PATCHES copies rtl/ and tb/ of FROM into a new folder TO and applies PATCHES there.
define patched_copy
	rm -rf $(2)
	mkdir -p $(2)
	cp -r $(1)/rtl $(1)/tb $(2)/
	for patch in $(3); do \
	    patch -d $(2) -p1 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
endef

$(ECO_SRC)/stamp-$(ECO_SRC_KEY):
	$(call patched_copy,.,$(ECO_SRC),$(ECO_PATCHES))
	python3 -c 'import json, sys; d = json.load(open("design.json")); s = sys.argv[1]; \
	    d["files"] = [s + "/" + f if f.startswith("rtl/") else f for f in d["files"]]; \
	    d["bench"]["files"] = [s + "/" + f if f.startswith("tb/") else f for f in d["bench"]["files"]]; \
	    json.dump(d, open(s + "/design.json", "w"), indent=2)' $(ECO_SRC)
	touch $@

# RELEASE 1.1 SYNTHESIS
# The patched RTL is synthesized as release 1.0's was. Its netlist is the reference of the ECO's
# equivalence proof, and its registers and ports against release 1.0's show what the ECO must change.
APB_ECO_SYNTH := $(BUILD)/apb_eco_synth
APB_ECO_RTL = $(patsubst rtl/%,build/eco/src/rtl/%,$(RTL_SOURCES))
APB_ECO_SYNTH_KEY := $(call key,$(RTL_SOURCES) eco/rtl.patch $(FLOW_SDC) tools/synth.tcl tools/tools.mk,TAPS=$(TAPS))

.PHONY: apb_eco_synth
apb_eco_synth: $(STAMPS)/apb_eco_synth-$(APB_ECO_SYNTH_KEY)

$(STAMPS)/apb_eco_synth-$(APB_ECO_SYNTH_KEY): | $(STAMPS)/synth-$(SYNTH_KEY)
	$(MAKE) --no-print-directory eco_src ECO_SRC=build/eco/src
	rm -rf $(APB_ECO_SYNTH)
	mkdir -p $(APB_ECO_SYNTH) $(STAMPS)
	SYNTH_UNITS= SYNTH_OUT=$(APB_ECO_SYNTH) SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_PARAMETERS='TAPS=$(TAPS)' \
	SYNTH_TOP=orxeq SYNTH_FILES='$(APB_ECO_RTL)' SYNTH_SDC=$(FLOW_SDC) $(synthesize) > $(APB_ECO_SYNTH)/synth.log 2>&1 \
	    || (tail -30 $(APB_ECO_SYNTH)/synth.log; exit 1)
	touch $@

# RELEASE 1.1 ECO
# A functional ECO on release 1.0's routed database, apart from the timing ECO above. The change
# list compares the registers and read inputs of the two synthesized netlists. The edit stage
# makes that change in place, routes the touched nets again and fills the freed sites, then the
# timing ECO's passes repair whatever the change broke in every mode and corner. The result is
# finished and extracted as a variant of its own.
APB_ECO_RESULTS := $(BUILD)/results/asap7/orxeq/apb_eco
APB_ECO_KEY := $(call key,flow/apb_eco.tcl flow/eco.tcl scripts/eco_changes.py,$(APB_ECO_SYNTH_KEY)-$(ECO_KEY))

.PHONY: apb_eco
apb_eco: $(STAMPS)/apb_eco-$(APB_ECO_KEY)

$(STAMPS)/apb_eco-$(APB_ECO_KEY): | $(STAMPS)/eco-$(ECO_KEY) $(STAMPS)/apb_eco_synth-$(APB_ECO_SYNTH_KEY)
	rm -rf $(APB_ECO_RESULTS) $(BUILD)/logs/asap7/orxeq/apb_eco $(BUILD)/reports/asap7/orxeq/apb_eco
	mkdir -p $(APB_ECO_RESULTS)
	python3 scripts/eco_changes.py $(BUILD)/synth/orxeq.v $(APB_ECO_SYNTH)/orxeq.v > $(APB_ECO_RESULTS)/changes.txt
	cat $(APB_ECO_RESULTS)/changes.txt
	cp $(APB_ECO_SYNTH)/orxeq.v $(APB_ECO_RESULTS)/1_synth.v
	cp $(ECO_RESULTS)/6_final.odb $(APB_ECO_RESULTS)/6_apb_eco_0.odb
	$(ORFS) FLOW_VARIANT=apb_eco run RUN_SCRIPT=$(abspath flow/apb_eco.tcl) RUN_LOG_NAME_STEM=6_apb_eco_1 \
	    APB_ECO_INPUT=$(abspath $(APB_ECO_RESULTS))/6_apb_eco_0 APB_ECO_OUTPUT=$(abspath $(APB_ECO_RESULTS))/6_apb_eco_1 \
	    APB_ECO_REGISTERS="$$(sed -n 's/^REMOVED_REGISTERS //p' $(APB_ECO_RESULTS)/changes.txt)" \
	    APB_ECO_PORTS="$$(sed -n 's/^UNREAD_PORTS //p' $(APB_ECO_RESULTS)/changes.txt)" \
	    > $(APB_ECO_RESULTS)/6_apb_eco_1.log 2>&1 || { tail -20 $(APB_ECO_RESULTS)/6_apb_eco_1.log; exit 1; }
	grep "^APB ECO" $(APB_ECO_RESULTS)/6_apb_eco_1.log
	@pass=1; for step in $(ECO_PASSES); do \
	    next=$$((pass + 1)); sdc=$${step%%:*}; repair=$${step#*:}; \
	    $(ORFS) FLOW_VARIANT=apb_eco run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_apb_eco_$$next \
	        ECO_SDC=$(abspath .)/$$sdc ECO_REPAIR="$$(echo $$repair | tr , " ")" \
	        ECO_INPUT=$(abspath $(APB_ECO_RESULTS))/6_apb_eco_$$pass ECO_OUTPUT=$(abspath $(APB_ECO_RESULTS))/6_apb_eco_$$next \
	        > $(APB_ECO_RESULTS)/6_apb_eco_$$next.log 2>&1 || { tail -20 $(APB_ECO_RESULTS)/6_apb_eco_$$next.log; exit 1; }; \
	    grep "^ECO" $(APB_ECO_RESULTS)/6_apb_eco_$$next.log; \
	    pass=$$next; \
	done; \
	cp $(APB_ECO_RESULTS)/6_apb_eco_$$pass.odb $(APB_ECO_RESULTS)/6_1_fill.odb; \
	cp $(APB_ECO_RESULTS)/6_apb_eco_2.sdc $(APB_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=apb_eco do-6_report do-gds
	touch $@

# RELEASE 1.1 VIEWS
# The same hand-off views as release 1.0's, written from the ECO's final design.
APB_ECO_VIEWS := $(BUILD)/views_apb_eco
APB_ECO_VIEWS_KEY := $(call key,flow/views.tcl tools/views.tcl flow/abstract.tcl flow/handoff_sdc.tcl $(wildcard $(MODE_DIR)/*.sdc),$(APB_ECO_KEY))

.PHONY: apb_eco_views
apb_eco_views: $(STAMPS)/apb_eco_views-$(APB_ECO_VIEWS_KEY)

$(STAMPS)/apb_eco_views-$(APB_ECO_VIEWS_KEY): | $(STAMPS)/apb_eco-$(APB_ECO_KEY)
	$(call write_views,$(APB_ECO_RESULTS),$(APB_ECO_VIEWS))
	touch $@

# HAND-OFF CONSTRAINTS ON SIGN-OFF'S WIRES
# The measure and write steps of the views with the references taken on the extraction of the sign-off run
# HANDOFF_SIGNOFF (SS for slow, FF for fast). make handoff_signoff HANDOFF=$(HANDOFF_SIGNOFF_SDC) times them on
# the same wires, so that any difference left is the constraints' own.
HANDOFF_SIGNOFF_SDC := build/handoff/signoff_sdc

.PHONY: handoff_sdc_signoff
handoff_sdc_signoff: handoff_kit
	rm -rf $(HANDOFF_SIGNOFF_SDC)
	mkdir -p $(HANDOFF_SIGNOFF_SDC)/sdc $(HANDOFF_SIGNOFF_SDC)/work $(HANDOFF_SIGNOFF_SDC)/logs
	@pids=; for mode in $(MODES); do \
	    ( set -e; \
	    for corner in slow fast; do \
	        $(handoff_libs); \
	        HANDOFF_STEP=measure HANDOFF_LIBS="$$kit" HANDOFF_LEFS='$(VIEW_LEFS)' HANDOFF_DEF=$(ECO_RESULTS)/6_final.def \
	        HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$rc.spef HANDOFF_SDC=$(MODE_DIR)/$$mode.sdc HANDOFF_CORNER=$$corner \
	        HANDOFF_REFS=$(HANDOFF_SIGNOFF_SDC)/work/$${mode}_$$corner.refs \
	        openroad -no_init -no_splash -threads 1 -exit flow/handoff_sdc.tcl > $(HANDOFF_SIGNOFF_SDC)/logs/$${mode}_$${corner}_refs.log 2>&1; \
	    done; \
	    HANDOFF_STEP=write HANDOFF_MODE=$$mode HANDOFF_SDC=$(MODE_DIR)/$$mode.sdc HANDOFF_OUT=$(HANDOFF_SIGNOFF_SDC)/sdc/orxeq_$$mode.sdc \
	    HANDOFF_REFS="$(HANDOFF_SIGNOFF_SDC)/work/$${mode}_slow.refs $(HANDOFF_SIGNOFF_SDC)/work/$${mode}_fast.refs" tclsh flow/handoff_sdc.tcl \
	    ) > $(HANDOFF_SIGNOFF_SDC)/logs/$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status != 0 ]; then tail -5 $(HANDOFF_SIGNOFF_SDC)/logs/*.log; exit 1; fi
	ls -l $(HANDOFF_SIGNOFF_SDC)/sdc
