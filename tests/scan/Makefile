# ============================================================================
# Makefile : scan shift and reset simulations of the netlist
# ============================================================================
HERE    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT    := $(abspath $(HERE)/../..)
BUILD   ?= $(ROOT)/build/scan
RESULTS ?= $(ROOT)/build/flow/base/results/asap7/geo_assembler/base
NETLIST ?= $(RESULTS)/6_final.v
CHAINS  ?= $(RESULTS)/scan_chains.tsv
SEED    ?= 1
PYTHON  ?= python3

SHIFT   := $(PYTHON) $(ROOT)/scripts/scan_shift.py
RESET_X := $(PYTHON) $(ROOT)/scripts/reset_x.py
EDIT    := $(PYTHON) $(ROOT)/tests/cases/scan/edit_netlist.py

.PHONY: shift reset-x cases

# ---- checks on the netlist -------------------------------------------------
shift:
	$(SHIFT) --netlist $(abspath $(NETLIST)) --chains $(abspath $(CHAINS)) --out $(BUILD)/shift --seed $(SEED)

reset-x:
	$(RESET_X) --netlist $(abspath $(NETLIST)) --out $(BUILD)/reset_x

# ---- bad cases ---------------------------------------------------------------
# Each case edits the netlist or the chain file, and the check it names must
# fail with the line given.
CASES = skipped_flop shift_enable_low chain_missing netlist_cut tvalid_reset_open

skipped_flop.edit        = rewire-si 3 200
skipped_flop.check       = shift
skipped_flop.expect      = ^chain +3 +FAIL

shift_enable_low.edit    = tie-se 7 100
shift_enable_low.check   = shift
shift_enable_low.expect  = ^chain +7 +FAIL

chain_missing.edit       = drop-chain 11
chain_missing.check      = shift
chain_missing.expect     = ^chain +11 +FAIL +missing

netlist_cut.edit         = truncate
netlist_cut.check        = shift
netlist_cut.expect       = ^FAIL netlist does not compile

tvalid_reset_open.edit   = cut-reset --port m_axis_tvalid
tvalid_reset_open.check  = reset-x
tvalid_reset_open.expect = ^ +UNKNOWN m_axis_tvalid

CASE_SHIFT   = $(SHIFT) --chains $(BUILD)/cases/$(1)/chains.tsv --out $(BUILD)/cases/$(1)/run
CASE_RESET_X = $(RESET_X) --out $(BUILD)/cases/$(1)/run

define CASE_RULE
.PHONY: case-$(1)
case-$(1):
	@$(EDIT) $($(1).edit) --netlist $(abspath $(NETLIST)) --chains $(abspath $(CHAINS)) \
	  --out $(BUILD)/cases/$(1) > $(BUILD)/cases/$(1).edit.log 2>&1 \
	  || { cat $(BUILD)/cases/$(1).edit.log; echo "CASE FAIL $(1): the edit did not apply"; exit 1; }
	@if $(if $(filter shift,$($(1).check)),$(CASE_SHIFT),$(CASE_RESET_X)) \
	  --netlist $(BUILD)/cases/$(1)/netlist.v > $(BUILD)/cases/$(1).log 2>&1; then \
	  echo "CASE FAIL $(1): the $($(1).check) check passed"; exit 1; fi
	@grep -Eq '$($(1).expect)' $(BUILD)/cases/$(1).log \
	  || { tail -5 $(BUILD)/cases/$(1).log; echo "CASE FAIL $(1): no line matching $($(1).expect)"; exit 1; }
	@echo "CASE PASS $(1): $$$$(cat $(BUILD)/cases/$(1).edit.log); $$$$(grep -Em1 '$($(1).expect)' $(BUILD)/cases/$(1).log | sed 's/^ *//')"
endef

$(foreach case,$(CASES),$(eval $(call CASE_RULE,$(case))))

$(addprefix case-,$(CASES)): | $(BUILD)/cases

cases: $(addprefix case-,$(CASES))

$(BUILD)/cases:
	mkdir -p $@
