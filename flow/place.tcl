# ============================================================================
# place.tcl : supply connections of the cells that placement added
# ============================================================================
# Port and repair buffers come without supply connections, and ORFS joins
# them only at the final report, so the placed database gets them here.
global_connect
