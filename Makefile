# ============================================================================
# Makefile : build, test and sign-off targets of geo_assembler
# ============================================================================
SHELL   := /bin/bash
BUILD   ?= build
CONFIG  := signoff/geo_assembler.toml
THREADS ?= 8

.PHONY: ci bench mutants model-test

include $(sort $(wildcard mk/*.mk))

# ---- bench on RTL through signoff -----------------------------------------
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

# ---- reference model self-test ---------------------------------------------
model-test:
	python3 tests/test_model.py

# ---- continuous integration ------------------------------------------------
ci:
	.ci/run

# ---- clock mux simulation --------------------------------------------------
.PHONY: clock-mux
clock-mux:
	$(MAKE) -C tests/clock_mux
