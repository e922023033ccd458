# ============================================================================
# lef.tcl : abstract of the block with its pins
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

set output       [require_env VIEW_OUTPUT]
set supply_layer M9

read_database [require_env FINAL_ODB]
write_abstract_lef -bloat_occupied_layers $output

# ---- first line naming the generator -------------------------------------------------
set channel [open $output]
set text [read $channel]
close $channel
set channel [open $output w]
puts -nonewline $channel "# [regsub {\.tmp$} [file tail $output] {}]: written by flow/views/lef.tcl\n$text"
close $channel

# ============================================================================
# Pins against the database
# ============================================================================
# ---- layers of each pin in the LEF -------------------------------------------------
set channel [open $output]
set written [dict create]
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
    dict set written $pin {}
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    dict lappend written $pin $layer
  }
}
close $channel

# ---- layers of each pin in the database -----------------------------------------
set failures 0
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]

  set lef_name [string map {[ \\[ ] \\]} $name]
  if {[dict exists $written $name]} {
    set lef_layers [lsort -unique [dict get $written $name]]
  } elseif {[dict exists $written $lef_name]} {
    set lef_layers [lsort -unique [dict get $written $lef_name]]
  } else {
    puts "VIEW FAIL: pin $name is missing from the LEF"
    incr failures
    continue
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$supply_layer ni $lef_layers} {
      puts "VIEW FAIL: supply pin $name is not on $supply_layer in the LEF (layers $lef_layers)"
      incr failures
    }
  } elseif {$layers eq {} || $lef_layers ne $layers} {
    puts "VIEW FAIL: pin $name is on {$lef_layers} in the LEF and on {$layers} in the database"
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts "VIEW NOTE: [dict size $written] pins in [file tail $output], each on its database layers"
