ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/firpath/unit
KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS   := $(ROOT)/tests/unit/clocking/kit_cells.vlt $(KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS ?= 2

FIR_RTL := $(addprefix $(ROOT)/rtl/,wl_fir.v fir_tap.v fir_pair_multiplier.v fir_booth_encoder.v fir_csa.v clock_gate.v)
OBS_RTL := $(FIR_RTL) $(addprefix $(ROOT)/rtl/,ingress.v tap_manager.v obs_regs.v sram_64x256.v) \
           $(ROOT)/sram/fakeram7_64x256.v

VERILATE := verilator --cc --exe --build -j $(THREADS) -O2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            -Wno-LATCH --x-assign unique --x-initial unique

.PHONY: all fir obs lint clean
all: fir obs

fir: $(foreach taps,3 4 6,fir-$(taps))

fir-%:
	mkdir -p $(BUILD)/fir_$*
	$(VERILATE) -GTAPS=$* -CFLAGS -DTAPS=$* --top-module wl_fir -Mdir $(BUILD)/fir_$* \
	    -o fir_bench $(CELLS) $(FIR_RTL) fir_bench.cpp
	$(BUILD)/fir_$*/fir_bench +verilator+rand+reset+2

obs: $(foreach taps,3 4 6,obs-$(taps))

obs-%:
	mkdir -p $(BUILD)/obs_$*
	$(VERILATE) -GTAPS=$* -CFLAGS -DTAPS=$* --top-module obs_bench_top -Mdir $(BUILD)/obs_$* \
	    -o obs_bench $(CELLS) $(OBS_RTL) obs_bench_top.v obs_bench.cpp
	$(BUILD)/obs_$*/obs_bench +verilator+rand+reset+2

lint:
	for taps in 3 4 6; do \
	    verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -GTAPS=$$taps waivers.vlt $(CELLS) $(FIR_RTL) \
	        --top-module wl_fir || exit 1; \
	    verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -GTAPS=$$taps waivers.vlt $(CELLS) $(OBS_RTL) \
	        obs_bench_top.v --top-module obs_bench_top || exit 1; \
	done

clean:
	rm -rf $(BUILD)
