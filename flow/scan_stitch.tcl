# ============================================================================
# scan_stitch.tcl : scan chains by location, after the first placement
# ============================================================================
source $::env(FLOW_DIR)/scan.tcl
scan::stitch $::env(RESULTS_DIR)/scan_chains.tsv
