# ============================================================================
# Makefile : unit testbench of the front end
# ============================================================================
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/frontend
RTL    ?= $(ROOT)/rtl

SOURCES := $(RTL)/ga_pkg.sv \
           $(RTL)/ga_adder.sv \
           $(RTL)/ga_ingress.sv \
           $(RTL)/ga_row_tracker.sv \
           $(RTL)/ga_sequencer.sv \
           tb_frontend.sv

.PHONY: run lint clean

run: $(BUILD)/Vtb_frontend
	$(BUILD)/Vtb_frontend

$(BUILD)/Vtb_frontend: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module tb_frontend --unroll-count 4 \
	  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-TIMESCALEMOD \
	  --Mdir $(BUILD) -o Vtb_frontend $(SOURCES)

clean:
	rm -rf $(BUILD)

# Strict elaboration of each unit
lint:
	for unit in ga_ingress ga_row_tracker ga_sequencer; do \
	  yosys -q -p "read_slang $(RTL)/ga_pkg.sv $(RTL)/ga_adder.sv $(RTL)/$$unit.sv --top $$unit" || exit 1; \
	done
