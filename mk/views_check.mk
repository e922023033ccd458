# ============================================================================
# views_check.mk : timing models against the flat block, with bad models
# ============================================================================
VIEWS_CHECK_DIR      ?= $(VIEW_DIR)/check
VIEWS_CHECK_LIMIT    ?= 10
VIEWS_CHECK_CASES     = $(wildcard tests/cases/views/*.tcl)

# Shift mode is not modelled, so only the rate modes are checked.
VIEWS_CHECK_MODES     = full reduced
VIEWS_CHECK_SESSIONS  = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEWS_CHECK_MODES),$(corner)_$(mode)))
VIEWS_CHECK_FLAT      = $(addprefix $(VIEWS_CHECK_DIR)/,$(addsuffix .flat,$(VIEWS_CHECK_SESSIONS)))

.PHONY: views-check

# ---- flat block, one session a corner and mode ----------------------------------
# Each reads the database, that corner's libraries and parasitics and the
# mode's SDC, as sign-off does, and writes the port paths and the budgets
# for the wrapper.
define check_flat_rule
$(VIEWS_CHECK_DIR)/$(1)_$(2).flat: $(VIEW_DATABASE) $(if $(filter spef,$(VIEW_PARASITICS)),$(VIEW_DIR)/geo_assembler_$(1).spef) \
                             $(VIEW_CONSTRAINTS) scripts/views_flat.tcl scripts/views_paths.tcl $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $$(@D)
	@rm -rf $$@ $$(@:.flat=.budgets.sdc) $(VIEWS_CHECK_DIR)/scratch_$(1)_$(2)
	@FINAL_ODB=$(FINAL_ODB) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SCRATCH=$(abspath $(VIEWS_CHECK_DIR))/scratch_$(1)_$(2) \
	  VIEW_SPEF=$(if $(filter spef,$(VIEW_PARASITICS)),$(VIEW_DIR)/geo_assembler_$(1).spef) \
	  VIEW_LIBS="$$(VIEW_LIBRARIES_$(1))" CONSTRAINTS_DIR=$(abspath constraints) \
	  CHECK_PATHS=$$@.tmp CHECK_BUDGETS=$$(@:.flat=.budgets.sdc) \
	  openroad -no_init -exit -threads $(VIEW_THREADS) scripts/views_flat.tcl > $(VIEWS_CHECK_DIR)/$(1)_$(2).flat.log 2>&1 || { \
	  rm -f $$@.tmp; grep -E '^(VIEWS CHECK FAIL|VIEW FAIL|Error|\[ERROR)' $(VIEWS_CHECK_DIR)/$(1)_$(2).flat.log; \
	  echo "VIEWS CHECK FAIL: flat session $(1) $(2), see $(VIEWS_CHECK_DIR)/$(1)_$(2).flat.log"; exit 1; }
	@mv $$@.tmp $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEWS_CHECK_MODES),$(eval $(call check_flat_rule,$(corner),$(mode)))))

# ---- model in its wrapper ------------------------------------------------------------
# $(1) model folder, $(2) folder of the results. Runs every session and
# leaves the comparison's output in $(2)/compare.log.
check_models = status=0; \
  for session in $(VIEWS_CHECK_SESSIONS); do \
    corner=$${session%_*}; \
    CHECK_MODEL=$(1)/geo_assembler_$$corner.lib CHECK_MIN_MODEL=$(1)/geo_assembler_$${corner}_min.lib CHECK_BUDGETS=$(VIEWS_CHECK_DIR)/$$session.budgets.sdc \
    CHECK_FLAT=$(VIEWS_CHECK_DIR)/$$session.flat CHECK_PATHS=$(2)/$$session.model CHECK_SCRATCH=$(2)/scratch_$$session \
      sta -no_init -exit scripts/views_wrapper.tcl > $(2)/$$session.model.log 2>&1 || { \
      grep -E '^(VIEWS CHECK FAIL|Error)' $(2)/$$session.model.log; status=1; }; \
  done; \
  tclsh scripts/check_views.tcl $(VIEWS_CHECK_LIMIT) \
    $(foreach session,$(VIEWS_CHECK_SESSIONS),$(VIEWS_CHECK_DIR)/$(session).flat $(2)/$(session).model) \
    > $(2)/compare.log 2>&1 || status=1

# ============================================================================
# Check and self-test
# ============================================================================
# The built models must agree with the flat block. Each bad model, made
# from the built one by a case in tests/cases/views, must fail, and every
# failure that it adds must be on the port path that the case names.
views-check: $(VIEW_LIBERTY) $(VIEWS_CHECK_FLAT)
	@test -n "$(VIEWS_CHECK_CASES)" || { echo "VIEWS CHECK FAIL: no bad case in tests/cases/views"; exit 1; }
	@rm -rf $(VIEWS_CHECK_DIR)/model $(VIEWS_CHECK_DIR)/cases
	@mkdir -p $(VIEWS_CHECK_DIR)/model
	@$(call check_models,$(VIEW_DIR),$(VIEWS_CHECK_DIR)/model); \
	grep -v '^VIEWS CHECK' $(VIEWS_CHECK_DIR)/model/compare.log | awk '/^FAIL/ && ++failed > 20 {next} {print}'; \
	grep -q '^VIEWS CHECK PASS$$' $(VIEWS_CHECK_DIR)/model/compare.log || status=1; \
	verdict=$$status; \
	for script in $(VIEWS_CHECK_CASES); do \
	  name=$$(basename $$script .tcl); \
	  folder=$(VIEWS_CHECK_DIR)/cases/$$name; \
	  mkdir -p $$folder; \
	  for model in $(notdir $(VIEW_LIBERTY)); do \
	    tclsh $$script $(VIEW_DIR)/$$model $$folder/$$model \
	      || { echo "VIEWS CASE FAIL $$name: the bad model was not made"; verdict=1; continue 2; }; \
	  done; \
	  $(call check_models,$$folder,$$folder); \
	  if [ $$status -eq 0 ] || ! grep -q '^VIEWS CHECK FAIL$$' $$folder/compare.log; then \
	    echo "VIEWS CASE FAIL $$name: the bad model passed"; verdict=1; continue; \
	  fi; \
	  expected=$$(sed -n 's/^# expect: //p' $$script); \
	  grep '^FAIL' $$folder/compare.log | grep -vxF -f <(grep '^FAIL' $(VIEWS_CHECK_DIR)/model/compare.log) > $$folder/new.log; \
	  if [ ! -s $$folder/new.log ] || grep -vqF "$$expected" $$folder/new.log; then \
	    echo "VIEWS CASE FAIL $$name: the failures it adds do not all name '$$expected'"; verdict=1; continue; \
	  fi; \
	  echo "VIEWS CASE PASS $$name: $$(wc -l < $$folder/new.log) failures added, each on '$$expected'"; \
	done; \
	if [ $$verdict -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; fi; \
	exit $$verdict
