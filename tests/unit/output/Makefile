# ============================================================================
# Makefile : transposer and egress unit testbench
# ============================================================================
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   ?= $(ROOT)/build/output/unit
RTL_DIR ?= $(ROOT)/rtl
SEED    ?= 1

SOURCES := $(RTL_DIR)/ga_pkg.sv \
           $(ROOT)/models/fakeram_256x64.v \
           $(RTL_DIR)/ga_sram_256x64.sv \
           $(RTL_DIR)/ga_transposer.sv \
           $(RTL_DIR)/ga_egress.sv \
           $(ROOT)/tests/unit/output/tb_output.sv

.PHONY: run build clean

run: build
	$(BUILD)/Vtb_output +seed=$(SEED)

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
	  --top-module tb_output -Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
