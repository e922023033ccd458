# ============================================================================
# views_flat.tcl : port paths of the flat block, and its budgets as numbers
# ============================================================================
set here [file dirname [file normalize [info script]]]
source [file join $here .. flow views load.tcl]
source [file join $here views_paths.tcl]

set corner      [require_env VIEW_CORNER]
set mode        [require_env VIEW_MODE]
set scratch     [require_env VIEW_SCRATCH]
set constraints [require_env CONSTRAINTS_DIR]
set paths_file  [require_env CHECK_PATHS]
set budget_file [require_env CHECK_BUDGETS]
set spef        ""
if {[info exists ::env(VIEW_SPEF)]} {
  set spef $::env(VIEW_SPEF)
}

# ---- design, corner and mode, as sign-off reads them -----------------------------
suppress_message STA 1212
read_corner_libraries [require_env VIEW_LIBS] [file join $scratch liberty]
read_database [require_env FINAL_ODB]
read_parasitics $spef
read_mode $constraints $mode

# ============================================================================
# Mode constraints as written on the netlist
# ============================================================================
# The written SDC is evaluated in an interpreter that knows only the
# commands below, so that any other command stops the check.
set written [file join $scratch $mode.written.sdc]
write_sdc -no_timestamp $written

set reader [interp create]
foreach command {get_ports get_pins get_clocks get_lib_cells get_cells get_nets} {
  $reader eval [list proc $command {args} "return \[list [string range $command 4 end] {*}\[lindex \$args end\]\]"]
}
foreach command {current_design set_propagated_clock set_case_analysis set_min_pulse_width
                 set_max_delay set_min_delay set_false_path set_multicycle_path} {
  $reader eval [list proc $command {args} {}]
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_input_delay
                 set_output_delay set_load set_driving_cell set_timing_derate} {
  $reader eval [list proc $command {args} "lappend ::records \[list $command {*}\$args\]"]
}
$reader eval {set ::records {}}
if {[catch {$reader eval [list source $written]} message]} {
  puts "VIEWS CHECK FAIL: $written has a command that the check can't read: $message"
  exit 1
}
set records [$reader eval {set ::records}]
interp delete $reader

# ---- options of one command --------------------------------------------------------
# Returns a dict of the options given, with 1 for a flag, and the objects
# under the key objects. An option not in spec is an error.
proc parse_options {command arguments spec} {
  set options [dict create objects {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string index $word 0] ne "-" || [string is double -strict $word]} {
      dict lappend options objects $word
      continue
    }
    if {![dict exists $spec $word]} {
      error "$command: option $word is not read by the check"
    }
    if {[dict get $spec $word] eq "flag"} {
      dict set options $word 1
    } else {
      incr index
      dict set options $word [lindex $arguments $index]
    }
  }
  return $options
}

proc object_names {object kind} {
  if {[lindex $object 0] ne $kind} {
    error "expected $kind, found '$object'"
  }
  return [lrange $object 1 end]
}

# ============================================================================
# Records
# ============================================================================
set port_clocks  [dict create]
set masters      [dict create]
set uncertainty  [dict create]
set port_delays  {}
set loads        {}
set drivers      {}
set derates      {}
set cell_derates 0

