# ============================================================================
# views_paths.tcl : worst slack of each port path
# ============================================================================

# A path is named by its check, its start and its end. A start or end is a
# port, or @CLOCK for the registers of that clock, where CLOCK is the port
# that the clock enters by (core_clk_hi is @clk_hi).
proc path_clock {clock port_clocks} {
  set name [get_name $clock]
  if {[dict exists $port_clocks $name]} {
    set name [dict get $port_clocks $name]
  }
  return @$name
}

proc path_end_name {pin clock port_clocks} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [get_full_name $pin]
  }
  return [path_clock $clock $port_clocks]
}

# ---- worst slack of every path end found ---------------------------------------
# Ends bounded by set_max_delay or set_min_delay are kept apart, since a
# Liberty check arc holds the register's clock latency and a bound that
# ignores latency can't be read from it. For the worst path at each port
# and side, times keeps its figures in ps.
proc collect_path_ends {ends port_clocks} {
  upvar worst worst bounded bounded times times
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set side  [$end min_max]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set start_pin [get_property $end startpoint]
    set end_pin   [get_property $end endpoint]
    set from [path_end_name $start_pin [get_property $end startpoint_clock] $port_clocks]
    set to   [path_end_name $end_pin [get_property $end endpoint_clock] $port_clocks]
    set key  [list $check $from $to]
    if {[$end is_path_delay]} {
      dict set bounded $key 1
      continue
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }

    set record [dict create slack $slack \
      required [sta::time_sta_ui [$end data_required_time]] \
      latency [sta::time_sta_ui [$end target_clk_delay]] \
      margin [sta::time_sta_ui [$end margin]] \
      clock [get_name [get_property $end endpoint_clock]]]
    foreach pin [list $start_pin $end_pin] name [list $from $to] {
      if {![sta::Pin_is_top_level_port $pin]} {
        continue
      }
      set port_key [list $name $side]
      if {[dict exists $times $port_key] && $slack >= [dict get $times $port_key slack]} {
        continue
      }
      if {$pin eq $start_pin} {
        dict set record arrival [get_property [lindex [get_property $end points] 0] arrival]
      }
      dict set times $port_key $record
    }
  }
}

# inputs and outputs are port names, launches a dict of clock name and
# the clock pins that it launches from. Writes the PATH lines and returns
# the times of the ports.
proc write_port_paths {channel inputs outputs launches port_clocks} {
  set worst   [dict create]
  set bounded [dict create]
  set times   [dict create]

  # ---- from each input -----------------------------------------------------------
  foreach port $inputs {
    collect_path_ends [find_timing_paths -from [get_ports $port] -path_delay min_max \
      -group_path_count 1000000 -endpoint_path_count 1] $port_clocks
  }

  # ---- from the registers of each clock to the outputs -------------------------------
  if {[llength $outputs]} {
    set output_ports [get_ports $outputs]
    dict for {clock pins} $launches {
      if {[llength $pins]} {
        collect_path_ends [find_timing_paths -from $pins -to $output_ports -path_delay min_max \
          -group_path_count 1000000 -endpoint_path_count 1] $port_clocks
      }
    }
  }

  foreach key [lsort [dict keys $worst]] {
    puts $channel [format "PATH %-5s %-24s %-24s %10.2f" {*}$key [dict get $worst $key]]
  }
  foreach key [lsort [dict keys $bounded]] {
    if {![dict exists $worst $key]} {
      puts $channel [format "BOUNDED %-5s %-24s %-24s" {*}$key]
    }
  }
  puts $channel "END [dict size $worst]"
  return $times
}
