# ============================================================================
# model.mk : Murphi checks of the reassembly protocol
# ============================================================================

# keep the including makefile's default goal
MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR   := model/murphi
MODEL_BUILD := build/murphi
MODEL_CHECK := MODEL_DIR=$(MODEL_DIR) MODEL_BUILD=$(MODEL_BUILD) \
               sh $(MODEL_DIR)/check.sh

# ----------------------------------------------------------------------------
# Run configurations
# ----------------------------------------------------------------------------
MODEL_CONTRACT := VIOLATIONS=false RESETS=false TIMEOUT=false FLUSH=false
MODEL_ALL      := VIOLATIONS=true  RESETS=true  TIMEOUT=true  FLUSH=true
MODEL_TIMEOUT  := VIOLATIONS=true  RESETS=false TIMEOUT=true  FLUSH=false
MODEL_FLUSH    := VIOLATIONS=true  RESETS=false TIMEOUT=false FLUSH=true
MODEL_PIPELINE := VIOLATIONS=true  TIMEOUT=true FLUSH=true

MODEL_LIVENESS := liveness property

# ----------------------------------------------------------------------------
# Checks that must pass
# ----------------------------------------------------------------------------
MODEL_RUNS := reassembly_contract reassembly_all reassembly_timeout \
              reassembly_flush reassembly_tile_row pipeline

reassembly_contract_MODEL       := reassembly
reassembly_contract_SET         := $(MODEL_CONTRACT) FAULTS=0

reassembly_all_MODEL            := reassembly
reassembly_all_SET              := $(MODEL_ALL) FAULTS=0

reassembly_timeout_MODEL        := reassembly
reassembly_timeout_SET          := $(MODEL_TIMEOUT) FAULTS=0

reassembly_flush_MODEL          := reassembly
reassembly_flush_SET            := $(MODEL_FLUSH) FAULTS=0

reassembly_tile_row_MODEL       := reassembly
reassembly_tile_row_SET         := $(MODEL_TIMEOUT) FAULTS=0 TILE_COLUMNS=2

pipeline_MODEL                  := tracker_pipeline
pipeline_SET                    := $(MODEL_PIPELINE) FAULTS=0

# ----------------------------------------------------------------------------
# Self-test: each rule of the design taken out, one run each, and the
# counterexample that the checker must report
# ----------------------------------------------------------------------------

# A safety counterexample is searched with one thread, so that the first one
# reported is always the same. Liveness runs keep four.
MODEL_BROKEN := broken_released_band broken_duplicate broken_end_check \
                broken_release_cancel broken_seam_other broken_timeout \
                broken_seam_flushed broken_mask_timing broken_claim_timing \
                broken_free_timing broken_release_discard \
                broken_missing_priority

broken_released_band_MODEL      := reassembly
broken_released_band_THREADS    := 1
broken_released_band_SET        := $(MODEL_ALL) FAULTS=2
broken_released_band_EXPECT     := write into a released band

broken_duplicate_MODEL          := reassembly
broken_duplicate_THREADS        := 1
broken_duplicate_SET            := $(MODEL_ALL) FAULTS=4
broken_duplicate_EXPECT         := claim of a row that is already claimed

broken_end_check_MODEL          := reassembly
broken_end_check_THREADS        := 1
broken_end_check_SET            := $(MODEL_ALL) FAULTS=8
broken_end_check_EXPECT         := write into a released band

broken_release_cancel_MODEL     := reassembly
broken_release_cancel_THREADS   := 1
broken_release_cancel_SET       := $(MODEL_ALL) FAULTS=16
broken_release_cancel_EXPECT    := write into a released band

broken_seam_other_MODEL         := reassembly
broken_seam_other_SET           := $(MODEL_TIMEOUT) FAULTS=32
broken_seam_other_EXPECT        := $(MODEL_LIVENESS)

broken_timeout_MODEL            := reassembly
broken_timeout_SET              := $(MODEL_TIMEOUT) FAULTS=64
broken_timeout_EXPECT           := $(MODEL_LIVENESS)

broken_seam_flushed_MODEL       := reassembly
broken_seam_flushed_SET         := $(MODEL_FLUSH) FAULTS=128
broken_seam_flushed_EXPECT      := $(MODEL_LIVENESS)

broken_mask_timing_MODEL        := tracker_pipeline
broken_mask_timing_THREADS      := 1
broken_mask_timing_SET          := VIOLATIONS=true TIMEOUT=false FLUSH=false FAULTS=2
broken_mask_timing_EXPECT       := seam read of a row before its last beat is written

broken_claim_timing_MODEL       := tracker_pipeline
broken_claim_timing_THREADS     := 1
broken_claim_timing_SET         := $(MODEL_PIPELINE) FAULTS=4
broken_claim_timing_EXPECT      := another packet writes a claimed or written row

broken_free_timing_MODEL        := tracker_pipeline
broken_free_timing_THREADS      := 1
broken_free_timing_SET          := $(MODEL_PIPELINE) FAULTS=8
broken_free_timing_EXPECT       := slot freed before its last read

broken_release_discard_MODEL    := tracker_pipeline
broken_release_discard_THREADS  := 1
broken_release_discard_SET      := $(MODEL_PIPELINE) FAULTS=16
broken_release_discard_EXPECT   := write into a released band

broken_missing_priority_MODEL   := tracker_pipeline
broken_missing_priority_THREADS := 1
broken_missing_priority_SET     := $(MODEL_PIPELINE) FAULTS=32
broken_missing_priority_EXPECT  := band allocated in the cycle that declares it missing

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------

# Runs one after another, because each checker takes four threads
.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 \
	  || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	$(foreach run,$(MODEL_RUNS), \
	  MODEL_THREADS=4 $(MODEL_CHECK) $($(run)_MODEL) $(run) pass $($(run)_SET) \
	    || status=1;) \
	$(foreach run,$(MODEL_BROKEN), \
	  MODEL_THREADS=$(or $($(run)_THREADS),4) \
	  $(MODEL_CHECK) $($(run)_MODEL) $(run) '$($(run)_EXPECT)' $($(run)_SET) \
	    || status=1;) \
	if [ $$status -ne 0 ]; then echo "model: FAIL" >&2; exit 1; fi; \
	echo "model: PASS"

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
