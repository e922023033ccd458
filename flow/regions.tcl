# ============================================================================
# regions.tcl : repair buffers inside the tap select regions
# ============================================================================
# The resizer adds buffers to no group, and the detailed placer keeps every
# cell outside a group's region out of it. Buffers that placement and repair
# put inside a tap select region would then have no legal site within
# reach, so they join that region's group before legalization.
set block [ord::get_db_block]

foreach region [$block getRegions] {
  set group  [lindex [$region getGroups] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach boundary [$region getBoundaries] {
      if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "Region [$region getName]: $joined cells joined its group"
}
