# ============================================================================
# flow.mk : ORFS flow of geo_assembler through placement
# ============================================================================
BUILD         ?= build
VARIANT       ?= base
FLOW_BUILD    ?= $(BUILD)/flow/$(VARIANT)
FLOW_RESULTS   = $(FLOW_BUILD)/results/asap7/geo_assembler/base
FLOW_LOGS      = $(FLOW_BUILD)/logs/asap7/geo_assembler/base
FLOW_THREADS  ?= 8
MODES         ?= full reduced shift

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH
# (flow/scan.tcl), which the resizer may then size.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# FLOW_REPORTS=0 leaves out ORFS's timing and area report after each step,
# which changes nothing in the design.
FLOW_REPORTS  ?= 1

FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  LAYER_PARASITICS_FILE=$(abspath flow/set_rc.tcl) \
  $(if $(filter 0,$(FLOW_REPORTS)),SKIP_REPORT_METRICS=1) \
  $(if $(FLOW_VERILOG),VERILOG_FILES="$(abspath $(FLOW_VERILOG))")

FLOOR_CASES    = $(filter-out %/apply.tcl,$(wildcard tests/cases/floorplan/*.tcl))

.PHONY: eco-time eco-route flow-home flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-eco flow-final flow-check flow-cases flow-early flow-report flow-image flow-ci flow-clean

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

flow-cts: flow-home
	$(FLOW_MAKE) cts

flow-grt: flow-home
	$(FLOW_MAKE) grt

flow-route: flow-home
	$(FLOW_MAKE) route

# Slew and timing repair on the routed database, written over 5_route so
# that the finishing steps take it. Each extraction runs in a session of its
# own. Before and after each round of repair, flow/eco_time.tcl times every
# mode at both corners as sign-off does (one session each, the mode's SDC,
# the extracted SPEF). A round repeats while a mode misses, up to
# ECO_ROUNDS, and the stage then fails. ECO_ALLOW_MISS=1 lets a run that
# records its misses go on to sign-off, with the miss in the stage's log.
FLOW_ECO_INPUTS = $(FLOW_RESULTS)/5_2_route.odb flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_time.tcl
ECO_MODES      ?= full reduced shift
ECO_CORNERS    ?= slow fast
ECO_ROUNDS     ?= 2
ECO_ALLOW_MISS ?= 0
ECO_LOG         = $(FLOW_BUILD)/eco_timing.log

flow-eco: flow-route
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_eco.odb

# Times ECO_TIME_ODB with ECO_TIME_SPEF in every mode and corner, side by
# side, and appends the verdict lines, labelled ECO_TIME_LABEL, to ECO_LOG.
# Fails when a session gives no verdict line.
eco-time: flow-home
	@libraries_slow="$(call checks_setting,SLOW_LIB_FILES)"; \
	libraries_fast="$(call checks_setting,FAST_LIB_FILES)"; \
	mkdir -p $(FLOW_BUILD)/eco_time; \
	for corner in $(ECO_CORNERS); do \
	  libraries=libraries_$$corner; \
	  for mode in $(ECO_MODES); do \
	    ECO_TIME_ODB=$(abspath $(ECO_TIME_ODB)) ECO_TIME_SPEF=$(abspath $(ECO_TIME_SPEF)) \
	    ECO_TIME_MODE=$$mode ECO_TIME_CORNER=$$corner ECO_TIME_LIBRARIES="$${!libraries}" \
	    CONSTRAINTS_DIR=$(abspath constraints) \
	      openroad -no_init -exit -threads 1 flow/eco_time.tcl \
	      > $(FLOW_BUILD)/eco_time/$(ECO_TIME_LABEL)_$${corner}_$$mode.log 2>&1 & \
	  done; \
	done; \
	wait; \
	status=0; \
	for corner in $(ECO_CORNERS); do \
	  for mode in $(ECO_MODES); do \
	    line=$$(grep -E '^ECO TIMING (FAIL|[a-z]+ [a-z]+ setup)' $(FLOW_BUILD)/eco_time/$(ECO_TIME_LABEL)_$${corner}_$$mode.log); \
	    if [ -z "$$line" ]; then line="ECO TIMING FAIL: $$mode $$corner gave no verdict"; fi; \
	    echo "$(ECO_TIME_LABEL): $$line" | tee -a $(ECO_LOG); \
	    case "$$line" in *FAIL*) status=1 ;; esac; \
	  done; \
	done; \
	exit $$status

# Detailed route of 5_4_eco_placed.odb into 5_4_eco.odb, one attempt a
# session (flow/eco_route.tcl); an attempt that stops on DRT-1231 leaves
# 5_4_eco_retry and its database for the next.
ECO_ROUTE_ROUND ?= 1
eco-route: flow-home
	@rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc; \
	test -s $(FLOW_RESULTS)/5_4_eco_placed.odb || { echo "ECO FAIL: no 5_4_eco_placed.odb"; exit 1; }; \
	attempt=1; \
	while :; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route_$(ECO_ROUTE_ROUND)_$$attempt \
	    ECO_ROUTE_ATTEMPT=$$attempt ECO_ALLOW_MISS=$(ECO_ALLOW_MISS) || exit 1; \
	  test -e $(FLOW_RESULTS)/5_4_eco_retry || break; \
	  cat $(FLOW_RESULTS)/5_4_eco_retry; attempt=$$((attempt + 1)); \
	done; \
	test -s $(FLOW_RESULTS)/5_4_eco.odb

# A miss is a negative setup slack at the slow corner, a negative hold
# slack at either corner, or a pin over its slew limit at either corner, in
# any mode. A line without its slew count is a miss too.
# Fields: label, ECO, TIMING, mode, corner, setup, ps, tns, ps, hold, ps,
# endpoints, n, slew, n
eco_missed = awk -v label="$(1):" '$$1 == label && (($$5 == "slow" && $$7 < 0) || $$11 < 0 || $$14 != "slew" || $$15 > 0) { missed = 1 } END { exit !missed }' $(ECO_LOG)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_ECO_INPUTS)
	rm -f $@ $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_4_eco_*.spef $(ECO_LOG)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $(FLOW_RESULTS)/5_4_eco_input.spef
	$(MAKE) --no-print-directory eco-time ECO_TIME_ODB=$(FLOW_RESULTS)/5_2_route.odb \
	  ECO_TIME_SPEF=$(FLOW_RESULTS)/5_4_eco_input.spef ECO_TIME_LABEL=before
	@input=5_2_route.odb; spef=5_4_eco_input.spef; round=1; \
	while :; do \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$$round \
	    ECO_INPUT_ODB=$$input ECO_INPUT_SPEF=$$spef || exit 1; \
	  $(MAKE) --no-print-directory eco-route ECO_ROUTE_ROUND=$$round || exit 1; \
	  test -s $(FLOW_RESULTS)/5_4_eco.odb -a -s $(FLOW_RESULTS)/5_4_eco.sdc || exit 1; \
	  $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract_$$round \
	    ECO_EXTRACT_ODB=5_4_eco.odb ECO_EXTRACT_SPEF=5_4_eco_round_$$round.spef || exit 1; \
	  $(MAKE) --no-print-directory eco-time ECO_TIME_ODB=$(FLOW_RESULTS)/5_4_eco.odb \
	    ECO_TIME_SPEF=$(FLOW_RESULTS)/5_4_eco_round_$$round.spef ECO_TIME_LABEL=round_$$round || exit 1; \
	  if ! $(call eco_missed,round_$$round); then echo "ECO PASS: no miss after round $$round"; break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    if [ "$(ECO_ALLOW_MISS)" = 1 ]; then echo "ECO MISS: a mode still misses after round $$round, kept for the record (ECO_ALLOW_MISS=1)"; break; fi; \
	    echo "ECO FAIL: a mode still misses after round $$round"; rm -f $@; exit 1; \
	  fi; \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco_round_$$round.odb; \
	  cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_4_eco_round_$$round.sdc; \
	  input=5_4_eco_round_$$round.odb; spef=5_4_eco_round_$$round.spef; round=$$((round + 1)); \
	done
	cp $@ $(FLOW_RESULTS)/5_route.odb
	cp $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_route.sdc

flow-final: flow-eco
	$(FLOW_MAKE) finish

# ---- checks on the placed design ------------------------------------------
# Unconstrained endpoints and queries that match nothing in every mode, then
# illegal macros and open supplies, then the floorplan targets. The four
# sessions run side by side and share the thread budget. A session that
# stops without its verdict line fails.
CHECK_SESSIONS = flow $(MODES)
CHECK_THREADS  = $(shell echo $$(( ($(FLOW_THREADS) + 3) / 4 )))

flow-check: flow-home
	@for mode in $(CHECK_SESSIONS); do \
	  CHECK_MODE=$$mode FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) CONSTRAINTS_DIR=$(abspath constraints) \
	    openroad -no_init -exit -threads $(CHECK_THREADS) \
	    flow/check_placed.tcl > $(FLOW_BUILD)/check_placed_$$mode.log 2>&1 & \
	done; \
	wait; \
	status=0; \
	for mode in $(CHECK_SESSIONS); do \
	  grep -E '^(PASS|FAIL|PLACED)' $(FLOW_BUILD)/check_placed_$$mode.log; \
	  grep -q '^PLACED PASS' $(FLOW_BUILD)/check_placed_$$mode.log || status=1; \
	done; \
	PLACED_ODB=$(abspath $(FLOW_RESULTS)/3_place.odb) FLOW_CONFIG=$(abspath flow/config.mk) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	grep -E '^(FAIL|INFO|FLOORPLAN)' $(FLOW_BUILD)/check_floorplan.log; \
	grep -q '^FLOORPLAN PASS' $(FLOW_BUILD)/check_floorplan.log || status=1; \
	exit $$status

# Each bad case must fail the floorplan check on the targets it names. A
# case marked '# stage: floorplan' edits the floorplan database, the others
# the placed one.
flow-cases: flow-home
	@mkdir -p $(FLOW_BUILD)/cases
	@for case in $(FLOOR_CASES); do \
	  name=$$(basename $$case .tcl); \
	  placed=$(abspath $(FLOW_RESULTS)/3_place.odb); \
	  floorplan=$(abspath $(FLOW_RESULTS)/2_floorplan.odb); \
	  bad=$(abspath $(FLOW_BUILD)/cases/$$name.odb); \
	  if grep -q '^# stage: floorplan' $$case; then source_odb=$$floorplan; floorplan=$$bad; \
	  else source_odb=$$placed; placed=$$bad; fi; \
	  PLACED_ODB=$$source_odb CASE=$(abspath $$case) BAD_ODB=$$bad \
	    openroad -no_init -exit tests/cases/floorplan/apply.tcl > $(FLOW_BUILD)/cases/$$name.apply.log 2>&1 || exit 1; \
	  PLACED_ODB=$$placed FLOORPLAN_ODB=$$floorplan \
	  FLOW_CONFIG=$(abspath flow/config.mk) \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/cases/$$name.log 2>&1 \
	    && { echo "CASE FAIL $$name: the check passed"; exit 1; }; \
	  for target in $$(sed -n 's/^# expect: //p' $$case); do \
	    grep -q "^FAIL $$target:" $(FLOW_BUILD)/cases/$$name.log \
	      || { echo "CASE FAIL $$name: no failure of $$target"; exit 1; }; \
	  done; \
	  echo "CASE PASS $$name: $$(grep -c '^FAIL' $(FLOW_BUILD)/cases/$$name.log) targets failed"; \
	done

# signoff's early run covers every mode and corner of its configuration.
flow-early:
	signoff run signoff/geo_assembler.toml -j $(FLOW_THREADS) --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_BUILD)/signoff

# ---- placed timing by unit, gather read depth and port paths ----------------
flow-report: flow-home
	PLACED_ODB=$(abspath $(FLOW_RESULTS)/3_place.odb) CONSTRAINTS_DIR=$(abspath constraints) REPORT_MODE=full \
	  openroad -no_init -exit -threads $(FLOW_THREADS) flow/report_placed.tcl > $(FLOW_BUILD)/report_placed_full.log 2>&1
	@grep -E '^(SUMMARY|worst slack|tns|UNIT|GATHER|PORT)' $(FLOW_BUILD)/report_placed_full.log

# ---- picture of the placed layout ------------------------------------------
flow-image: flow-home
	QT_QPA_PLATFORM=offscreen PLACED_ODB=$(abspath $(FLOW_RESULTS)/3_place.odb) \
	  IMAGE=$(abspath $(FLOW_BUILD)/placed.png) \
	  openroad -no_init -exit flow/image.tcl > $(FLOW_BUILD)/image.log 2>&1

# ---- continuous integration --------------------------------------------------
# One stage after the other, each holding the thread budget alone. The
# checks and signoff's early run judge the placed design, so CI skips the
# step reports.
FLOW_SELF = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

flow-ci:
	$(FLOW_SELF) flow-place FLOW_REPORTS=0
	$(FLOW_SELF) flow-check
	$(FLOW_SELF) flow-early

flow-clean:
	rm -rf $(FLOW_BUILD)
