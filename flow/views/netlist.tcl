# ============================================================================
# netlist.tcl : final netlists for simulation and with supplies
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

set output        [require_env VIEW_OUTPUT]
set supply_output [require_env VIEW_SUPPLY_OUTPUT]

read_database [require_env FINAL_ODB]

# ---- cells without logic -----------------------------------------------------------
# Taps, end caps, fill and decap cells have supply pins only. The simulation
# netlist leaves them out, and the netlist with supplies keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# ============================================================================
# Netlists
# ============================================================================
write_verilog -remove_cells $physical $output
write_verilog -include_pwr_gnd $supply_output

# ---- instance counts -------------------------------------------------------------
proc count_instances {path} {
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> master] && $master ne "module"} {
      incr count
    }
  }
  close $channel
  return $count
}

set placed 0
set logic  0
foreach inst [[ord::get_db_block] getInsts] {
  incr placed
  if {[[$inst getMaster] getName] ni $physical} {
    incr logic
  }
}
set simulation [count_instances $output]
set supplies   [count_instances $supply_output]
if {$simulation != $logic || $supplies != $placed} {
  puts "VIEW FAIL: netlists hold $simulation and $supplies instances, the database $logic with logic and $placed in all"
  exit 1
}
puts "VIEW NOTE: $logic instances for simulation, $placed with supplies ([llength $physical] masters without logic)"
