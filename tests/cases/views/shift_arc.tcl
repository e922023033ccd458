# ============================================================================
# shift_arc.tcl : model with one setup arc 50 ps late
# ============================================================================
# expect: s_axis_tdata[0] to @clk_hi
# Arguments: the model as built, the model to write. Both setup values of
# s_axis_tdata[0] against clk_hi are raised by 50 ps, so mode full must fail
# at that port in both corners.
lassign $argv source target
set pin     {s_axis_tdata[0]}
set related clk_hi
set shift   50.0

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set current ""
set clock   ""
set type    ""
set shifted 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {$current eq $pin && $clock eq $related && $type eq "setup_rising"
            && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    set values [lmap value [split [string map {" " ""} $numbers] ,] {format %.5f [expr {$value + $shift}]}]
    set line "$head[join $values {, }]$tail"
    incr shifted
  }
  lappend out $line
}
if {$shifted != 2} {
  puts "CASE FAIL shift_arc: $shifted setup values of $pin against $related found, 2 expected"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $out \n]
close $channel
