# ============================================================================
# cell_in_halo.tcl : one cell moved into the halo of bank 4
# ============================================================================
# expect: macro_halo
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_bank_4*u_macro [$inst getName]]} {
    set bank [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {[$bank xMax] + 100}] [$bank yMin]
    break
  }
}
