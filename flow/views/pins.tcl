# ============================================================================
# pins.tcl : pin table of the block from the database
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

set output [require_env VIEW_OUTPUT]

read_database [require_env FINAL_ODB]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ============================================================================
# Signal pins
# ============================================================================
# Supply pins are the M9 straps of the LEF and have no place in the table.
# Each signal pin gets its side and the centre of its shape in um, from the
# die's lower left corner.
set rows     {}
set failures 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$bterm getName]
  set bpins [$bterm getBPins]
  set boxes {}
  foreach bpin $bpins {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "VIEW FAIL: pin $name has [llength $boxes] shapes, not one"
    incr failures
    continue
  }
  set box [lindex $boxes 0]

  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    puts "VIEW FAIL: pin $name touches no edge of the die"
    incr failures
    continue
  }

  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set position [expr {$side in {north south} ? $x : -$y}]
  lappend rows [list $side $position $name [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}
if {$failures} {
  exit 1
}

# ============================================================================
# Table
# ============================================================================
# North and south pins run west to east, west and east pins north to south.
set rows [lsort -command {apply {{a b} {
  set sides {north west south east}
  set by_side [expr {[lsearch $sides [lindex $a 0]] - [lsearch $sides [lindex $b 0]]}]
  if {$by_side != 0} {
    return $by_side
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}]
}}} $rows]

set channel [open $output w]
puts $channel "# [regsub {\.tmp$} [file tail $output] {}]: written by flow/views/pins.tcl"
puts $channel [format "%-20s %-9s %-5s %-5s %10s %10s" name direction layer side x_um y_um]
foreach row $rows {
  lassign $row side position name direction layer x y
  puts $channel [format "%-20s %-9s %-5s %-5s %10.3f %10.3f" $name $direction $layer $side $x $y]
}
close $channel
puts "VIEW NOTE: [llength $rows] signal pins in [file tail $output]"
