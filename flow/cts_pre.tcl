# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree builder
# ============================================================================
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the registers. Their clock pins leave the net here and join a leaf of the
# register tree after it is built (cts_post.tcl).
set ::sram_clocks {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "Macro [$inst getName] has no clock net."
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Clock tree: [llength $::sram_clocks] macro clock pins held off the tree"

# ============================================================================
# Tap select fences off
# ============================================================================
# The fences have packed the tap selects by now. Clock buffers join no
# group, so the legalizer would find no site for those that the tree builder
# puts inside a fence (DPL-0036).
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "Clock tree: fence $name removed"
}

# ============================================================================
# Clock path ahead of the tree
# ============================================================================
# The rate mux and the test clock selects lie between the clock ports and
# the tree, so their delay counts in full against the 380 ps insertion.
# Their SLVT twins have the same pins and footprints.
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match u_clocking.* $name] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    utl::error FLW 942 "No SLVT twin for $name ($master)."
  }
  puts "Clock tree: $name to ${base}_ASAP7_75t_SL"
}
