# ============================================================================
# apply.tcl : database with one gather case applied
# ============================================================================
# Run as openroad -exit apply.tcl with CASE_ODB, CASE and BAD_ODB set.
read_db $::env(CASE_ODB)
source $::env(CASE)
write_db $::env(BAD_ODB)
