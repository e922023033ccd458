# ============================================================================
# Makefile : APB register unit testbench and its self-test
# ============================================================================
HERE   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT   := $(abspath $(HERE)/../../..)
BUILD  ?= $(ROOT)/build/unit/regs
SEED   ?= 1

VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
             --top-module tb_regs

SUPPORT := $(ROOT)/models/fakeram7_64x28.v \
           $(ROOT)/rtl/ga_sram_64x28.sv \
           $(ROOT)/rtl/ga_sync.sv \
           $(ROOT)/rtl/ga_reset_sync.sv \
           $(HERE)/tb_regs.sv

# ---- broken rules for the self-test ------------------------------------------
# Each entry is file:pattern:replacement, applied to a copy of the RTL.
MUTANT_range  := ga_regs.sv:(pending_seen | ~range_ok):(pending_seen)
MUTANT_w1c    := ga_core_regs.sv:(irq_flags & ~clear_flags) | flag_events:irq_flags | flag_events
MUTANT_reset  := ga_regs.sv:if (core_reset_seen):if (0)
MUTANT_settle := ga_core_regs.sv:settle_count <= SETTLE_CYCLES:settle_count <= 0
MUTANT_stage  := ga_regs.sv:if (!request && !request_delayed) begin:if (1) begin
MUTANTS       := range w1c reset settle stage

.PHONY: all run selftest $(addprefix mutant-,$(MUTANTS))

all: run selftest

run:
	@mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/design $(SUPPORT) $(ROOT)/rtl/ga_regs.sv $(ROOT)/rtl/ga_core_regs.sv \
	  > $(BUILD)/design.build.log 2>&1 || { cat $(BUILD)/design.build.log; exit 1; }
	$(BUILD)/design/Vtb_regs +verilator+seed+$(SEED)

selftest: $(addprefix mutant-,$(MUTANTS))

$(addprefix mutant-,$(MUTANTS)): mutant-%:
	@mkdir -p $(BUILD)/$*
	@cp $(ROOT)/rtl/ga_regs.sv $(ROOT)/rtl/ga_core_regs.sv $(BUILD)/$*/
	@python3 -c 'import sys; f, old, new = sys.argv[1].split(":", 2); p = sys.argv[2] + "/" + f; \
	  s = open(p).read(); assert old in s, "pattern not found: " + old; open(p, "w").write(s.replace(old, new))' \
	  '$(MUTANT_$*)' $(BUILD)/$*
	@$(VERILATOR) -Mdir $(BUILD)/$*/obj $(SUPPORT) $(BUILD)/$*/ga_regs.sv $(BUILD)/$*/ga_core_regs.sv \
	  > $(BUILD)/$*/build.log 2>&1 || { cat $(BUILD)/$*/build.log; exit 1; }
	@if $(BUILD)/$*/obj/Vtb_regs +verilator+seed+$(SEED) > $(BUILD)/$*/run.log 2>&1; then \
	  echo "regs self-test: FAIL (broken rule $* passed)"; exit 1; fi
	@grep -E '^ERROR|FAIL' $(BUILD)/$*/run.log | head -4 | sed 's/^/  $* | /'
	@echo "regs self-test: PASS (broken rule $* fails)"
