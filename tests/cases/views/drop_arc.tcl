# ============================================================================
# drop_arc.tcl : model without one clock-to-output arc
# ============================================================================
# expect: @clk_lo to m_axis_tvalid
# Arguments: the model as built, the model to write. The arc from clk_lo to
# m_axis_tvalid is left out, so mode reduced must fail on a path that the
# model lacks.
lassign $argv source target
set pin     m_axis_tvalid
set related clk_lo

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

# ---- timing groups of the pin, each from its opening line to its close ------------
set current ""
set out     {}
set group   {}
set depth   0
set dropped 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> current]} {
  }
  if {$depth == 0 && $current eq $pin && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      if {[regexp "related_pin\\s*:\\s*\"$related\"" [join $group \n]]} {
        incr dropped
      } else {
        lappend out {*}$group
      }
    }
    continue
  }
  lappend out $line
}
if {$dropped != 1} {
  puts "CASE FAIL drop_arc: $dropped arcs of $pin from $related found, 1 expected"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $out \n]
close $channel
