# ============================================================================
# clock_nets.tcl : fanout, capacitance and slew of clock nets that a script
#                  has changed
# ============================================================================
# A script that edits the tree after the tree builder (cts_post.tcl) passes
# every net whose loads it changed to check_clock_nets, which fails the step
# on a net over any limit. Run R4's tree step had moved leaves onto one
# buffer until it drove 36 loads, 131 fF and a 508 ps slew.
#
# Limits:
# - fanout: 32 loads, one more than the tree builder's largest leaf cluster
#   on this design (31 in run R4);
# - capacitance: 60 fF, twice the load of a full leaf cluster with its wire,
#   and within the Liberty limit of every clock buffer that the tree uses;
# - slew at the flow's slowest corner: 60 ps at the clock pins of registers,
#   gates and macros, since sign-off holds clock pins to 60 ps at the typical
#   corner, where slews are lower; 120 ps at the inputs of the tree's own
#   buffers, a third of the Liberty limit of 320 ps.
set ::clock_net_limits {fanout 32 capacitance_ff 60.0 slew_ps 60.0 buffer_slew_ps 120.0}

# Capacitance that the driver of a net sees, in fF, from report_net
proc clock_net_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  # One value, or the least and greatest over the corners as low-high
  if {![regexp -line {^\s*Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    utl::error FLW 960 "No total capacitance in report_net of $name."
  }
  return [expr {$high eq {} ? $low : max($low, $high)}]
}

# Returns the number of nets over a limit, after one line for each
proc check_clock_nets {step names} {
  set limit_fanout [dict get $::clock_net_limits fanout]
  set limit_cap    [dict get $::clock_net_limits capacitance_ff]
  set limit_slew   [dict get $::clock_net_limits slew_ps]
  set limit_buffer_slew [dict get $::clock_net_limits buffer_slew_ps]
  set failures 0
  set checked  0
  foreach name [lsort -unique $names] {
    set net [get_nets -quiet $name]
    if {$net eq {}} {
      continue
    }
    incr checked
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set fanout [llength $loads]
    set cap    [clock_net_capacitance $name]
    # The worst load pin against its own limit
    set slew   0.0
    set excess -1.0e9
    set worst  {}
    set limit  $limit_slew
    foreach pin $loads {
      set value [get_property $pin slew_max]
      set cell  [get_property [get_cells -of_objects $pin] ref_name]
      set here  [expr {[string match BUF* $cell] ? $limit_buffer_slew : $limit_slew}]
      if {$value - $here > $excess} {
        set excess [expr {$value - $here}]
        set slew   $value
        set worst  [get_full_name $pin]
        set limit  $here
      }
    }
    set faults {}
    if {$fanout > $limit_fanout} {
      lappend faults "fanout $fanout over $limit_fanout"
    }
    if {$cap > $limit_cap} {
      lappend faults [format "capacitance %.1f fF over %.1f fF" $cap $limit_cap]
    }
    if {$slew > $limit} {
      lappend faults [format "slew %.1f ps at %s over %.1f ps" $slew $worst $limit]
    }
    if {[llength $faults] > 0} {
      puts "CLOCK NET FAIL $step: $name, [join $faults {, }]"
      incr failures
    }
  }
  puts "CLOCK NETS $step: $checked changed clock nets checked, $failures over a limit"
  return $failures
}

# Sizes up, one step at a time, the driver of each changed clock net whose
# slowest tree-buffer input is over its slew limit, while a larger size of
# the same family and threshold voltage exists (BUFx12f, BUFx16f, BUFx24).
# Run R7's first tree step hung the clock buffers of two bank macros on one
# net of the tree's fifth level, which then read 136 ps at one of them
# against 120 ps. A larger driver loads the net above it, which can put a
# net that was judged before it over its limit: run R9's tree step sized up
# a repeater ahead of two transposer banks and then read 64.3 ps at the
# clock pin of a third, beside them, against 60 ps. The passes repeat while
# one of them sizes a driver, up to four. The check above still judges every
# net afterwards.
proc size_up_slow_clock_drivers {names} {
  set resized 0
  for {set pass 1} {$pass <= 4} {incr pass} {
    set sized [size_up_slow_clock_drivers_once $names]
    incr resized $sized
    if {$sized == 0} {
      break
    }
  }
  return $resized
}

proc size_up_slow_clock_drivers_once {names} {
  set limit_slew        [dict get $::clock_net_limits slew_ps]
  set limit_buffer_slew [dict get $::clock_net_limits buffer_slew_ps]
  set sizes {BUFx12f BUFx16f BUFx24}
  set resized 0
  foreach name [lsort -unique $names] {
    for {set step 0} {$step < [llength $sizes]} {incr step} {
      set net [get_nets -quiet $name]
      if {$net eq {}} {
        break
      }
      set over 0
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell  [get_property [get_cells -of_objects $pin] ref_name]
        set limit [expr {[string match BUF* $cell] ? $limit_buffer_slew : $limit_slew}]
        if {[get_property $pin slew_max] > $limit} {
          set over 1
        }
      }
      if {!$over} {
        break
      }
      set driver {}
      foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        set driver [get_cells -of_objects $pin]
      }
      if {$driver eq {}} {
        break
      }
      set master [get_property $driver ref_name]
      if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
        break
      }
      set index [lsearch -exact $sizes $size]
      if {$index < 0 || $index + 1 >= [llength $sizes]} {
        break
      }
      set larger [lindex $sizes [expr {$index + 1}]]_$flavor
      set inst [[ord::get_db_block] findInst [get_full_name $driver]]
      set new_master [[ord::get_db] findMaster $larger]
      if {$inst eq "NULL" || $new_master eq "NULL"} {
        break
      }
      $inst swapMaster $new_master
      puts "Clock tree: driver [get_full_name $driver] of $name from $master to $larger for its loads' slew"
      incr resized
      estimate_parasitics -placement
    }
  }
  return $resized
}
