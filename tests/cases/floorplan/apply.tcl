# ============================================================================
# apply.tcl : placed database with one bad case applied
# ============================================================================
# Run as openroad -exit apply.tcl with PLACED_ODB, CASE and BAD_ODB set.
read_db $::env(PLACED_ODB)
source $::env(CASE)
write_db $::env(BAD_ODB)
