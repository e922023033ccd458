# ============================================================================
# unclocked_register.tcl : one tap register's clock pin left open
# ============================================================================
# expect: sink_clock
# sink: g3_taps[1]_reg/CLK
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {g3_taps[1]_reg}} {
    [$inst findITerm CLK] disconnect
  }
}
