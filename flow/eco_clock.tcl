# ============================================================================
# eco_clock.tcl : leaf buffers off routed clock wires round a macro
# ============================================================================
# Sourced by flow/eco.tcl after global_route -start_incremental, with the
# round's extraction read for the first corner. The nets whose pins change
# go to ::eco_clock_nets. The router takes most clock wires that cross an
# SRAM straight over it on M6, but some round its top: in run R13 the wire
# from clkbuf_5_6__f on bank 1's east edge to four leaf buffers west of the
# bank ran 156 um, and sign-off read 66.2 ps on it where the placement
# estimate gave 12.0. Those leaves' registers were the latest of the tree,
# 388.4 ps at the slow corner against 380. The tree step cannot tell which
# crossings the router will take round (flow/cts_post.tcl).
#
# Here a leaf buffer of registers whose input wire crosses a macro between
# two points below its top, and reads more than eco_clock_wire_ps from its
# driver's output to its input by the extraction, moves to the nearest
# buffer of the same tree that drives leaf buffers, lies within
# eco_clock_reach_um of it with no macro between, and drives fewer than
# eco_clock_fanout loads with the leaves that this step gives it. The nets
# whose pins change are cleared and routed again with the rest of the
# round's changes.
if {![info exists ::eco_clock_nets]} {
  set ::eco_clock_nets {}
}
set eco_clock_wire_ps  25.0
set eco_clock_reach_um 75.0
set eco_clock_fanout   16

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_clock_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] && [$inst findITerm A] ne "NULL"}]
}

# The first cell above a net that is not a buffer: the tree's source
proc eco_clock_head {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [eco_clock_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![eco_clock_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Length of the way round a macro that lies between two points below its top
proc eco_clock_detour {boxes ax ay bx by} {
  set detour 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {min($ax, $bx) >= $x0 || max($ax, $bx) <= $x1} {
      continue
    }
    if {max($ay, $by) >= $y1 || min($ay, $by) <= $y0} {
      continue
    }
    set detour [expr {max($detour, 2 * min($y1 - max($ay, $by), min($ay, $by) - $y0))}]
  }
  return $detour
}

proc eco_clock_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq {}} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc eco_clock_leaves {block wire_ps reach_um fanout_limit} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # Leaf buffers of registers, and the buffers that drive them, by tree
  set leaves   {}
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![eco_clock_buffer $inst] || [[$inst findITerm Y] getNet] eq "NULL" || [[$inst findITerm A] getNet] eq "NULL"} {
      continue
    }
    if {[[[$inst findITerm A] getNet] getSigType] ne "CLOCK"} {
      continue
    }
    # Register clock pins among its loads
    set registers 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]
          && [[$load getMTerm] getSigType] eq "CLOCK"} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set driver [eco_clock_driver [[$inst findITerm A] getNet]]
    if {$driver eq "NULL" || ![eco_clock_buffer [$driver getInst]]} {
      continue
    }
    lappend leaves $inst
    set head [eco_clock_head [[$inst findITerm A] getNet]]
    if {$head ne {}} {
      dict set branches $head [$driver getInst] 1
    }
  }
  sta::worst_slack_cmd max
  set moves {}
  set added [dict create]
  foreach leaf $leaves {
    set input  [$leaf findITerm A]
    set net    [$input getNet]
    set driver [eco_clock_driver $net]
    lassign [$input getAvgXY] ok x y
    lassign [$driver getAvgXY] ok driver_x driver_y
    if {[eco_clock_detour $boxes $x $y $driver_x $driver_y] == 0} {
      continue
    }
    set from [eco_clock_arrival $driver]
    set to   [eco_clock_arrival $input]
    if {$from eq {} || $to eq {} || $to - $from <= $wire_ps} {
      continue
    }
    set head [eco_clock_head $net]
    if {$head eq {} || ![dict exists $branches $head]} {
      continue
    }
    set target {}
    foreach other [dict keys [dict get $branches $head]] {
      if {$other eq [$driver getInst]} {
        continue
      }
      set output [$other findITerm Y]
      lassign [$output getAvgXY] ok other_x other_y
      if {[eco_clock_detour $boxes $x $y $other_x $other_y] > 0} {
        continue
      }
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      set extra [expr {[dict exists $added [$other getName]] ? [dict get $added [$other getName]] : 0}]
      if {$distance > $reach_um * $dbu || [llength [[$output getNet] getITerms]] - 1 + $extra >= $fanout_limit} {
        continue
      }
      if {$target eq {} || $distance < [lindex $target 0]} {
        set target [list $distance [$output getNet] $other]
      }
    }
    if {$target eq {}} {
      puts [format "ECO clock: leaf %s kept, %.1f ps from %s across a macro, no branch of its tree within %.0f um on its side with room" \
        [$leaf getName] [expr {$to - $from}] [[$driver getInst] getName] $reach_um]
      continue
    }
    lappend moves [list $leaf $net $target [expr {$to - $from}]]
    dict incr added [[lindex $target 2] getName]
  }
  # The moves are made once every wire has been read
  foreach move $moves {
    lassign $move leaf net target wire
    lassign $target distance other_net other
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $other_net
    lappend ::eco_clock_nets [$net getName] [$other_net getName]
    puts [format "ECO clock: leaf %s from %s (%.1f ps of wire across a macro) to %s, %.1f um away" \
      [$leaf getName] [[[eco_clock_driver $net] getInst] getName] $wire [$other getName] [expr {$distance / double($dbu)}]]
  }
  return [llength $moves]
}
puts "ECO clock: [eco_clock_leaves $block $eco_clock_wire_ps $eco_clock_reach_um $eco_clock_fanout] leaf buffers moved off a routed macro crossing"