foreach record $records {
  set arguments [lassign $record command]
  switch $command {
    create_clock {
      set options [parse_options $command $arguments {-name value -period value -waveform value -add flag}]
      set port [object_names [lindex [dict get $options objects] 0] ports]
      dict set port_clocks [dict get $options -name] [list $port [dict get $options -period]]
    }
    create_generated_clock {
      set options [parse_options $command $arguments {-name value -source value -master_clock value
        -combinational flag -divide_by value -multiply_by value -add flag -invert flag}]
      dict set masters [dict get $options -name] [object_names [dict get $options -master_clock] clocks]
    }
    set_clock_uncertainty {
      set options [parse_options $command $arguments {-setup flag -hold flag}]
      lassign [dict get $options objects] value clocks
      if {[lindex $clocks 0] eq "clocks"} {
        set clocks [lrange $clocks 1 end]
      }
      foreach check {-setup -hold} {
        if {[dict exists $options $check]} {
          foreach clock $clocks {
            dict set uncertainty $clock $check $value
          }
        }
      }
    }
    set_input_delay - set_output_delay {
      set options [parse_options $command $arguments {-clock value -reference_pin value -min flag
        -max flag -add_delay flag -clock_fall flag}]
      if {[dict exists $options -clock_fall]} {
        error "$command: -clock_fall is not read by the check"
      }
      lassign [dict get $options objects] value ports
      set side [expr {[dict exists $options -max] ? "max" : "min"}]
      if {[dict exists $options -max] == [dict exists $options -min]} {
        error "$command: give exactly one of -min and -max"
      }
      lappend port_delays [list $command $value [lindex [object_names [dict get $options -clock] clocks] 0] \
        $side [object_names $ports ports]]
    }
    set_load {
      set options [parse_options $command $arguments {-pin_load flag}]
      lassign [dict get $options objects] value ports
      lappend loads [list $value [object_names $ports ports]]
    }
    set_driving_cell {
      set options [parse_options $command $arguments {-lib_cell value -pin value
        -input_transition_rise value -input_transition_fall value}]
      lappend drivers [list [dict get $options -lib_cell] [dict get $options -pin] \
        [dict get $options -input_transition_rise] [dict get $options -input_transition_fall] \
        [object_names [lindex [dict get $options objects] 0] ports]]
    }
    set_timing_derate {
      set options [parse_options $command $arguments {-early flag -late flag -cell_delay flag
        -net_delay flag -cell_check flag}]
      set objects [dict get $options objects]
      if {[llength $objects] > 1} {
        incr cell_derates
        continue
      }
      lappend derates [lrange $record 1 end]
    }
  }
}

# ============================================================================
# Port paths
# ============================================================================
proc port_clock {clock} {
  global masters port_clocks
  while {[dict exists $masters $clock]} {
    set clock [dict get $masters $clock]
  }
  if {![dict exists $port_clocks $clock]} {
    puts "VIEWS CHECK FAIL: clock $clock of a budget does not come from a port"
    exit 1
  }
  return $clock
}

set inputs  {}
set outputs {}
foreach delay $port_delays {
  lassign $delay command value clock side ports
  if {$command eq "set_input_delay"} {
    lappend inputs {*}$ports
  } else {
    lappend outputs {*}$ports
  }
}
set inputs  [lsort -unique $inputs]
set outputs [lsort -unique $outputs]

set names [dict create]
dict for {clock master} $masters {
  dict set names $clock [port_clock $clock]
}
set launches [dict create]
foreach clock [all_clocks] {
  dict set launches [get_name $clock] [all_registers -clock $clock -clock_pins]
}

# Ports of the block, then the worst slack of each path
set start [clock seconds]
set channel [open $paths_file w]
puts $channel "# flat geo_assembler, mode $mode, corner $corner, [file tail $::env(FINAL_ODB)], parasitics [expr {$spef eq {} ? {placement} : [file tail $spef]}]"
set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] [sta::port_direction $port]]
}
foreach port [lsort -index 0 $ports] {
  puts $channel "PORT [lindex $port 1] [lindex $port 0]"
}
set times [write_port_paths $channel $inputs $outputs $launches $names]
close $channel

# ============================================================================
# Budgets of the wrapper
# ============================================================================
# The wrapper has no register to refer a budget to. Each port therefore
# takes its budget as the flat block's worst path there realizes it: the
# arrival at an input, and at an output the time that makes the flat
# required time, the reference register's clock arrival and the clock
# reconvergence credit included. The comparison then holds the model's
# arcs against the block's own paths.
proc uncertainty_of {clock check} {
  global uncertainty
  if {[dict exists $uncertainty $clock $check]} {
    return [dict get $uncertainty $clock $check]
  }
  return 0.0
}

