# ============================================================================
# liberty.tcl : timing model of one corner
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

set corner      [require_env VIEW_CORNER]
set output      [require_env VIEW_OUTPUT]
set scratch     [require_env VIEW_SCRATCH]
set constraints [require_env CONSTRAINTS_DIR]
set mode        full
set spef        ""
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}

# ---- design and corner ---------------------------------------------------------
# This corner's libraries alone. With a second corner loaded, the fast model
# takes the slow clock-to-output and hides hold misses at the top.
read_corner_libraries [require_env VIEW_LIBS] [file join $scratch liberty]
read_database [require_env FINAL_ODB]
read_parasitics $spef

# ============================================================================
# Constraints without driving cells
# ============================================================================
# write_timing_model counts an input's driving cell into every arc from that
# port, the clock ports included (about 25 ps a clock arc in ASAP7). The top
# sets its own drivers, so the model is written from a copy of the mode's
# constraints without set_driving_cell.
set model_constraints [file join $scratch constraints]
file mkdir $model_constraints
foreach file [glob -directory $constraints *.sdc] {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set kept    {}
  set command ""
  set removed 0
  foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set_driving_cell\M} $command]} {
      incr removed
    } else {
      append kept $command
    }
    set command ""
  }
  append kept $command

  set channel [open [file join $model_constraints [file tail $file]] w]
  puts -nonewline $channel [string trimright $kept \n]\n
  close $channel
  if {$removed} {
    puts "VIEW NOTE: $removed set_driving_cell commands left out of [file tail $file]"
  }
}

# write_timing_model keeps only the checks and outputs of clocks that are
# defined on ports, and drops those of a generated clock inside the block.
# The mode is therefore read as before the tree, so that clk_hi itself
# reaches the core through the open gate of the mux, with the same latency
# as core_clk_hi.
read_mode $model_constraints $mode 0

# ---- no driver left ------------------------------------------------------------
set written [file join $scratch $mode.model.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $text]} {
  puts "VIEW FAIL: a driving cell is still set in the model's constraints ($written)"
  exit 1
}

# ============================================================================
# Model
# ============================================================================
write_timing_model -library_name geo_assembler_$corner -cell_name geo_assembler $output

# ---- arcs of each running clock ---------------------------------------------------
# clk_hi runs the core in this mode and pclk the APB registers
set channel [open $output]
set text [read $channel]
close $channel
if {![regexp {cell\s*\(\s*"?geo_assembler"?\s*\)} $text]} {
  puts "VIEW FAIL: $output holds no cell geo_assembler"
  exit 1
}
foreach clock {clk_hi pclk} {
  set arcs [regexp -all "related_pin : \"$clock\"" $text]
  if {$arcs == 0} {
    puts "VIEW FAIL: $output has no timing arc from $clock"
    exit 1
  }
  puts "VIEW NOTE: $arcs timing arcs from $clock in [file tail $output]"
}
