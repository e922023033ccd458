# ============================================================================
# upright_bank.tcl : bank 0 upright, its pins against the west edge
# ============================================================================
# expect: macro_orientation channel
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_bank_0*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
