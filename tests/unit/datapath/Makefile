# ============================================================================
# Makefile : datapath unit testbench
# ============================================================================
ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD   ?= $(ROOT)/build/datapath/unit
RTL_DIR ?= $(ROOT)/rtl
SEED    ?= 1
GROUPS  ?= 40000

SOURCES := $(RTL_DIR)/ga_pkg.sv \
           $(ROOT)/models/fakeram_256x128.v \
           $(RTL_DIR)/ga_sram_256x128.sv \
           $(RTL_DIR)/ga_banks.sv \
           $(RTL_DIR)/ga_gather.sv \
           $(RTL_DIR)/ga_lane.sv \
           $(RTL_DIR)/ga_lanes.sv \
           $(ROOT)/tests/unit/datapath/tb_datapath.sv

.PHONY: run build clean

run: build
	$(BUILD)/Vtb_datapath +seed=$(SEED) +groups=$(GROUPS)

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-TIMESCALEMOD \
	  --top-module tb_datapath -Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
