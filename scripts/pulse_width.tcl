# ============================================================================
# pulse_width.tcl : core clock pulse width at one corner and duty cycle
# ============================================================================
# Inputs PULSE_ODB, PULSE_SPEF (a file, or placement for an estimate), PULSE_CORNER, PULSE_MODE (full or reduced),
# PULSE_DUTY (high phase of the source clock in percent), PULSE_LIBRARIES
# and CONSTRAINTS_DIR. Exit code 1 on a pulse under the limit or any sink
# left unchecked.

# ============================================================================
# Targets
# ============================================================================
set width_limit  400.0
set listed_sinks 5

# ============================================================================
# Reporting
# ============================================================================
set failures 0
set session  {}

proc report {ok name detail} {
  global failures session
  if {$ok} {
    puts "PASS $name: $session $detail"
  } else {
    puts "FAIL $name: $session $detail"
    incr failures
  }
}

proc finish {} {
  global failures session
  if {$failures} {
    puts "PULSE-WIDTH $session FAIL ($failures)"
    exit 1
  }
  puts "PULSE-WIDTH $session PASS"
  exit 0
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq {}} {
      report 0 inputs "$name is not set"
      finish
    }
  }
}

# ============================================================================
# Inputs
# ============================================================================
require_env {PULSE_CORNER PULSE_MODE PULSE_DUTY}
set corner $::env(PULSE_CORNER)
set mode   $::env(PULSE_MODE)
set duty   $::env(PULSE_DUTY)
set session "$corner $mode duty $duty%"

set mode_clocks {
  full    {core_clk_hi clk_hi}
  reduced {core_clk_lo clk_lo}
}
if {![dict exists $mode_clocks $mode]} {
  report 0 inputs "mode $mode is not full or reduced"
  finish
}
lassign [dict get $mode_clocks $mode] core_clock source_clock

if {![string is double -strict $duty] || $duty <= 0 || $duty >= 100} {
  report 0 inputs "duty cycle $duty is not a percentage between 0 and 100"
  finish
}

require_env {PULSE_ODB PULSE_SPEF PULSE_LIBRARIES CONSTRAINTS_DIR}
set placement [expr {$::env(PULSE_SPEF) eq "placement"}]
foreach name [expr {$placement ? {PULSE_ODB} : {PULSE_ODB PULSE_SPEF}}] {
  if {![file exists $::env($name)]} {
    report 0 inputs "$name names no file: $::env($name)"
    finish
  }
}
set constraints [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
if {![file exists $constraints]} {
  report 0 inputs "no constraints file $constraints"
  finish
}

# ============================================================================
# Libraries, design and parasitics
# ============================================================================
foreach library $::env(PULSE_LIBRARIES) {
  if {![file exists $library]} {
    report 0 inputs "no library $library"
    finish
  }
  read_liberty $library
}
read_db $::env(PULSE_ODB)
set block [ord::get_db_block]
if {$placement} {
  source [file join [file dirname [file normalize [info script]]] .. flow set_rc.tcl]
  estimate_parasitics -placement
  puts "NOTE parasitics: $session estimated from placement, so every figure below is an estimate"
} else {
  read_spef $::env(PULSE_SPEF)
}

# ============================================================================
# Constraints of the mode
# ============================================================================
# The source clock gets the duty cycle under test. Every other clock and
# the derates are the mode's own.
rename create_clock sdc_create_clock
set waveform_set 0
proc create_clock {args} {
  global source_clock duty waveform_set
  set name   [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  if {$name eq $source_clock && [lsearch -exact $args -waveform] < 0} {
    lappend args -waveform [list 0 [expr {$period * $duty / 100.0}]]
    set waveform_set 1
  }
  sdc_create_clock {*}$args
}

# Path exceptions are left out. OpenSTA drops every pulse-width check of a
# clock once a set_max_delay starts from it, and no exception changes a
# clock arrival.
set exceptions_left_out 0
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} {
    incr ::exceptions_left_out
  }
}

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
puts "INFO constraints: $session $constraints, $exceptions_left_out path exceptions left out"

report $waveform_set waveform "$source_clock created with a high phase of $duty%"
set clock_names [lmap clock [all_clocks] {get_name $clock}]
if {$core_clock ni $clock_names} {
  report 0 constraints "$constraints creates no $core_clock"
  finish
}
set source [get_clocks $source_clock]
puts [format "INFO waveform: %s %s period %.1f ps, edges %s ps" $session $source_clock \
  [get_property $source period] [join [lmap edge [$source waveform] {format %.2f [expr {$edge * 1e12}]}] { }]]

