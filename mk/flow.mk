# ============================================================================
# flow.mk : ORFS flow of geo_assembler through placement
# ============================================================================
VARIANT       ?= base
FLOW_BUILD    ?= $(BUILD)/flow/$(VARIANT)
FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/geo_assembler/base
FLOW_LOGS      = $(FLOW_BUILD)/logs/asap7/geo_assembler/base
FLOW_THREADS  ?= 8
MODES         ?= full reduced shift

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  $(if $(FLOW_VERILOG),VERILOG_FILES="$(abspath $(FLOW_VERILOG))")

.PHONY: flow-home flow-synth flow-floorplan flow-place flow-check flow-early flow-ci flow-clean

flow-home:
	@test -n "$(FLOW_HOME)" -a -f "$(FLOW_HOME)/Makefile" || \
	  { echo "FLOW FAIL: FLOW_HOME does not point at ORFS's flow folder"; exit 1; }

# ---- stages -----------------------------------------------------------------
flow-synth: flow-home
	$(FLOW_MAKE) synth

flow-floorplan: flow-home
	$(FLOW_MAKE) floorplan

flow-place: flow-home
	$(FLOW_MAKE) place

# ---- checks on the placed design ------------------------------------------
# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies fail here, then the floorplan targets.
flow-check: flow-home
	FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) CONSTRAINTS_DIR=$(abspath constraints) \
	  openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/flow_check.log \
	  scripts/check_placed.tcl
	openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/check_floorplan.log \
	  scripts/check_floorplan.tcl $(abspath $(FLOW_RESULTS)/3_place.odb) $(abspath flow/config.mk)

# One early sign-off run for each mode, each in its own folder.
flow-early:
	@for mode in $(MODES); do \
	  echo "signoff early: $$mode"; \
	  signoff run signoff/geo_assembler.toml \
	    --early $(FLOW_RESULTS)/3_place.odb \
	    --out $(FLOW_BUILD)/signoff/$$mode \
	    -D mode=$$mode || exit 1; \
	done

flow-ci: flow-place flow-check flow-early

flow-clean:
	rm -rf $(FLOW_BUILD)
