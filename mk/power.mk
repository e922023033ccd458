# ============================================================================
# power.mk : power of the final layout in each rate mode, by class
# ============================================================================
POWER_ODB         ?= $(FLOW_RESULTS)/6_final.odb
POWER_BUILD       ?= $(BUILD)/power
POWER_MODES        = full reduced
POWER_THREADS     ?= 4
POWER_RUN         ?=
POWER_CASES        = $(wildcard tests/cases/power_modes/*.env)

# A routed database is read with its SPEF. A placed or tree database takes
# POWER_PARASITICS=placement, which estimates the wires from placement.
POWER_PARASITICS  ?= spef
POWER_SPEF        ?= $(if $(filter spef,$(POWER_PARASITICS)),$(POWER_ODB:.odb=.spef))

# The resizer names each hold buffer that it inserts hold<N> (hold1, hold2, ...)
POWER_HOLD_PREFIX ?= hold

# Each mode's activity comes from its own workload run of the testbench
POWER_WORKLOAD_full    = workload_full
POWER_WORKLOAD_reduced = workload_reduced

# Sign-off's macro figures, as the limits file states them
POWER_LIMITS   = signoff/geo_assembler.limits.toml
POWER_MACRO_MW = $(shell python3 -c 'import tomllib; figures = tomllib.load(open("$(POWER_LIMITS)", "rb"))["power"]["macro_mw"]; print(" ".join("%s %s" % item for item in figures.items()))' 2>/dev/null)

# Typical corner, as sign-off's power, with the macros' own Liberty
power_setting  = $$($(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')
POWER_SESSION  = POWER_ODB=$(abspath $(POWER_ODB)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
  POWER_LIBRARIES="$$libraries" POWER_MACRO_LIBRARIES="$$macros" POWER_MACRO_MW="$(POWER_MACRO_MW)" \
  POWER_SCOPE=power_bench/bench/dut POWER_SCRATCH=$(abspath $(POWER_BUILD))/liberty \
  POWER_HOLD_PREFIX=$(POWER_HOLD_PREFIX) CONSTRAINTS_DIR=$(abspath constraints) PLATFORM_DIR="$$platform"

.PHONY: power-modes power-modes-cases

# ---- power by class ------------------------------------------------------------
# The netlist is written from the database itself, so that the workload's
# names are the timer's. Both workloads run on one build of the testbench,
# then one timer session for each mode.
power-modes: flow-home
	@test -f "$(POWER_ODB)" || { echo "POWER FAIL: no database $(POWER_ODB)"; exit 1; }
	@test -z "$(POWER_SPEF)" -o -f "$(POWER_SPEF)" || { echo "POWER FAIL: no parasitics $(POWER_SPEF)"; exit 1; }
	@test -n "$(POWER_MACRO_MW)" || { echo "POWER FAIL: no [power.macro_mw] in $(POWER_LIMITS)"; exit 1; }
	@rm -rf $(POWER_BUILD) && mkdir -p $(POWER_BUILD)
	@set -o pipefail; \
	libraries="$(call power_setting,TC_NLDM_LIB_FILES)"; \
	test -n "$$libraries" || { echo "POWER FAIL: no typical Liberty from the flow settings"; exit 1; }; \
	POWER_ODB=$(abspath $(POWER_ODB)) POWER_NETLIST=$(abspath $(POWER_BUILD))/netlist.v \
	  openroad -no_init -exit scripts/power_netlist.tcl > $(POWER_BUILD)/netlist.log 2>&1 \
	  || { grep -E '^(POWER|\[ERROR)' $(POWER_BUILD)/netlist.log; echo "POWER FAIL: netlist not written"; exit 1; }; \
	python3 scripts/power_activity.py --netlist $(POWER_BUILD)/netlist.v --liberty $$libraries \
	  --out $(POWER_BUILD)/activity --threads $(POWER_THREADS) \
	  --tests $(foreach mode,$(POWER_MODES),$(POWER_WORKLOAD_$(mode))) | tee $(POWER_BUILD)/activity.log
	@libraries="$(call power_setting,TC_NLDM_LIB_FILES)"; \
	macros="$(call power_setting,ADDITIONAL_LIBS)"; \
	platform="$(call power_setting,PLATFORM_DIR)"; \
	for mode in $(POWER_MODES); do \
	  case $$mode in full) test=$(POWER_WORKLOAD_full) ;; reduced) test=$(POWER_WORKLOAD_reduced) ;; esac; \
	  $(POWER_SESSION) POWER_MODE=$$mode POWER_SAIF=$(abspath $(POWER_BUILD))/activity/$$test.saif \
	  POWER_TABLE=$(abspath $(POWER_BUILD))/$$mode.tsv \
	    openroad -no_init -exit -threads $(POWER_THREADS) scripts/power_modes.tcl \
	    > $(POWER_BUILD)/$$mode.log 2>&1; \
	  grep -E '^POWER (FAIL|NOTE|activity|tree)' $(POWER_BUILD)/$$mode.log; \
	  grep -q "^POWER MODE $$mode PASS" $(POWER_BUILD)/$$mode.log || { echo "POWER FAIL: mode $$mode, see $(POWER_BUILD)/$$mode.log"; exit 1; }; \
	done
	@python3 scripts/power_report.py --modes $(POWER_MODES) --build $(POWER_BUILD) \
	  --database $(POWER_ODB) --run "$(POWER_RUN)" --out $(POWER_BUILD)/power_modes.rst
	@$(MAKE) --no-print-directory power-modes-cases

# ---- bad cases -------------------------------------------------------------------
# Each case changes the settings of a mode full session on the activity of
# the run above, and must fail with the line that it expects.
power-modes-cases: flow-home
	@test -n "$(POWER_CASES)" || { echo "CASE FAIL: no case under tests/cases/power_modes"; exit 1; }
	@test -f $(POWER_BUILD)/activity/$(POWER_WORKLOAD_full).saif || { echo "CASE FAIL: run make power-modes first"; exit 1; }
	@mkdir -p $(POWER_BUILD)/cases
	@libraries="$(call power_setting,TC_NLDM_LIB_FILES)"; \
	macros="$(call power_setting,ADDITIONAL_LIBS)"; \
	platform="$(call power_setting,PLATFORM_DIR)"; \
	for case in $(POWER_CASES); do \
	  name=$$(basename $$case .env); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  $(POWER_SESSION) POWER_MODE=full POWER_SAIF=$(abspath $(POWER_BUILD))/activity/$(POWER_WORKLOAD_full).saif \
	  POWER_TABLE=$(abspath $(POWER_BUILD))/cases/$$name.tsv \
	    env $$(grep -v '^#' $$case) \
	    openroad -no_init -exit -threads $(POWER_THREADS) scripts/power_modes.tcl \
	    > $(POWER_BUILD)/cases/$$name.log 2>&1 \
	    && { echo "CASE FAIL $$name: the run passed"; exit 1; }; \
	  grep -qF "$$expected" $(POWER_BUILD)/cases/$$name.log \
	    || { echo "CASE FAIL $$name: no line '$$expected'"; exit 1; }; \
	  echo "CASE PASS $$name: $$expected"; \
	done
