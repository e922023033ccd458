# ============================================================================
# slvt_heavy.tcl : every logic cell with an SLVT twin swapped to it
# ============================================================================
# expect: slvt_share
set block [ord::get_db_block]
set db    [ord::get_db]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
