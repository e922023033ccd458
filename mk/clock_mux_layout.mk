# ============================================================================
# clock_mux_layout.mk : rate switch on the layout's timed clock path
# ============================================================================
SWITCH_ODB        ?= $(FINAL_ODB)
SWITCH_BUILD      ?= $(BUILD)/clock_mux_layout
SWITCH_SEED       ?= 1
SWITCH_SWITCHES   ?= 600

# The views' SPEF of each corner, or else the flow's own extraction. Trial
# runs on a placed or tree database, which has no wires, take
# SWITCH_PARASITICS=placement.
SWITCH_PARASITICS ?= spef
SWITCH_SPEF_slow  ?= $(firstword $(wildcard $(VIEW_DIR)/geo_assembler_slow.spef) $(FLOW_RESULTS)/6_final.spef)
SWITCH_SPEF_fast  ?= $(firstword $(wildcard $(VIEW_DIR)/geo_assembler_fast.spef) $(FLOW_RESULTS)/6_final.spef)

switch_spef = $(if $(filter spef,$(SWITCH_PARASITICS)),$(abspath $(SWITCH_SPEF_$(1))))

.PHONY: clock-mux-layout

clock-mux-layout: flow-home
	@test -f "$(SWITCH_ODB)" || { echo "CLOCK-MUX-LAYOUT FAIL: no database $(SWITCH_ODB)"; exit 1; }
	@case "$(SWITCH_PARASITICS)" in \
	  spef) \
	    for spef in "$(SWITCH_SPEF_slow)" "$(SWITCH_SPEF_fast)"; do \
	      test -s "$$spef" || { echo "CLOCK-MUX-LAYOUT FAIL: no SPEF $$spef"; exit 1; }; \
	      test "$$spef" -nt "$(SWITCH_ODB)" || \
	        { echo "CLOCK-MUX-LAYOUT FAIL: SPEF $$spef is older than $(SWITCH_ODB)"; exit 1; }; \
	    done ;; \
	  placement) \
	    echo "NOTE clock-mux-layout: parasitics estimated from placement, so every figure is an estimate" ;; \
	  *) \
	    echo "CLOCK-MUX-LAYOUT FAIL: SWITCH_PARASITICS is $(SWITCH_PARASITICS), neither spef nor placement"; exit 1 ;; \
	esac
	@libraries_slow="$(call checks_setting,SLOW_LIB_FILES)"; \
	libraries_fast="$(call checks_setting,FAST_LIB_FILES)"; \
	test -n "$$libraries_slow" -a -n "$$libraries_fast" || \
	  { echo "CLOCK-MUX-LAYOUT FAIL: no corner libraries from the flow's settings"; exit 1; }; \
	$(MAKE) --no-print-directory -C tests/clock_mux_layout \
	  BUILD=$(abspath $(SWITCH_BUILD)) ODB=$(abspath $(SWITCH_ODB)) \
	  SPEF_slow=$(call switch_spef,slow) SPEF_fast=$(call switch_spef,fast) \
	  LIBRARIES_slow="$$libraries_slow" LIBRARIES_fast="$$libraries_fast" \
	  SEED=$(SWITCH_SEED) SWITCHES=$(SWITCH_SWITCHES)
