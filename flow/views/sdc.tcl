# ============================================================================
# sdc.tcl : constraints of one mode as read on the netlist
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

set mode        [require_env VIEW_MODE]
set output      [require_env VIEW_OUTPUT]
set scratch     [require_env VIEW_SCRATCH]
set constraints [require_env CONSTRAINTS_DIR]
set spef        ""
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}

# ---- design and slow corner ------------------------------------------------------
# One corner, because a second one in the session mixes the generated clocks'
# latencies. The port budgets name the register nearest the mean clock
# arrival at this corner as their reference pin.
read_corner_libraries [require_env VIEW_LIBS] [file join $scratch liberty]
read_database [require_env FINAL_ODB]
read_parasitics $spef
read_mode $constraints $mode

# ============================================================================
# Written constraints
# ============================================================================
write_sdc -no_timestamp $output

# ---- every clock written -----------------------------------------------------------
set channel [open $output]
set text [read $channel]
close $channel
set missing {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp -line "^create(_generated)?_clock .*-name $name\\M" $text]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "VIEW FAIL: $output lacks the clocks $missing"
  exit 1
}
puts "VIEW NOTE: [llength [all_clocks]] clocks in [file tail $output]"
