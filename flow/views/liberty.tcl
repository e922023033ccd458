# ============================================================================
# liberty.tcl : timing model of one corner
# ============================================================================
set here [file dirname [file normalize [info script]]]
source [file join $here load.tcl]
source [file join $here arcs.tcl]

set corner      [require_env VIEW_CORNER]
set output      [require_env VIEW_OUTPUT]
set min_output  [require_env VIEW_MIN_OUTPUT]
set scratch     [require_env VIEW_SCRATCH]
set constraints [require_env CONSTRAINTS_DIR]
set mode        model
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
foreach file [concat [glob -directory $constraints *.sdc] [file join $here model.sdc]] {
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
# The constraints are therefore read as before the tree, so that clk_hi
# and clk_lo themselves reach the core through the mux, each with the same
# latency as its core clock. Mode reduced times the ports against clk_lo,
# so both rates go into the one model (flow/views/model.sdc). Scan shift
# is not modelled.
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
write_timing_model -library_name geo_assembler_${corner}_min -cell_name geo_assembler $min_output

# ---- derated checks and output delays ----------------------------------------------
# write_timing_model sets the derates aside, and a parent's set_timing_derate
# -cell_delay never reaches a check arc, so the setup and hold values are
# replaced by the margins under the mode's derates. The delay arcs stay
# nominal for the parent to derate like any cell.
#
# Each clock-to-output table is shifted to the nominal arrival at the
# mode's load, because write_timing_model builds it from the last driver's
# lumped delay (up to 15 ps high on run R6's tree database). An arc has one
# delay, the latest, which overstated the hold slack at the outputs by up
# to 35 ps there. The _min model of the corner has the earliest arrivals,
# for a parent to read with read_liberty -min.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs [get_full_name $port]
  }
}
set outputs {}
set loads   [dict create]
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
  dict set loads [get_full_name $port] [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
}
# The margins are tabled over the input's transition, because the first
# gate behind a port moved them by up to 10 ps between an ideal edge and
# the mode's driving cell.
set transitions {5 20 40 80}
set margins [dict create]
foreach transition $transitions {
  dict set margins $transition [check_margins $inputs $transition]
}
unset_timing_derate
set arrivals [output_arrivals $outputs]
rewrite_model $output max $transitions $margins $arrivals $loads
rewrite_model $min_output min $transitions $margins $arrivals $loads

# ---- first line naming the generator -------------------------------------------------
foreach path [list $min_output $output] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set channel [open $path w]
  puts -nonewline $channel "/* [regsub {\.tmp$} [file tail $path] {}]: written by flow/views/liberty.tcl */\n$text"
  close $channel
}

# ---- arcs of each clock ---------------------------------------------------------------
# clk_hi and clk_lo run the core in the two rate modes and pclk the APB registers
if {![regexp {cell\s*\(\s*"?geo_assembler"?\s*\)} $text]} {
  puts "VIEW FAIL: $output holds no cell geo_assembler"
  exit 1
}
foreach clock {clk_hi clk_lo pclk} {
  set arcs [regexp -all "related_pin : \"$clock\"" $text]
  if {$arcs == 0} {
    puts "VIEW FAIL: $output has no timing arc from $clock"
    exit 1
  }
  puts "VIEW NOTE: $arcs timing arcs from $clock in [file tail $output]"
}