# ============================================================================
# Sinks
# ============================================================================
# Every clock pin of a register, clock gate or macro that the core clock
# reaches.
proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {$core_clock in [clock_names $pin]} {
    dict set sinks [get_full_name $pin] register
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk CLK}} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne {} && $core_clock in [clock_names $pin]} {
      dict set sinks [get_full_name $pin] $kind
    }
  }
}
set counts [dict create register 0 gate 0 macro 0]
dict for {name kind} $sinks {
  dict incr counts $kind
}
puts "INFO sinks: $session $core_clock registers [dict get $counts register], clock gates\
  [dict get $counts gate], macros [dict get $counts macro]"
foreach kind {register gate macro} {
  if {[dict get $counts $kind] == 0} {
    report 0 sinks "$core_clock reaches no $kind"
  }
}

# ============================================================================
# Pulse widths
# ============================================================================
# OpenSTA's pulse-width check of every clock pin, high and low, with the
# derates and the removal of the common path's pessimism.
sta::redirect_string_begin
sta::report_min_pulse_width_checks NULL 100000000 0 0 [sta::scenes]
set text [sta::redirect_string_end]

set widths  [dict create]
set unread  {}
set rows    0
foreach line [split $text \n] {
  if {[regexp {^\s*$|^\s*Required|^\s*Pin\s|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+) \((high|low)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
          $line -> pin level required actual slack verdict]} {
    lappend unread $line
    continue
  }
  incr rows
  if {[dict exists $sinks $pin]} {
    dict set widths $pin $level $actual
  }
}
report [expr {[llength $unread] == 0}] report_lines \
  "[llength $unread] lines of the pulse-width report not read [lrange $unread 0 2]"
puts "INFO report: $session $rows pulse-width rows"

# OpenSTA has no pulse-width check at a clock gate's clock pin. There the
# width is taken from the pin's rise and fall arrivals, with the pessimism
# removal that OpenSTA applies at a register (the smaller of the two edges'
# spreads between late and early arrival). The same arithmetic at every
# register and macro is held to OpenSTA's own figure.
proc arrival {pin transition min_max} {
  set vertex [lindex [sta::Pin_vertices [get_pins $pin]] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc phase_widths {pin period} {
  set times {}
  foreach transition {rise fall} {
    foreach min_max {max min} {
      set time [arrival $pin $transition $min_max]
      if {$time eq {}} {
        return {}
      }
      lappend times $time
    }
  }
  lassign $times rise_late rise_early fall_late fall_early
  set credit [expr {min($rise_late - $rise_early, $fall_late - $fall_early)}]
  return [list [expr {$fall_early - $rise_late + $credit}] \
               [expr {$period + $rise_early - $fall_late + $credit}]]
}

set period [expr {[get_property $source period]}]
set largest_difference 0.0
set compared 0
set unchecked {}
dict for {pin kind} $sinks {
  set computed [phase_widths $pin $period]
  if {$computed eq {}} {
    lappend unchecked "$pin (no arrival)"
    continue
  }
  if {$kind eq "gate"} {
    dict set widths $pin high [lindex $computed 0]
    dict set widths $pin low  [lindex $computed 1]
    continue
  }
  foreach level {high low} value $computed {
    if {[dict exists $widths $pin $level]} {
      set largest_difference [expr {max($largest_difference, abs($value - [dict get $widths $pin $level]))}]
      incr compared
    }
  }
}
report [expr {$compared > 0 && $largest_difference <= 0.1}] arithmetic \
  [format "arrival arithmetic within %.2f ps of OpenSTA's width at %d register and macro phases, limit 0.1 ps" \
    $largest_difference $compared]

set levels [dict create high {} low {}]
dict for {pin kind} $sinks {
  foreach level {high low} {
    if {![dict exists $widths $pin $level]} {
      lappend unchecked "$pin ($level)"
      continue
    }
    dict lappend levels $level [list [dict get $widths $pin $level] $pin $kind]
  }
}
report [expr {[llength $unchecked] == 0}] coverage \
  "[llength $unchecked] of [expr {2 * [dict size $sinks]}] sink phases without a pulse-width check\
  [lrange $unchecked 0 4]"

foreach level {high low} {
  set entries [lsort -real -index 0 [dict get $levels $level]]
  if {[llength $entries] == 0} {
    report 0 width_$level "no $level phase timed"
    continue
  }
  lassign [lindex $entries 0] shortest pin kind
  set listed [lmap entry [lrange $entries 0 [expr {$listed_sinks - 1}]] {
    format "%s %.1f ps" [lindex $entry 1] [lindex $entry 0]
  }]
  puts "INFO shortest $level: $session [join $listed {, }]"
  report [expr {$shortest >= $width_limit}] width_$level \
    [format "shortest %s phase %.1f ps at %s (%s), limit %.0f ps, %d sinks" \
      $level $shortest $pin $kind $width_limit [llength $entries]]
}

finish
