# ============================================================================
# check_views.tcl : timing model against the flat block, port by port
# ============================================================================
# Arguments: the limit in ps, then pairs of files (flat block, model in its
# wrapper) written by views_flat.tcl and views_wrapper.tcl. The tolerance
# covers what a Liberty model can't hold, for example one check value per
# input transition and one delay per clock-to-output arc.
set limit  [lindex $argv 0]
set pairs  [lrange $argv 1 end]
set listed 12

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# ---- one file of port paths ----------------------------------------------------
# Returns a dict of path and slack. Every line must be a comment, a port, a
# path, a bounded path or the closing count.
proc read_paths {path} {
  set paths [dict create]
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
    return $paths
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set closed 0
  foreach line $lines {
    if {[regexp {^#} $line] || [regexp {^PORT \S+ \S+$} $line] || [regexp {^BOUNDED +\S+ +\S+ +\S+$} $line]} {
      continue
    }
    if {[regexp {^PATH (setup|hold) +(\S+) +(\S+) +(-?[0-9.]+)$} $line -> check from to slack]} {
      dict set paths [list $check $from $to] $slack
    } elseif {[regexp {^END (\d+)$} $line -> count]} {
      set closed 1
      if {$count != [dict size $paths]} {
        fail "$path closes on $count paths but holds [dict size $paths]"
      }
    } else {
      fail "$path: line not understood: $line"
    }
  }
  if {!$closed} {
    fail "$path has no closing count, so it was cut short"
  }
  return $paths
}

# ============================================================================
# Comparison
# ============================================================================
if {[llength $pairs] == 0 || [llength $pairs] % 2} {
  fail "give pairs of files, flat block then model"
}
set rows {}
set compared 0
foreach {flat_file model_file} $pairs {
  regexp {([a-z]+_[a-z]+)\.[a-z]+$} [file tail $flat_file] -> session
  set flat  [read_paths $flat_file]
  set model [read_paths $model_file]
  if {![dict size $flat]} {
    fail "$session: the flat block has no port path"
  }

  foreach key [lsort [dict keys $flat]] {
    if {![dict exists $model $key]} {
      fail [format "%s: %s %s to %s is in the flat block and not in the model" $session {*}$key]
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $flat $key]}]
    lappend rows [list $session {*}$key [dict get $flat $key] [dict get $model $key] $difference]
    incr compared
    if {abs($difference) > $limit} {
      fail [format "%s: %s %s to %s differs by %.2f ps" $session {*}$key $difference]
    }
  }
  foreach key [lsort [dict keys $model]] {
    if {![dict exists $flat $key]} {
      fail [format "%s: %s %s to %s is in the model and not in the flat block" $session {*}$key]
    }
  }
}

# ---- largest differences --------------------------------------------------------------
set rows [lsort -decreasing -command {apply {{a b} {
  expr {abs([lindex $a end]) < abs([lindex $b end]) ? -1 : abs([lindex $a end]) > abs([lindex $b end])}
}}} $rows]
puts [format "%-13s %-5s %-20s %-20s %10s %10s %10s" session check from to flat_ps model_ps diff_ps]
foreach row [lrange $rows 0 [expr {$listed - 1}]] {
  puts [format "%-13s %-5s %-20s %-20s %10.2f %10.2f %10.2f" {*}$row]
}
puts "$compared port paths compared, limit $limit ps"

foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures]} {
  puts "VIEWS CHECK FAIL"
  exit 1
}
puts "VIEWS CHECK PASS"
