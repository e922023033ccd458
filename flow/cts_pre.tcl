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

# ============================================================================
# Core clock select beside the rate mux
# ============================================================================
# Placement pulls the core clock select towards the middle of its 9,000
# sinks, so that the mux's OR2 drives a wire across half the core. It moves
# next to the OR2 here, the tree's root buffer then drives that distance, and
# the legalizer after the tree settles both.
set join   [$block findInst u_clocking.u_clock_mux.u_join]
set select [$block findInst u_clocking.u_core_select.u_mux]
set invert [$block findInst u_clocking.u_core_select.u_invert]
if {$join eq "NULL" || $select eq "NULL" || $invert eq "NULL"} {
  utl::error FLW 943 "The rate mux's OR2 or the core clock select is missing."
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$join getLocation] join_x join_y
$select setLocation [expr {$join_x + [[$join getMaster] getWidth]}] $join_y
$invert setLocation [expr {$join_x + [[$join getMaster] getWidth]}] [expr {$join_y + $row_height}]

# The tree builder moves the driver of a tree's root to the middle of its
# sinks, which left the OR2 and the select each driving 120 um of wire
# (133 ps at the slow corner). Held firm, the select stays by the mux and
# the root buffer drives that wire. cts_post.tcl frees both again.
$select setPlacementStatus FIRM
$invert setPlacementStatus FIRM
puts "Clock tree: core clock select placed at [expr {$join_x / 1000.0}] [expr {$join_y / 1000.0}] um, beside the rate mux"

# ============================================================================
# Clock gates of the core, SLVT and ICGx4
# ============================================================================
# Each gate lies on the clock path of its registers, so its delay counts
# against the insertion limit. The ICGx1 that synthesis maps drove its
# subtree's root with a 110 ps slew and took 75 ps on run R4's placement at
# the slow corner. ICGx4 in SLVT halves that, and the tree builder then
# balances the gated branches with the register tree with fewer delay
# buffers. The 48 gates add little to the SLVT share. The rate mux's own
# gates drive one OR2 input and stay ICGx1.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9p]+)_ASAP7_75t_(L|R)$} $master -> base]} {
    continue
  }
  if {![string match u_clocking.* [$inst getName]]} {
    set base ICGx4
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
    utl::error FLW 944 "No SLVT twin for [$inst getName] ($master)."
  }
  incr swapped
}
puts "Clock tree: $swapped clock gates to SLVT, those of the core to ICGx4"

source $::env(FLOW_DIR)/gate_split.tcl
