# ============================================================================
# arcs.tcl : check margins and output delays of the timing model
# ============================================================================

# ---- setup and hold margin of each input ---------------------------------------
# As write_timing_model finds them: each input arrives at time 0 on the
# default clock, and the margin of a path is its arrival against the
# register's clock latency and check, the worst over the paths. Here the
# mode's derates stay in force, and the input has the given transition.
# Returns a dict keyed by input, clock, clock edge, side and input edge.
proc check_margins {inputs transition} {
  sta::set_use_default_arrival_clock 1
  set_input_delay 0 [get_ports $inputs]
  set_input_transition $transition [get_ports $inputs]
  set margins [dict create]
  foreach input $inputs {
    foreach edge {rise fall} {
      set bounded [add_margins margins $input $edge [find_timing_paths -${edge}_from [get_ports $input] \
        -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]]

      # Ends bounded by set_max_delay share one path group, so one end of a
      # register hides its other clocks. Such an input is searched again,
      # one capture clock at a time.
      if {$bounded} {
        foreach clock [all_clocks] {
          add_margins margins $input $edge [find_timing_paths -${edge}_from [get_ports $input] -to $clock \
            -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]
        }
      }
    }
  }
  return $margins
}

# Path ends are freed by the next search, so each list is read at once.
# Returns 1 when an end is bounded by set_max_delay.
proc add_margins {margins_name input edge ends} {
  upvar $margins_name margins
  set bounded 0
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set clock_edge [$end target_clk_edge]
    if {$clock_edge eq "NULL" || $clock_edge eq ""} {
      continue
    }
    if {[$end is_path_delay]} {
      set bounded 1
    }
    set side    [$end min_max]
    set arrival [$end data_arrival_time]
    set latency [$end target_clk_delay]
    set check   [$end margin]
    if {$side eq "max"} {
      set margin [sta::time_sta_ui [expr {$arrival - $latency + $check}]]
    } else {
      set margin [sta::time_sta_ui [expr {$latency - $arrival + $check}]]
    }
    set clock [get_name [$clock_edge clock]]
    set key [list $input $clock [expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}] $side $edge]
    if {![dict exists $margins {*}$key] || $margin > [dict get $margins {*}$key]} {
      dict set margins {*}$key $margin
    }
  }
  return $bounded
}

# ---- latest and earliest arrival at each output ----------------------------------
# From the rising edge of each clock, for each edge of the output, at the
# load that the mode sets. Returns a dict keyed by output, clock, output
# edge and side.
proc output_arrivals {outputs} {
  sta::find_timing_cmd 1
  set arrivals [dict create]
  foreach output $outputs {
    set vertex [lindex [[sta::get_port_pin [get_ports $output]] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) \^ } [$path tag] -> clock]} {
            continue
          }
          set arrival [sta::time_sta_ui [$path arrival]]
          set key [list $output $clock $edge $side]
          if {![dict exists $arrivals {*}$key]
              || ($side eq "max" && $arrival > [dict get $arrivals {*}$key])
              || ($side eq "min" && $arrival < [dict get $arrivals {*}$key])} {
            dict set arrivals {*}$key $arrival
          }
        }
        $paths finish
      }
    }
  }
  return $arrivals
}

# ---- value of a one-axis table ---------------------------------------------------
proc table_value {axis values load} {
  set last [expr {[llength $axis] - 1}]
  for {set index 0} {$index < $last - 1} {incr index} {
    if {$load <= [lindex $axis [expr {$index + 1}]]} {
      break
    }
  }
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# ============================================================================
# Model rewrite
# ============================================================================
# Every setup and hold value of the model is replaced by a table of its
# margin over the input's transition (margins holds one dict for each
# transition), and every clock-to-output table is shifted to the latest
# (side max) or earliest (side min) arrival at the mode's load. A value
# without its figure, or a figure without its value, stops the view.
proc rewrite_model {path side_of_delays transitions margins arrivals loads} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set pin ""
  set related ""
  set type ""
  set table ""
  set axis {}
  set used [dict create]
  set shifts {}
  set out {}
  set axis_text [join [lmap transition $transitions {format %.5f $transition}] ", "]
  foreach line $lines {
    if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
      lappend out "${indent}lu_table_template(input_transition) \{"
      lappend out "${indent}  variable_1 : constrained_pin_transition;"
      lappend out "${indent}  index_1(\"$axis_text\");"
      lappend out "${indent}\}"
    }
    if {[regexp {^(\s*(?:rise|fall)_constraint)\(scalar\)(.*)$} $line -> head tail]} {
      set line "$head\(input_transition\)$tail"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
      set axis [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
      if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check clock_edge]
          && $table in {rise_constraint fall_constraint}} {
        set side [expr {$check eq "setup" ? "max" : "min"}]
        set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
        set key [list $pin $related $clock_edge $side $edge]
        set values {}
        foreach transition $transitions {
          if {![dict exists $margins $transition {*}$key]} {
            puts "VIEW FAIL: no derated $check margin for $pin against $related ($edge, $transition ps)"
            exit 1
          }
          lappend values [format %.5f [dict get $margins $transition {*}$key]]
        }
        dict set used {*}$key 1
        regexp {^(\s*)} $head -> indent
        lappend out "${indent}index_1(\"$axis_text\");"
        set line "$head[join $values {, }]$tail"
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set key [list $pin $related $edge $side_of_delays]
        if {![dict exists $arrivals {*}$key] || ![dict exists $loads $pin]} {
          puts "VIEW FAIL: no arrival at $pin from $related ($edge)"
          exit 1
        }
        set values [split [string map {" " ""} $numbers] ,]
        set shift [expr {[dict get $arrivals {*}$key] - [table_value $axis $values [dict get $loads $pin]]}]
        lappend shifts $shift
        set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
        set line "$head[join $values ,]$tail"
      } elseif {$type in {combinational falling_edge}} {
        puts "VIEW FAIL: $pin has a $type arc from $related, which the rewrite does not cover"
        exit 1
      }
    }
    lappend out $line
  }

  # ---- every margin placed ---------------------------------------------------------
  set margin_count 0
  dict for {input clocks} [dict get $margins [lindex $transitions 0]] {
    dict for {clock edges} $clocks {
      dict for {clock_edge sides} $edges {
        dict for {side rfs} $sides {
          dict for {edge value} $rfs {
            incr margin_count
            if {![dict exists $used $input $clock $clock_edge $side $edge]} {
              puts "VIEW FAIL: the model has no [expr {$side eq {max} ? {setup} : {hold}}] arc of $input against $clock ($edge)"
              exit 1
            }
          }
        }
      }
    }
  }

  set channel [open $path w]
  puts $channel [join $out \n]
  close $channel
  set sorted [lsort -real $shifts]
  puts [format "VIEW NOTE: %s: %d check values derated, %d output tables shifted by %.1f to %.1f ps" \
    [file tail $path] $margin_count [llength $shifts] [lindex $sorted 0] [lindex $sorted end]]
}
