# ============================================================================
# views.mk : hand-off views of geo_assembler from the final database
# ============================================================================
FINAL_ODB       ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS       ?= $(FINAL_ODB:.odb=.gds)
VIEW_DIR        ?= $(BUILD)/views
VIEW_THREADS    ?= $(THREADS)
VIEW_CORNERS     = slow fast
VIEW_MODES       = $(MODES)

# A routed database is timed on its extracted SPEF. Trial views of a placed
# database, which has no wires, take VIEW_PARASITICS=placement.
VIEW_PARASITICS ?= spef

VIEW_LOGS    = $(VIEW_DIR)/logs
VIEW_SCRATCH = $(VIEW_DIR)/scratch
VIEW_SCRIPTS = flow/views

# ---- view files ------------------------------------------------------------------
VIEW_GDS            = $(VIEW_DIR)/geo_assembler.gds
VIEW_LEF            = $(VIEW_DIR)/geo_assembler.lef
VIEW_LIBERTY        = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/geo_assembler_$(corner).lib $(VIEW_DIR)/geo_assembler_$(corner)_min.lib)
VIEW_NETLIST        = $(VIEW_DIR)/geo_assembler.v
VIEW_SUPPLY_NETLIST = $(VIEW_DIR)/geo_assembler_supplies.v
VIEW_SPEF           = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/geo_assembler_$(corner).spef)
VIEW_SDC_SOURCES    = $(addprefix $(VIEW_DIR)/sdc/,$(notdir $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc))))
VIEW_SDC_WRITTEN    = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sdc/geo_assembler_$(mode).sdc)
VIEW_PINS           = $(VIEW_DIR)/geo_assembler_pins.txt

VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) \
             $(VIEW_SPEF) $(VIEW_SDC_SOURCES) $(VIEW_SDC_WRITTEN) $(VIEW_PINS)

