# ============================================================================
# pulse_width.mk : core clock pulse width on the routed layout
# ============================================================================
PULSE_ODB     ?= $(FINAL_ODB)
PULSE_BUILD   ?= $(BUILD)/pulse_width
PULSE_CORNERS  = slow fast
PULSE_MODES    = full reduced

# Duty-cycle extremes at the block's pins, in percent, as the integration
# notes allow them: clk_hi for mode full, clk_lo for mode reduced
PULSE_DUTIES_full    ?= 45 53
PULSE_DUTIES_reduced ?= 45 55

# Eight sessions, four side by side, one thread each
PULSE_JOBS    ?= 4

PULSE_SPEF_slow ?= $(VIEW_DIR)/geo_assembler_slow.spef
PULSE_SPEF_fast ?= $(VIEW_DIR)/geo_assembler_fast.spef
# The database that the SPEF was extracted from. Trial runs on a placed or
# tree database, which has no wires, take PULSE_PARASITICS=placement.
PULSE_SPEF_OF    ?= $(PULSE_ODB)
PULSE_PARASITICS ?= spef

PULSE_CASES = $(wildcard tests/cases/pulse_width/*.tcl)

.PHONY: pulse-width pulse-width-cases

# ---- pulse width -----------------------------------------------------------------
# One session for each corner, mode and duty cycle, each with its corner's
# Liberty and SPEF alone. A session that stops without its verdict line
# fails.
pulse-width: flow-home
	@test -f "$(PULSE_ODB)" || { echo "PULSE-WIDTH FAIL: no database $(PULSE_ODB)"; exit 1; }
	@test "$(PULSE_PARASITICS)" = spef -o "$(PULSE_PARASITICS)" = placement || \
	  { echo "PULSE-WIDTH FAIL: PULSE_PARASITICS is $(PULSE_PARASITICS), neither spef nor placement"; exit 1; }
	@for corner in $(if $(filter spef,$(PULSE_PARASITICS)),$(PULSE_CORNERS)); do \
	  spef=$(PULSE_SPEF_slow); [ $$corner = fast ] && spef=$(PULSE_SPEF_fast); \
	  test -s "$$spef" || { echo "PULSE-WIDTH FAIL: no SPEF $$spef"; exit 1; }; \
	  test "$$spef" -nt "$(PULSE_SPEF_OF)" || { echo "PULSE-WIDTH FAIL: SPEF $$spef is older than $(PULSE_SPEF_OF)"; exit 1; }; \
	done
	@for mode in $(PULSE_MODES); do \
	  case $$mode in full) duties="$(PULSE_DUTIES_full)" ;; reduced) duties="$(PULSE_DUTIES_reduced)" ;; *) duties= ;; esac; \
	  test -n "$$duties" || { echo "PULSE-WIDTH FAIL: no duty cycle listed for mode $$mode"; exit 1; }; \
	done
	@mkdir -p $(PULSE_BUILD)
	@start=$$SECONDS; \
	libraries_slow="$(call checks_setting,SLOW_LIB_FILES)"; \
	libraries_fast="$(call checks_setting,FAST_LIB_FILES)"; \
	platform="$(call checks_setting,PLATFORM_DIR)"; \
	test -n "$$libraries_slow" -a -n "$$libraries_fast" || \
	  { echo "PULSE-WIDTH FAIL: no corner libraries from the flow's settings"; exit 1; }; \
	duties_full="$(PULSE_DUTIES_full)"; \
	duties_reduced="$(PULSE_DUTIES_reduced)"; \
	running=0; \
	for corner in $(PULSE_CORNERS); do \
	  libraries=libraries_$$corner; \
	  spef=$(abspath $(PULSE_SPEF_slow)); [ $$corner = fast ] && spef=$(abspath $(PULSE_SPEF_fast)); \
	  [ $(PULSE_PARASITICS) = placement ] && spef=placement; \
	  for mode in $(PULSE_MODES); do \
	    duties=duties_$$mode; \
	    for duty in $${!duties}; do \
	      PULSE_ODB=$(abspath $(PULSE_ODB)) PULSE_SPEF=$$spef PULSE_CORNER=$$corner PULSE_MODE=$$mode \
	      PULSE_DUTY=$$duty PULSE_LIBRARIES="$${!libraries}" CONSTRAINTS_DIR=$(abspath constraints) \
	      PLATFORM_DIR="$$platform" openroad -no_init -exit -threads 1 scripts/pulse_width.tcl \
	        > $(PULSE_BUILD)/$${corner}_$${mode}_$$duty.log 2>&1 & \
	      running=$$((running + 1)); \
	      if [ $$running -ge $(PULSE_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	    done; \
	  done; \
	done; \
	wait; \
	status=0; \
	logs=; \
	for corner in $(PULSE_CORNERS); do \
	  for mode in $(PULSE_MODES); do \
	    duties=duties_$$mode; \
	    for duty in $${!duties}; do \
	      log=$(PULSE_BUILD)/$${corner}_$${mode}_$$duty.log; \
	      logs="$$logs $$log"; \
	      grep -E '^(INFO|NOTE|PASS|FAIL|PULSE-WIDTH)' $$log; \
	      grep -q "^PULSE-WIDTH $$corner $$mode duty $$duty% PASS" $$log || status=1; \
	    done; \
	  done; \
	done; \
	shortest=$$(grep -hE '^(PASS|FAIL) width_' $$logs | sed -E 's/^.* phase (-?[0-9.]+) ps.*$$/\1 &/' | sort -g | head -1); \
	echo "INFO shortest of all sessions: $${shortest#* }"; \
	echo "INFO run time $$(( SECONDS - start )) s"; \
	if [ $$status -eq 0 ]; then echo "PULSE-WIDTH PASS"; else echo "PULSE-WIDTH FAIL"; fi; \
	exit $$status

# ---- bad cases -----------------------------------------------------------------
# Each case edits a copy of the database, or sets the duty cycles, and must
# fail the check on the targets that it names.
pulse-width-cases: flow-home
	@test -f "$(PULSE_ODB)" || { echo "CASE FAIL: no database $(PULSE_ODB)"; exit 1; }
	@test -n "$(PULSE_CASES)" || { echo "CASE FAIL: no case in tests/cases/pulse_width"; exit 1; }
	@mkdir -p $(PULSE_BUILD)/cases
	@for script in $(PULSE_CASES); do \
	  name=$$(basename $$script .tcl); \
	  log=$(PULSE_BUILD)/cases/$$name.log; \
	  database=$(abspath $(PULSE_ODB)); \
	  if grep -q '^# edit: database' $$script; then \
	    database=$(abspath $(PULSE_BUILD))/cases/$$name.odb; \
	    CASE_ODB=$(abspath $(PULSE_ODB)) CASE=$(abspath $$script) BAD_ODB=$$database \
	      openroad -no_init -exit tests/cases/clock_tree/apply.tcl > $(PULSE_BUILD)/cases/$$name.apply.log 2>&1 \
	      && test -f $$database || { echo "CASE FAIL $$name: the edit did not apply"; exit 1; }; \
	  fi; \
	  duties="$$(sed -n 's/^# duties: //p' $$script)"; \
	  $(MAKE) --no-print-directory pulse-width PULSE_ODB=$$database PULSE_SPEF_OF=$(abspath $(PULSE_ODB)) \
	    PULSE_BUILD=$(PULSE_BUILD)/cases/$$name \
	    $${duties:+PULSE_DUTIES_full="$$duties" PULSE_DUTIES_reduced="$$duties"} > $$log 2>&1 \
	    && { echo "CASE FAIL $$name: the check passed"; exit 1; }; \
	  grep -q "^PULSE-WIDTH FAIL" $$log || { echo "CASE FAIL $$name: no verdict line"; exit 1; }; \
	  for expected in $$(sed -n 's/^# expect: //p' $$script); do \
	    grep -q "^FAIL $$expected" $$log || { echo "CASE FAIL $$name: no failure of $$expected"; exit 1; }; \
	  done; \
	  sink=$$(sed -n 's/^# sink: //p' $$script); \
	  test -z "$$sink" || grep '^FAIL' $$log | grep -qF "$$sink" || { echo "CASE FAIL $$name: no failure names $$sink"; exit 1; }; \
	  echo "CASE PASS $$name: $$(grep -c '^FAIL' $$log) failures$${sink:+, $$sink named}"; \
	  rm -f $(PULSE_BUILD)/cases/$$name.odb; \
	done
