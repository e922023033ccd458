# ============================================================================
# extra_bank.tcl : a fourteenth macro in the floorplan
# ============================================================================
# stage: floorplan
# expect: utilization
# One more 256 x 128 bank adds about 1,400 um2, three points of the core.
set block [ord::get_db_block]
set bank  [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] case_extra_bank]
if {$bank eq "NULL"} {
  error "extra_bank: the bank was not created"
}
