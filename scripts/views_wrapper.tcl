# ============================================================================
# views_wrapper.tcl : port paths of the timing model in a wrapper
# ============================================================================
set here [file dirname [file normalize [info script]]]
source [file join $here views_paths.tcl]

proc fail {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc read_lines {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

set model       [require_env CHECK_MODEL]
set min_model   [require_env CHECK_MIN_MODEL]
set budget_file [require_env CHECK_BUDGETS]
set flat_file   [require_env CHECK_FLAT]
set paths_file  [require_env CHECK_PATHS]
set scratch     [require_env CHECK_SCRATCH]
set cell_name   geo_assembler

# ============================================================================
# Model and the driving cell's library
# ============================================================================
# The model for the latest delays and its _min twin for the earliest
read_lines $model
read_lines $min_model
read_liberty -max $model
read_liberty -min $min_model
set cell [sta::find_liberty_cell $cell_name]
if {$cell eq "NULL" || $cell eq ""} {
  fail "$model holds no cell $cell_name"
}

set budget_lines [read_lines $budget_file]
set libraries {}
foreach line $budget_lines {
  if {[regexp {^# driver libraries: (.*)$} $line -> libraries]} {
    break
  }
}
if {![llength $libraries]} {
  fail "$budget_file names no library for its driving cells"
}
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# ============================================================================
# Wrapper netlist from the model's pins
# ============================================================================
# Each bit of the model is a port of the wrapper of the same name.
set bits {}
set buses [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [get_property $port direction]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      set member_name [$member name]
      if {![regexp {^(.*)\[(\d+)\]$} $member_name -> bus index]} {
        fail "bus bit $member_name of the model has no index"
      }
      dict lappend buses $bus $index
      lappend bits [list $member_name $direction]
    }
    $members finish
    dict set buses $bus [list $direction [dict get $buses $bus]]
  } else {
    lappend bits [list [$port name] $direction]
  }
}
$iterator finish

# ---- the same ports as the flat block ----------------------------------------------
# The model writes the supplies as plain inputs, so they are left out on
# both sides and tied off in the wrapper.
set flat_ports {}
set supplies   {}
foreach line [read_lines $flat_file] {
  if {[regexp {^PORT (power|ground) (\S+)$} $line -> direction name]} {
    lappend supplies $name
  } elseif {[regexp {^PORT (\S+) (\S+)$} $line -> direction name]} {
    lappend flat_ports [list $name $direction]
  }
}
set model_ports {}
foreach bit $bits {
  if {[lindex $bit 0] ni $supplies} {
    lappend model_ports $bit
  }
}
set model_ports [lsort -index 0 $model_ports]
set flat_ports  [lsort -index 0 $flat_ports]
if {$model_ports ne $flat_ports} {
  set missing {}
  foreach port $flat_ports {
    if {$port ni $model_ports} {
      lappend missing [lindex $port 0]
    }
  }
  set extra {}
  foreach port $model_ports {
    if {$port ni $flat_ports} {
      lappend extra [lindex $port 0]
    }
  }
  fail "the model's pins differ from the block's ports (missing: [lrange $missing 0 9], extra: [lrange $extra 0 9])"
}

set declarations {}
set connections  {}
set names        {}
foreach port $model_ports {
  lassign $port name direction
  if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
    if {$bus in $names} {
      continue
    }
    lappend names $bus
    set indices [lsort -integer [lindex [dict get $buses $bus] 1]]
    lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
  } else {
    lappend names $name
    lappend declarations "  $direction $name;"
    lappend connections ".$name\($name\)"
  }
}
file mkdir $scratch
set netlist [file join $scratch wrapper.v]
set channel [open $netlist w]
puts $channel "module wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
foreach supply $supplies {
  lappend connections ".$supply\(1'b[expr {$supply eq {VSS} ? 0 : 1}]\)"
}
puts $channel "  $cell_name u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $netlist
link_design wrapper

# ============================================================================
# Budgets and paths
# ============================================================================
read_sdc $budget_file

set inputs  {}
set outputs {}
foreach line $budget_lines {
  if {[regexp {^set_input_delay .*\[get_ports \{(.*)\}\]$} $line -> ports]} {
    lappend inputs {*}$ports
  } elseif {[regexp {^set_output_delay .*\[get_ports \{(.*)\}\]$} $line -> ports]} {
    lappend outputs {*}$ports
  }
}
set inputs  [lsort -unique $inputs]
set outputs [lsort -unique $outputs]

# The model launches each clock's outputs from its own clock pin.
set launches [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach source [get_property $clock sources] {
    lappend pins [get_pins u_block/[get_full_name $source]]
  }
  dict set launches [get_name $clock] $pins
}

set channel [open $paths_file w]
puts $channel "# model [file tail $model] in a wrapper, budgets [file tail $budget_file]"
write_port_paths $channel $inputs $outputs $launches {}
close $channel
puts "VIEWS CHECK NOTE: port paths of the model in [file tail $paths_file]"