set budgets             {}
set clocks              {}
set wrapper_uncertainty [dict create]
set plain               0
foreach delay $port_delays {
  lassign $delay command value clock side ports
  set wrapper_clock [port_clock $clock]
  lappend clocks $wrapper_clock
  foreach check {-setup -hold} {
    set amount [uncertainty_of $clock $check]
    if {[dict exists $wrapper_uncertainty $wrapper_clock $check]
        && [dict get $wrapper_uncertainty $wrapper_clock $check] != $amount} {
      puts "VIEWS CHECK FAIL: the budget clocks of $wrapper_clock differ in $check uncertainty"
      exit 1
    }
    dict set wrapper_uncertainty $wrapper_clock $check $amount
  }
  foreach port $ports {
    if {![dict exists $times [list $port $side]]} {
      incr plain
      lappend budgets [list $command $value $wrapper_clock $side $port]
      continue
    }
    set time [dict get $times [list $port $side]]
    set end_clock [dict get $time clock]
    set required  [dict get $time required]
    set edge [expr {$side eq "max" ? [get_property [get_clocks $end_clock] period] : 0.0}]
    if {$command eq "set_input_delay"} {
      # The credit for the clock path that the reference register shares
      # with the capturing register, as the flat required time holds it
      set latency [dict get $time latency]
      set margin  [dict get $time margin]
      if {$side eq "max"} {
        set credit [expr {$required - ($edge + $latency - [uncertainty_of $end_clock -setup] - $margin)}]
        set value [expr {[dict get $time arrival] - $credit}]
      } else {
        set credit [expr {$edge + $latency + [uncertainty_of $end_clock -hold] + $margin - $required}]
        set value [expr {[dict get $time arrival] + $credit}]
      }
    } else {
      if {$end_clock ne $clock} {
        puts "VIEWS CHECK FAIL: the worst $side path to $port ends on $end_clock, its budget is on $clock"
        exit 1
      }
      if {$side eq "max"} {
        set value [expr {$edge - [uncertainty_of $clock -setup] - $required}]
      } else {
        set value [expr {[uncertainty_of $clock -hold] - $required}]
      }
    }
    lappend budgets [list $command $value $wrapper_clock $side $port]
  }
}
set clocks [lsort -unique $clocks]

set channel [open $budget_file w]
puts $channel "# Budgets of mode $mode at corner $corner as the flat block realizes them"

# ---- clocks --------------------------------------------------------------------
# Only the clocks that the budgets name. The other rate's clock reaches no
# core register in this mode, and pclk is asynchronous to both rates.
foreach clock $clocks {
  lassign [dict get $port_clocks $clock] port period
  puts $channel "create_clock -name $clock -period $period \[get_ports {$port}\]"
}
puts $channel "set_propagated_clock \[all_clocks\]"
dict for {clock checks} $wrapper_uncertainty {
  dict for {check value} $checks {
    puts $channel "set_clock_uncertainty $check $value \[get_clocks {$clock}\]"
  }
}
if {[llength $clocks] > 1} {
  puts $channel "set_clock_groups -asynchronous [join [lmap clock $clocks {list -group $clock}]]"
}

# ---- port budgets ------------------------------------------------------------------
foreach budget $budgets {
  lassign $budget command value clock side port
  puts $channel [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
    $command $value $clock $side $port]
}

# ---- loads, drivers and derates ---------------------------------------------------
foreach load $loads {
  lassign $load value ports
  puts $channel "set_load -pin_load $value \[get_ports {[join $ports]}\]"
}
set driver_libraries {}
foreach driver $drivers {
  lassign $driver cell pin rise fall ports
  puts $channel "set_driving_cell -lib_cell $cell -pin {$pin} -input_transition_rise $rise -input_transition_fall $fall \[get_ports {[join $ports]}\]"
  lappend driver_libraries [get_property [[sta::find_liberty_cell $cell] liberty_library] filename]
}
foreach derate $derates {
  puts $channel "set_timing_derate $derate"
}
puts $channel "# $plain budgets without a path in the flat block, left as written"
puts $channel "# $cell_derates derates of library cells left out (no such cell in the wrapper)"
puts $channel "# driver libraries: [lsort -unique $driver_libraries]"
close $channel
puts "VIEWS CHECK NOTE: port paths of mode $mode at corner $corner in [file tail $paths_file] ([expr {[clock seconds] - $start}] s)"
