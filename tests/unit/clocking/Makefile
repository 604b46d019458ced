# Unit benches of the clock, crossing and bus units
ROOT   := ../../..
BUILD  ?= $(ROOT)/build/clocking
KIT    := /opt/orfs/flow/platforms/asap7/verilog/stdcell
CELLS  := $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SRAMS  := $(wildcard $(ROOT)/sram/*.v)
VFLAGS := -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps kit_cells.vlt
SEEDS  ?= 1 2 3

LIBS   := $(KIT)/../../lib/NLDM

RTL_clock_ctrl := clock_ctrl occ clock_mux reset_sync sync_bit clock_gate
RTL_handshake  := handshake sync_bit
RTL_capture    := capture capture_write capture_read clock_switch clock_gate sync_bit sram_128x64
RTL_apb_regs   := apb_regs apb_link apb_event sync_bit

BENCHES := clock_ctrl apb_regs capture handshake
OWN     := $(sort $(foreach bench,$(BENCHES),$(RTL_$(bench))) sram_64x256 sram_256x64)

.PHONY: all lint parse fourstate $(BENCHES)
all: lint parse $(BENCHES) fourstate

lint:
	for top in $(BENCHES); do \
	    verilator --lint-only -Wall $(VFLAGS) $(CELLS) $(SRAMS) \
	        $(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(OWN))) --top-module $$top || exit 1; \
	done

parse:
	mkdir -p $(BUILD)/lib
	zcat -f $(LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib > $(BUILD)/lib/seq.lib
	zcat -f $(LIBS)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz > $(BUILD)/lib/simple.lib
	for top in $(BENCHES) sram_64x256 sram_256x64; do \
	    TMPDIR=/tmp yosys -q -p "read_liberty -lib $(BUILD)/lib/seq.lib $(BUILD)/lib/simple.lib; \
	        read_verilog $(SRAMS) $(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(OWN))); \
	        hierarchy -check -top $$top; proc; check -assert" || exit 1; \
	done

$(BENCHES): %:
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(VFLAGS) \
	    --Mdir $(BUILD)/$@ --top-module $@_tb $@_tb.sv $(CELLS) $(SRAMS) \
	    $(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(RTL_$@)))
	for seed in $(SEEDS); do $(BUILD)/$@/V$@_tb +seed=$$seed | tee $(BUILD)/$@/seed$$seed.log | tail -3; \
	    grep -q '^BENCH PASS' $(BUILD)/$@/seed$$seed.log || exit 1; done

# Four-state runs from an unknown start, where the bench's syntax allows
FOURSTATE := clock_ctrl apb_regs capture

fourstate:
	mkdir -p $(BUILD)/fourstate
	for bench in $(FOURSTATE); do \
	    case $$bench in \
	        clock_ctrl) files="$(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(RTL_clock_ctrl)))";; \
	        apb_regs)   files="$(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(RTL_apb_regs)))";; \
	        capture)    files="$(addprefix $(ROOT)/rtl/,$(addsuffix .v,$(RTL_capture)))";; \
	    esac; \
	    iverilog -g2012 -o $(BUILD)/fourstate/$$bench.vvp -s $${bench}_tb $${bench}_tb.sv $(CELLS) $(SRAMS) $$files \
	        2>&1 | grep -v 'sorry: ifnone'; \
	    vvp $(BUILD)/fourstate/$$bench.vvp +seed=1 > $(BUILD)/fourstate/$$bench.log; \
	    tail -n 2 $(BUILD)/fourstate/$$bench.log; \
	    grep -q '^BENCH PASS' $(BUILD)/fourstate/$$bench.log || exit 1; \
	done
