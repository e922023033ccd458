# ============================================================================
# Makefile : build, test and sign-off targets of geo_assembler
# ============================================================================
SHELL   := /bin/bash
BUILD   ?= build
CONFIG  := signoff/geo_assembler.toml
THREADS ?= 8

.DEFAULT_GOAL := test

.PHONY: test ci bench mutants bench-ci model-test unit

include $(sort $(wildcard mk/*.mk))

# ---- bench on RTL through signoff -----------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# ---- reference model self-test ---------------------------------------------
model-test:
	python3 tests/test_model.py

# ---- unit benches ------------------------------------------------------------
unit:
	$(MAKE) -C tests/unit/datapath run
	$(MAKE) -C tests/unit/frontend run
	$(MAKE) -C tests/unit/output run
	$(MAKE) -C tests/unit/regs run

# ---- continuous integration ------------------------------------------------
# The bench with line and branch coverage and mutants, the clock mux, the reference model, the unit benches,
# then the flow through placement with its checks and signoff's early run.
bench-ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

test: bench-ci clock-mux model-test unit flow-ci flow-cases

ci:
	.ci/run

# ---- clock mux simulation --------------------------------------------------
.PHONY: clock-mux
clock-mux:
	$(MAKE) -C tests/clock_mux
