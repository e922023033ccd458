# ============================================================================
# Makefile : layout clock-mux simulation and its self-test
# ============================================================================
HERE     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT     := $(abspath $(HERE)/../..)
BUILD    ?= $(ROOT)/build/clock_mux_layout
SEED     ?= 1
SWITCHES ?= 600
THREADS  ?= 4
CORNERS  := slow fast
CASES    := traffic idle

# Database, SPEF of each corner and Liberty of each corner, which
# mk/clock_mux_layout.mk passes. An empty SPEF takes placement estimates.
ODB            ?=
SPEF_slow      ?=
SPEF_fast      ?=
LIBRARIES_slow ?=
LIBRARIES_fast ?=
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7

IVERILOG := iverilog -g2012 -Wall -Wno-timescale
VVP      := vvp -n

GENERATOR := $(ROOT)/scripts/clock_path_cone.tcl
RTL       := $(ROOT)/rtl/ga_sync.sv $(ROOT)/rtl/ga_reset_sync.sv $(ROOT)/rtl/ga_rate_ctrl.sv
BENCH     := $(HERE)/tb_clock_mux_layout.sv
CELLS     := $(HERE)/layout_cells.v
CUT       := $(ROOT)/tests/cases/clock_mux_layout/cut_enables.sv

.PHONY: all force

# ---- simulations and verdict ---------------------------------------------------
# Every corner and case runs even after a failure, so that one run lists
# all figures. The self-test must fail on the cut mux.
all: $(foreach corner,$(CORNERS),$(BUILD)/$(corner).vvp) $(BUILD)/cut.vvp
	@status=0; \
	for corner in $(CORNERS); do \
	  for case in $(CASES); do \
	    log=$(BUILD)/$${corner}_$$case.log; \
	    $(VVP) $(BUILD)/$$corner.vvp +case=$$case +seed=$(SEED) +switches=$(SWITCHES) > $$log 2>&1; \
	    code=$$?; \
	    grep -E '^ERROR' $$log | head -5; \
	    grep -E '^(INFO|FIGURE)' $$log; \
	    verdict=$$(grep "^clock-mux-layout $$corner $$case: " $$log); \
	    if [ -z "$$verdict" ]; then verdict="clock-mux-layout $$corner $$case: FAIL (no verdict line, exit $$code)"; fi; \
	    echo "$$verdict"; \
	    case "$$verdict" in *": PASS") [ $$code -eq 0 ] || status=1 ;; *) status=1 ;; esac; \
	  done; \
	done; \
	log=$(BUILD)/cut.log; \
	$(VVP) $(BUILD)/cut.vvp +case=traffic +seed=$(SEED) +switches=$(SWITCHES) > $$log 2>&1; \
	code=$$?; \
	grep -E '^ERROR' $$log | head -4 | sed 's/^/  cut mux | /'; \
	grep -E '^(FIGURE|clock-mux-layout)' $$log | sed 's/^/  cut mux | /'; \
	if ! grep -q '^clock-mux-layout slow traffic: PASS' $(BUILD)/slow_traffic.log; then \
	  echo "clock-mux-layout self-test: FAIL (the same bench fails on the design's own mux)"; \
	  status=1; \
	elif [ $$code -ne 0 ] && grep -q '^clock-mux-layout slow traffic: FAIL.*pulse under the limit' $$log; then \
	  echo "clock-mux-layout self-test: PASS (cut mux fails on a short pulse)"; \
	else \
	  echo "clock-mux-layout self-test: FAIL (cut mux did not fail on a short pulse)"; \
	  status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "CLOCK-MUX-LAYOUT PASS"; else echo "CLOCK-MUX-LAYOUT FAIL"; fi; \
	exit $$status

# ---- timed netlists, one session a corner --------------------------------------
# The inputs file changes only with the database, SPEF or libraries named,
# so that a netlist is never reused for other inputs of the same age.
define cone_rule
$(BUILD)/cone_$(1).inputs: force | $(BUILD)
	@echo "$(ODB) $(SPEF_$(1)) $(LIBRARIES_$(1))" | cmp -s - $$@ || \
	  echo "$(ODB) $(SPEF_$(1)) $(LIBRARIES_$(1))" > $$@

$(BUILD)/cone_$(1).v: $(ODB) $(SPEF_$(1)) $(BUILD)/cone_$(1).inputs $(GENERATOR) $(ROOT)/constraints/clocks.sdc | $(BUILD)
	@rm -f $$@ $(BUILD)/cone_$(1).vh $(BUILD)/cone_$(1).txt
	@CONE_ODB=$(ODB) CONE_CORNER=$(1) CONE_LIBRARIES="$(LIBRARIES_$(1))" CONE_SPEF=$(SPEF_$(1)) \
	  CONE_OUTPUT=$$@ CONE_HEADER=$(BUILD)/cone_$(1).vh CONE_LISTING=$(BUILD)/cone_$(1).txt \
	  CONSTRAINTS_DIR=$(ROOT)/constraints PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -exit -threads $(THREADS) $(GENERATOR) > $(BUILD)/cone_$(1).log 2>&1 || { \
	  rm -f $$@; \
	  grep -E '^(CONE|Error|\[ERROR)' $(BUILD)/cone_$(1).log; \
	  echo "clock-mux-layout $(1): FAIL (no clock path netlist, see $(BUILD)/cone_$(1).log)"; \
	  exit 1; }
	@grep -E '^CONE' $(BUILD)/cone_$(1).log
	@test -s $(BUILD)/cone_$(1).vh || { echo "clock-mux-layout $(1): FAIL (no header)"; rm -f $$@; exit 1; }
endef
$(foreach corner,$(CORNERS),$(eval $(call cone_rule,$(corner))))

# ---- benches -------------------------------------------------------------------------
$(BUILD)/%.vvp: $(BUILD)/cone_%.v $(CELLS) $(RTL) $(BENCH)
	$(IVERILOG) -s tb_clock_mux_layout -o $@ $(CELLS) $(BUILD)/cone_$*.vh $< $(RTL) $(BENCH)

$(BUILD)/cut.vvp: $(BUILD)/cone_slow.v $(CELLS) $(RTL) $(BENCH) $(CUT)
	$(IVERILOG) -s tb_clock_mux_layout -s cut_enables -o $@ $(CELLS) $(BUILD)/cone_slow.vh $< $(RTL) $(BENCH) $(CUT)

$(BUILD):
	@mkdir -p $@

force:
