# ============================================================================
# Makefile : clock-mux simulation and its self-test
# ============================================================================
HERE   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT   := $(abspath $(HERE)/../..)
BUILD  ?= $(ROOT)/build/clock_mux
SEED   ?= 1

IVERILOG := iverilog -g2012 -Wall -Wno-timescale -s tb_clock_mux
VVP      := vvp -n

COMMON := $(HERE)/kit_cells.v \
          $(ROOT)/rtl/ga_sync.sv \
          $(ROOT)/rtl/ga_reset_sync.sv \
          $(ROOT)/rtl/ga_clock_gate.sv \
          $(ROOT)/rtl/ga_clock_select.sv \
          $(ROOT)/rtl/ga_clocking.sv \
          $(ROOT)/rtl/ga_rate_ctrl.sv \
          $(HERE)/tb_clock_mux.sv

# Self-test designs, each of which must fail
FAULTY := bad slow

.PHONY: all check good $(FAULTY)

all check: good $(FAULTY)

# ---- design mux ------------------------------------------------------------
good: $(BUILD)/good.vvp
	@$(VVP) $< +seed=$(SEED) > $(BUILD)/good.log 2>&1; status=$$?; \
	  grep -v '\$$finish' $(BUILD)/good.log; \
	  test $$status -eq 0 && grep -q '^clock-mux: PASS' $(BUILD)/good.log

$(BUILD)/good.vvp: $(COMMON) $(ROOT)/rtl/ga_clock_mux.sv | $(BUILD)
	$(IVERILOG) -o $@ $^

# ---- self-test -------------------------------------------------------------
# bad: no cross-coupled enables. slow: four-flop synchronizers.
$(FAULTY): %: $(BUILD)/%.vvp
	@if $(VVP) $< +seed=$(SEED) > $(BUILD)/$*.log 2>&1; then \
	  echo "clock-mux self-test: FAIL ($* mux passed)"; exit 1; \
	fi
	@grep -E '^ERROR' $(BUILD)/$*.log | head -4 | sed 's/^/  $* mux | /'
	@grep -E '^(FIGURE|clock-mux)' $(BUILD)/$*.log | sed 's/^/  $* mux | /'
	@grep -q '^clock-mux: FAIL' $(BUILD)/$*.log
	@echo "clock-mux self-test: PASS ($* mux fails)"

$(BUILD)/%.vvp: $(COMMON) $(HERE)/%_clock_mux.sv | $(BUILD)
	$(IVERILOG) -o $@ $^

$(BUILD):
	mkdir -p $@
