# ============================================================================
# regions.tcl : tap select fences off before legalization
# ============================================================================
# The fences have packed the tap selects into their gaps by now. Inside a
# fence the legalizer failed on a packed slice (DPL-0017) although the
# fence was less than half full, and the resizer's buffers join no group.
# The cells stay where placement put them, so the legalizer only moves
# them by a few sites.
set block [ord::get_db_block]

foreach region [$block getRegions] {
  set name  [$region getName]
  set cells 0
  foreach group [$region getGroups] {
    incr cells [llength [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Region $name: fence removed from $cells cells"
}
