ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/kalman/unit
RTL   := $(ROOT)/rtl
VERILATOR_FLAGS := --cc --exe --build -O2 -j 2 -Wno-fatal -CFLAGS "-O2 -ffp-contract=off"
VECTORS ?= 1000000
TAPS ?= 6

.PHONY: all fma clean

all: program fma bank

fma:
	mkdir -p $(BUILD)/fma
	verilator $(VERILATOR_FLAGS) --top-module fp_fma -Mdir $(BUILD)/fma \
	    $(RTL)/fp_fma.v $(RTL)/fp_lzc.v $(CURDIR)/fma_bench.cpp
	$(BUILD)/fma/Vfp_fma $(VECTORS)

clean:
	rm -rf $(BUILD)

KIT   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS := $(ROOT)/tests/unit/clocking/kit_cells.vlt $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
KALMAN_RTL := $(addprefix $(RTL)/,kalman.v kalman_sequencer.v kalman_program.v kalman_datapath.v kalman_regfile.v \
              kalman_former.v kalman_state.v kalman_taps.v kalman_regs.v fp_fma.v fp_lzc.v fp_seed.v fp_to_fixed.v \
              fp_from_int.v fp_from_sample.v sram_256x64.v clock_gate.v) $(ROOT)/sram/fakeram_256x64.v

.PHONY: bank bank-build program lint

program:
	python3 kalman_program.py --check

bank: bank-build
	$(BUILD)/bank/bank_bench $(ROOT)/tests/cases

bank-build:
	mkdir -p $(BUILD)/bank
	verilator $(VERILATOR_FLAGS) -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-LATCH --public-flat-rw \
	    -GTAPS=$(TAPS) -CFLAGS -DTAPS=$(TAPS) --top-module kalman -Mdir $(BUILD)/bank -o bank_bench $(CELLS) $(KALMAN_RTL) $(CURDIR)/bank_bench.cpp

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(CURDIR)/waivers.vlt $(CELLS) $(KALMAN_RTL) \
	    --top-module kalman

.PHONY: random
RANDOM_CASES ?= 12

random: bank-build
	mkdir -p $(BUILD)/random
	python3 random_cases.py $(BUILD)/random $(RANDOM_CASES) > $(BUILD)/random/names.txt
	$(BUILD)/bank/bank_bench $(ROOT)/tests/cases $$(for name in $$(cat $(BUILD)/random/names.txt); do \
	    echo $(BUILD)/random/$$name; done)
