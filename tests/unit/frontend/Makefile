# ============================================================================
# Makefile : unit testbench of the front end
# ============================================================================
ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/frontend
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/models

SOURCES := $(RTL)/ga_pkg.sv \
           $(RTL)/ga_ingress.sv \
           $(RTL)/ga_row_tracker.sv \
           $(RTL)/ga_sequencer.sv \
           tb_frontend.sv

.PHONY: run clean

run: $(BUILD)/Vtb_frontend
	$(BUILD)/Vtb_frontend

$(BUILD)/Vtb_frontend: $(SOURCES)
	verilator --binary --timing -j 4 --top-module tb_frontend \
	  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
	  --Mdir $(BUILD) -o Vtb_frontend $(SOURCES)

clean:
	rm -rf $(BUILD)