# ---- inputs ------------------------------------------------------------------------
# A missing database or GDS is replaced by a phony prerequisite, so that the
# view is made again and fails on it rather than an older view standing.
VIEW_DATABASE    = $(if $(wildcard $(FINAL_ODB)),$(FINAL_ODB),view-input-missing)
VIEW_LAYOUT      = $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS),view-input-missing)
VIEW_CONSTRAINTS = $(wildcard constraints/*.sdc)
VIEW_SLOW_SPEF   = $(if $(filter spef,$(VIEW_PARASITICS)),$(VIEW_DIR)/geo_assembler_slow.spef)

# Libraries and rules as ORFS sets them for the flow of this design
flow_setting = $$($(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')
VIEW_LIBRARIES_slow = $(call flow_setting,SLOW_LIB_FILES)
VIEW_LIBRARIES_fast = $(call flow_setting,FAST_LIB_FILES)

# ASAP7 ships one set of extraction rules, which serves both corners.
VIEW_RCX_RULES_slow ?= $(call flow_setting,RCX_RULES)
VIEW_RCX_RULES_fast ?= $(call flow_setting,RCX_RULES)

# ---- one session a view ------------------------------------------------------------
# $(1) script, $(2) log name, $(3) files to remove when it fails. The output
# is written under a temporary name and moved into place by the recipe.
view_session = openroad -no_init -exit -threads $(VIEW_THREADS) $(VIEW_SCRIPTS)/$(1).tcl \
  > $(VIEW_LOGS)/$(2).log 2>&1 || { \
  rm -f $(3); \
  grep -E '^(VIEW FAIL|Error|\[ERROR)' $(VIEW_LOGS)/$(2).log; \
  echo "VIEW FAIL $(2): see $(VIEW_LOGS)/$(2).log"; \
  exit 1; }

.PHONY: views view-gds view-lef view-lib view-netlist view-spef view-sdc view-pins view-clean view-input-missing views-commit

views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  printf 'VIEW %-56s %12d bytes\n' $$file $$(stat -c %s $$file); \
	done

view-gds:     $(VIEW_GDS)
view-lef:     $(VIEW_LEF)
view-lib:     $(VIEW_LIBERTY)
view-netlist: $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST)
view-spef:    $(VIEW_SPEF)
view-sdc:     $(VIEW_SDC_SOURCES) $(VIEW_SDC_WRITTEN)
view-pins:    $(VIEW_PINS)

# ============================================================================
# Layout
# ============================================================================
# ---- GDS ---------------------------------------------------------------------------
$(VIEW_GDS): $(VIEW_LAYOUT)
	@mkdir -p $(@D)
	@rm -f $@ $@.tmp
	@test -s $(FINAL_GDS) || { echo "VIEW FAIL gds: $(FINAL_GDS) is missing or empty"; exit 1; }
	@test "$$(od -An -tx1 -N4 $(FINAL_GDS) | tr -d ' \n')" = 00060002 || \
	  { echo "VIEW FAIL gds: $(FINAL_GDS) does not begin with a GDSII header"; exit 1; }
	@cp $(FINAL_GDS) $@.tmp
	@mv $@.tmp $@

# ---- abstract ----------------------------------------------------------------------
$(VIEW_LEF): $(VIEW_DATABASE) $(VIEW_SCRIPTS)/lef.tcl $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@rm -f $@ $@.tmp
	@FINAL_ODB=$(FINAL_ODB) VIEW_OUTPUT=$@.tmp \
	  $(call view_session,lef,lef,$@.tmp)
	@mv $@.tmp $@

# ---- pin table -----------------------------------------------------------------------
$(VIEW_PINS): $(VIEW_DATABASE) $(VIEW_SCRIPTS)/pins.tcl $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@rm -f $@ $@.tmp
	@FINAL_ODB=$(FINAL_ODB) VIEW_OUTPUT=$@.tmp \
	  $(call view_session,pins,pins,$@.tmp)
	@mv $@.tmp $@

# ============================================================================
# Netlists
# ============================================================================
$(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) &: $(VIEW_DATABASE) $(VIEW_SCRIPTS)/netlist.tcl $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@rm -f $(VIEW_NETLIST) $(VIEW_SUPPLY_NETLIST) $(VIEW_NETLIST).tmp $(VIEW_SUPPLY_NETLIST).tmp
	@FINAL_ODB=$(FINAL_ODB) VIEW_OUTPUT=$(VIEW_NETLIST).tmp VIEW_SUPPLY_OUTPUT=$(VIEW_SUPPLY_NETLIST).tmp \
	  $(call view_session,netlist,netlist,$(VIEW_NETLIST).tmp $(VIEW_SUPPLY_NETLIST).tmp)
	@mv $(VIEW_NETLIST).tmp $(VIEW_NETLIST)
	@mv $(VIEW_SUPPLY_NETLIST).tmp $(VIEW_SUPPLY_NETLIST)

# ============================================================================
# Parasitics, one SPEF a corner
# ============================================================================
$(VIEW_DIR)/geo_assembler_%.spef: $(VIEW_DATABASE) $(VIEW_SCRIPTS)/spef.tcl $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@rm -f $@ $@.tmp
	@FINAL_ODB=$(FINAL_ODB) VIEW_OUTPUT=$@.tmp VIEW_CORNER=$* VIEW_RCX_RULES="$(VIEW_RCX_RULES_$*)" \
	  $(call view_session,spef,spef_$*,$@.tmp)
	@mv $@.tmp $@

# ============================================================================
# Timing models, one Liberty a corner
# ============================================================================
# Each corner in its own session with only its own libraries. The session
# writes the model with the latest clock-to-output delays and its _min twin
# with the earliest.
define liberty_rule
$(VIEW_DIR)/geo_assembler_$(1).lib $(VIEW_DIR)/geo_assembler_$(1)_min.lib &: \
    $(VIEW_DATABASE) $(if $(filter spef,$(VIEW_PARASITICS)),$(VIEW_DIR)/geo_assembler_$(1).spef) $(VIEW_CONSTRAINTS) \
    $(VIEW_SCRIPTS)/liberty.tcl $(VIEW_SCRIPTS)/arcs.tcl $(VIEW_SCRIPTS)/model.sdc $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	@rm -rf $(VIEW_DIR)/geo_assembler_$(1).lib* $(VIEW_DIR)/geo_assembler_$(1)_min.lib* $(VIEW_SCRATCH)/lib_$(1)
	@FINAL_ODB=$(FINAL_ODB) VIEW_CORNER=$(1) VIEW_SCRATCH=$(VIEW_SCRATCH)/lib_$(1) \
	  VIEW_OUTPUT=$(VIEW_DIR)/geo_assembler_$(1).lib.tmp VIEW_MIN_OUTPUT=$(VIEW_DIR)/geo_assembler_$(1)_min.lib.tmp \
	  VIEW_SPEF=$(if $(filter spef,$(VIEW_PARASITICS)),$(VIEW_DIR)/geo_assembler_$(1).spef) \
	  VIEW_LIBS="$$(VIEW_LIBRARIES_$(1))" CONSTRAINTS_DIR=$(abspath constraints) \
	  $$(call view_session,liberty,lib_$(1),$(VIEW_DIR)/geo_assembler_$(1).lib.tmp $(VIEW_DIR)/geo_assembler_$(1)_min.lib.tmp)
	@mv $(VIEW_DIR)/geo_assembler_$(1)_min.lib.tmp $(VIEW_DIR)/geo_assembler_$(1)_min.lib
	@mv $(VIEW_DIR)/geo_assembler_$(1).lib.tmp $(VIEW_DIR)/geo_assembler_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_rule,$(corner))))

# ============================================================================
# Constraints
# ============================================================================
# ---- mode files as committed ---------------------------------------------------------
$(VIEW_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@rm -f $@ $@.tmp
	@cp $< $@.tmp
	@mv $@.tmp $@

# ---- each mode as written on the final netlist ------------------------------------------
$(VIEW_DIR)/sdc/geo_assembler_%.sdc: $(VIEW_DATABASE) $(VIEW_SLOW_SPEF) $(VIEW_CONSTRAINTS) \
                                     $(VIEW_SCRIPTS)/sdc.tcl $(VIEW_SCRIPTS)/load.tcl
	@mkdir -p $(@D) $(VIEW_LOGS)
	@rm -rf $@ $@.tmp $(VIEW_SCRATCH)/sdc_$*
	@FINAL_ODB=$(FINAL_ODB) VIEW_OUTPUT=$@.tmp VIEW_MODE=$* VIEW_SCRATCH=$(VIEW_SCRATCH)/sdc_$* \
	  VIEW_SPEF=$(VIEW_SLOW_SPEF) VIEW_LIBS="$(VIEW_LIBRARIES_slow)" CONSTRAINTS_DIR=$(abspath constraints) \
	  $(call view_session,sdc,sdc_$*,$@.tmp)
	@mv $@.tmp $@

# ============================================================================
# Committed views
# ============================================================================
# The abstract, the timing models and the pin table are kept in views/.
# Sign-off holds them equal to the views just built, so they are copied
# again whenever the final database changes.
VIEW_COMMITTED = $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_PINS)

views-commit: $(VIEW_COMMITTED)
	@mkdir -p views
	@cp $(VIEW_COMMITTED) views/
	@for file in $(notdir $(VIEW_COMMITTED)); do echo "VIEW COMMIT views/$$file"; done

view-input-missing:

view-clean:
	rm -rf $(VIEW_DIR)
