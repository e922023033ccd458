# ============================================================================
# report_placed.tcl : placed timing by unit and gather read depth
# ============================================================================
# Run as openroad -exit flow/report_placed.tcl with PLACED_ODB and
# CONSTRAINTS_DIR set, and REPORT_MODE (full by default, or flow for the
# flow's own SDC). The slow corner alone is loaded, as sign-off loads one
# corner a session.

set mode full
if {[info exists ::env(REPORT_MODE)]} {
  set mode $::env(REPORT_MODE)
}
set path_limit  20000
set slack_limit 150

# ============================================================================
# Design, slow corner and wires
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz] {
      if {[string match *250407* $file]} {
        continue
      }
      read_liberty $file
    }
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(PLACED_ODB)

# A sign-off mode is read as sign-off reads it, and the flow's SDC as the
# flow reads it before the tree. The port budgets turn the clocks
# propagated, which before the tree leaves one driver for every flop, so
# the clocks are made ideal again.
set ::clock_tree_built [expr {$mode ne "flow"}]
read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc
unset_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Summary
# ============================================================================
set block [ord::get_db_block]
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
puts "SUMMARY mode $mode"
report_worst_slack -max -digits 1
report_tns -digits 1
puts [format "SUMMARY cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# ============================================================================
# Endpoints near failing, by unit
# ============================================================================
# A unit is the first level of the instance name (u_lanes, u_gather), and a
# port counts as its own unit.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set first [lindex [split $name ./] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return top
}

proc register_of {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]+$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count $path_limit \
  -endpoint_path_count 1 -slack_max $slack_limit]
array set worst {}
array set count {}
array set example {}
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set key   "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  incr count($key)
  if {![info exists worst($key)] || $slack < $worst($key)} {
    set worst($key)   $slack
    set example($key) "[register_of $start] -> [register_of $end]"
  }
}
puts "UNITS [llength $paths] endpoints under $slack_limit ps of slack (listing stops at $path_limit)"
foreach key [lsort -command {apply {{a b} {
  expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b) ? 1 : 0)}
}}} [array names worst]] {
  puts [format "UNIT %-32s %6d endpoints, worst %7.1f ps  %s" \
    $key $count($key) $worst($key) $example($key)]
}

# ============================================================================
# Gather read
# ============================================================================
# Longest chain of cells, buffers included, from a bank's rd_out to a
# register, found by walking each register's data cone back to the macros.
array set depth {}

proc net_depth {net} {
  global depth
  set id [$net getId]
  if {[info exists depth($id)]} {
    return $depth($id)
  }
  set depth($id) -1
  set result -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [string match u_banks* [$inst getName]]} {
        set result 0
      }
      continue
    }
    if {[$master isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set below [net_depth [$input getNet]]
      if {$below >= 0 && $below + 1 > $result} {
        set result [expr {$below + 1}]
      }
    }
  }
  set depth($id) $result
  return $result
}

set gather_registers 0
set gather_deepest   -1
set gather_example   {}
set gather_depths    [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {D SI SE}} {
      continue
    }
    set levels [net_depth [$iterm getNet]]
    if {$levels < 0} {
      continue
    }
    incr gather_registers
    dict incr gather_depths $levels
    if {$levels > $gather_deepest} {
      set gather_deepest $levels
      set gather_example [$inst getName]
    }
  }
}
puts [format "GATHER %d registers read from the banks, at most %d cells after rd_out (%s)" \
  $gather_registers $gather_deepest $gather_example]
foreach levels [lsort -integer [dict keys $gather_depths]] {
  puts [format "GATHER %d cells after rd_out: %d registers" $levels [dict get $gather_depths $levels]]
}

set bank_outputs [get_pins -quiet {u_banks.u_bank_*.u_macro/rd_out*}]
if {[llength $bank_outputs] == 0} {
  puts "GATHER no bank rd_out pins found"
} else {
  set gather_path [lindex [find_timing_paths -path_delay max -through $bank_outputs] 0]
  puts [format "GATHER worst slack %.1f ps through rd_out" [get_property $gather_path slack]]
  report_checks -path_delay max -through $bank_outputs -format full_clock_expanded -fields {fanout cap slew}
}

# ============================================================================
# Stream ports
# ============================================================================
# Each port group's worst path, which shows whether its registers sit at
# the pins.
foreach {label direction ports} {
  ingress_inputs  -from {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid s_axis_tlast}
  ingress_tready  -to   {s_axis_tready}
  egress_outputs  -to   {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid m_axis_tlast}
  egress_tready   -from {m_axis_tready}
} {
  set path [lindex [find_timing_paths -path_delay max $direction [get_ports $ports]] 0]
  puts [format "PORT %-15s worst slack %7.1f ps  %s -> %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# ============================================================================
# Worst paths
# ============================================================================
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}
