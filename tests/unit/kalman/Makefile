ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/kalman/unit
RTL   := $(ROOT)/rtl
VERILATOR_FLAGS := --cc --exe --build -O2 -j 2 -Wno-fatal -CFLAGS "-O2 -ffp-contract=off"
VECTORS ?= 1000000

.PHONY: all fma clean

all: fma

fma:
	mkdir -p $(BUILD)/fma
	verilator $(VERILATOR_FLAGS) --top-module fp_fma -Mdir $(BUILD)/fma \
	    $(RTL)/fp_fma.v $(RTL)/fp_lzc.v $(CURDIR)/fma_bench.cpp
	$(BUILD)/fma/Vfp_fma $(VECTORS)

clean:
	rm -rf $(BUILD)
