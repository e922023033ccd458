# ============================================================================
# signoff.mk : rebuild to GDS, views and the whole sign-off
# ============================================================================
SIGNOFF_OUT ?= $(BUILD)/signoff/full

# The project's own checks, one make target each: the floorplan targets
# (utilization, SLVT share, pin order and the rest) on the placed database,
# insertion and skew and the gather depth on the final database, the rate
# switch and its pulse widths on zero-delay models and on the timed clock
# path of the layout, the core clock's pulse width at every sink against
# 400 ps, the four-state reset and the scan shift on the final netlist,
# the timing models against the flat block, and the power of each rate
# mode by class.
SIGNOFF_CHECKS ?= flow-check clock-tree gather-depth clock-mux clock-mux-layout pulse-width reset-x scan-shift views-check power-modes

.PHONY: signoff

# The layout and views must exist before anything is judged. The sign-off
# command and every own check then run even when an earlier one fails, so
# that one run lists all of the failures.
signoff:
	$(MAKE) flow-final FLOW_THREADS=$(THREADS)
	$(MAKE) views
	@status=0; \
	signoff run signoff/geo_assembler.toml -j $(THREADS) --out $(SIGNOFF_OUT) || status=1; \
	if [ -z "$(strip $(SIGNOFF_CHECKS))" ]; then \
	  echo "SIGNOFF CHECK FAIL: SIGNOFF_CHECKS lists no check"; \
	  status=1; \
	fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) $$check; then \
	    echo "SIGNOFF CHECK PASS $$check"; \
	  else \
	    echo "SIGNOFF CHECK FAIL $$check"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
