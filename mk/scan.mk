# ============================================================================
# scan.mk : scan shift, reset four-state simulation and their bad cases
# ============================================================================
# NETLIST and CHAINS default to the flow's scan-inserted netlist and chain file.
SCAN_RESULTS ?= $(or $(FLOW_RESULTS),$(BUILD)/flow/base/results/asap7/geo_assembler/base)
NETLIST      ?= $(SCAN_RESULTS)/6_final.v
CHAINS       ?= $(SCAN_RESULTS)/scan_chains.tsv
SCAN_THREADS ?= 2

SCAN_MAKE = $(MAKE) --no-print-directory -C tests/scan \
  BUILD=$(abspath $(BUILD)/scan) NETLIST=$(abspath $(NETLIST)) CHAINS=$(abspath $(CHAINS))

.PHONY: scan-shift scan-cases reset-x

scan-shift:
	$(SCAN_MAKE) shift

reset-x:
	$(SCAN_MAKE) reset-x

# Icarus runs one thread, so the cases run two at a time
scan-cases:
	$(SCAN_MAKE) -j $(SCAN_THREADS) cases
