# ============================================================================
# eco.tcl : slew and timing repair on the routed database
# ============================================================================
# This session repairs, legalizes, clears the wires of the nets that the
# repair changed and routes them globally; it writes 5_4_eco_placed.odb.
# flow/eco_route.tcl routes that database in detail, in sessions of its own.
# ECO_INPUT_ODB and ECO_INPUT_SPEF name the round's database and its
# extraction in the results folder: the routed database in the first round,
# the last round's result after it.
source $::env(SCRIPTS_DIR)/load.tcl
set eco_input [expr {[env_var_exists_and_non_empty ECO_INPUT_ODB]  ? $::env(ECO_INPUT_ODB)  : "5_2_route.odb"}]
set eco_spef  [expr {[env_var_exists_and_non_empty ECO_INPUT_SPEF] ? $::env(ECO_INPUT_SPEF) : "5_4_eco_input.spef"}]
load_design $eco_input 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A later round reads the last round's result, which holds fill cells: they
# would leave legalization no room for the repair's cells. flow/eco_route.tcl
# places them again after the route.
remove_fillers

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  utl::error FLW 960 "The database to repair has no routed wires."
}
puts "ECO: $routed routed nets loaded"

# ---- clock leaves off routed macro crossings ------------------------------------
# flow/eco_clock.tcl reads the first corner's extraction and moves leaf
# buffers; the changes come ahead of the parasitics below, which the
# resizer's estimator refuses to take over netlist edits of this session
# (EST-0104 in run R14's first ECO start), and after the incremental
# global route starts, so that it routes the changed nets again.
if {[env_var_exists_and_non_empty CORNERS]} {
  read_spef -corner [lindex $::env(CORNERS) 0] $::env(RESULTS_DIR)/$eco_spef
} else {
  read_spef $::env(RESULTS_DIR)/$eco_spef
}
global_route -start_incremental
set ::eco_clock_nets {}
source $::env(FLOW_DIR)/eco_clock.tcl

# ---- parasitics of the route ---------------------------------------------
# A fresh global route would drop every routed wire, so the resizer
# estimates the nets that it changes from placement. One SPEF for each
# corner goes over those estimates, so that the fast corner's hold sees its
# own delays with the extracted wires.
estimate_parasitics -placement
if {[env_var_exists_and_non_empty CORNERS]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$eco_spef
  }
} else {
  read_spef $::env(RESULTS_DIR)/$eco_spef
}

proc eco_report {label} {
  puts "ECO $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts [format "ECO %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report before

# Pins over their slew limit by the extraction, at either corner, before
# the repair. The resizer estimates the wires of every net again from
# placement, so that after repair_design the extraction's violators can no
# longer be seen: run R8, a clean build of commit 4892e50, read 15 pins over
# the limit at the fast corner before its second round and none in its slew
# pass, and the round ended with 24. They are read here and mended in the
# slew pass.
with_output_to_variable ::eco_slew_before {
  report_check_types -max_slew -violators -digits 1
}

# ---- snapshot -----------------------------------------------------------------
# Cells and the pins of each net before the repair, to find what moved
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# ---- repair -------------------------------------------------------------------
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper

# No buffer is removed. Removing one joins two routed nets, and in run R13's
# first round the incremental global route then stopped with GRT-0703 (no
# route segment at a pin).
repair_timing_helper -skip_buffer_removal

# ---- slew by the extracted wires ------------------------------------------------
# repair_design can leave a net that the extraction puts over its limit. In
# run R7's second round it found a BUFx2 (place9476) that drove 46.5 fF of
# routed wire to g2_tap_select[315]_reg/D at 321.2 ps (limit 320 ps) and
# changed nothing. Each driver of a pin that is still over its limit is
# sized up within its family and Vt (the next drive strength that is not
# barred), for up to three passes. A new master keeps the net's wire, so the
# extraction still holds for it; the parasitics are neither estimated nor
# read again between passes, since that would put the old wires back on
# the nets that the repair rebuilt. Nets of the clock tree are left to the
# tree step. Every line that the report marks as violated must parse.
proc eco_dont_use {name} {
  if {![env_var_exists_and_non_empty DONT_USE_CELLS]} {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_next_size {name} {
  if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast flavor]} {
    return {}
  }
  set rank [expr {2 * $drive + ($fast eq "f")}]
  set best {}
  set best_rank 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      if {![regexp {^(.+)x([0-9]+)(f?)_(ASAP7_75t_[A-Z]+)$} $candidate -> c_family c_drive c_fast c_flavor]} {
        continue
      }
      if {$c_family ne $family || $c_flavor ne $flavor || [eco_dont_use $candidate]} {
        continue
      }
      set c_rank [expr {2 * $c_drive + ($c_fast eq "f")}]
      if {$c_rank > $rank && ($best eq {} || $c_rank < $best_rank)} {
        set best $master
        set best_rank $c_rank
      }
    }
  }
  return $best
}

proc eco_slew_violators {} {
  set pins {}
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 1
  }
  foreach line [split $report "\n"] {
    if {[string first "(VIOLATED)" $line] < 0} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      utl::error FLW 961 "ECO: slew report line not parsed: $line"
    }
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# The pins of the report read before the repair that still stand. The
# repair may have rebuilt their nets by its own estimate, as it did in run
# R8, whose second round ended with more pins over the limit than it began
# with: each is mended again on the net that it is on now, and the round's
# extraction judges the result.
proc eco_slew_before_pins {} {
  set pins {}
  foreach line [split $::eco_slew_before "\n"] {
    if {[string first "(VIOLATED)" $line] < 0} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> name]} {
      utl::error FLW 961 "ECO: slew report line not parsed: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne {}} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# A driver with no larger size splits its net: the half of the loads that
# lies furthest from it takes a BUFx12f of its Vt at their middle. In run
# R8 a BUFx24 drove 61 tap-select inputs along 45 um (92 fF), 335 ps at the
# furthest at the fast corner, limit 320 ps.
proc eco_split_net {driver net} {
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
  }
  if {[llength $loads] < 2} {
    return {}
  }
  set loads [lsort -integer -index 0 $loads]
  set far   [lrange $loads [expr {[llength $loads] / 2}] end]
  set sum_x 0
  set sum_y 0
  set pins  {}
  foreach load $far {
    lassign $load distance x y iterm
    incr sum_x $x
    incr sum_y $y
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  regexp {_(ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] -> flavor
  set cell BUFx12f_$flavor
  set name eco_slew_split_[incr ::eco_split_index]
  insert_buffer -buffer_cell $cell -load_pins $pins \
    -location [list [expr {$sum_x / double([llength $far]) / $dbu}] [expr {$sum_y / double([llength $far]) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  return $cell
}
set ::eco_split_index 0

set slew_sized 0
set slew_split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set violators [eco_slew_violators]
  if {$pass == 1} {
    set earlier [eco_slew_before_pins]
    puts "ECO slew pass 1: [llength $earlier] pins over their limit by the extraction before the repair"
    set violators [lsort -unique [concat $violators $earlier]]
  }
  puts "ECO slew pass $pass: [llength $violators] pins over their limit by the extraction"
  if {[llength $violators] == 0} {
    break
  }
  set drivers [dict create]
  foreach name $violators {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq {}} {
      utl::error FLW 962 "ECO: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq {}} {
      puts "ECO slew: $name is not a cell pin, left"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "ECO slew: $name is on clock net [$net getName], left to the tree step"
      continue
    }
    set driver {}
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq {}} {
      puts "ECO slew: $name has no cell driver, left"
      continue
    }
    dict set drivers [$driver getName] [list $driver $net]
  }
  set changed 0
  foreach name [dict keys $drivers] {
    lassign [dict get $drivers $name] inst net
    set master [[$inst getMaster] getName]
    set larger [eco_next_size $master]
    if {$larger eq {}} {
      if {$pass == 1} {
        set cell [eco_split_net $inst $net]
        if {$cell ne {}} {
          puts "ECO slew: driver $name ($master) has no larger size, the far half of net [$net getName] takes a $cell"
          incr slew_split
          continue
        }
      }
      puts "ECO slew: driver $name ($master) has no larger size, left"
      continue
    }
    $inst swapMaster $larger
    puts "ECO slew: driver $name from $master to [$larger getName]"
    incr changed
    incr slew_sized
  }
  if {$changed == 0} {
    break
  }
}
puts "ECO: $slew_sized drivers sized up and $slew_split nets split for slew by the extraction"

# ---- port buffers by their pins ---------------------------------------------------
# A port whose only cell is a buffer far from the pin leaves a long wire on
# the port net, which the timing models take as a lumped load. In run R7 the
# buffer of s_axis_tdata[0] stood 90 um from its pin (19.3 fF of wire), and
# the slow corner's model differed from the flat block by 13.3 ps on that
# port (limit 10 ps); ports whose wires were under 50 um stayed within
# 9.8 ps. Such a buffer moves to the pin, inside the core; legalization
# below places it on the nearest free sites, and the route rebuilds both of
# its nets.
set port_buffer_um [expr {[env_var_exists_and_non_empty ECO_PORT_BUFFER_UM] ? $::env(ECO_PORT_BUFFER_UM) : 40}]
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst  [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]] || [$inst isFixed]} {
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$iterm getAvgXY] found ix iy
  if {!$found} {
    continue
  }
  set distance [ord::dbu_to_microns [expr {abs($ix - $px) + abs($iy - $py)}]]
  if {$distance <= $port_buffer_um} {
    continue
  }
  set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  puts [format "ECO port buffer: %s of %s moved to its pin, %.1f um away" [$inst getName] [$bterm getName] $distance]
  incr moved_buffers
}
puts "ECO: $moved_buffers port buffers moved to their pins (over $port_buffer_um um)"

# ---- legalization ---------------------------------------------------------------
# Cells that the repair left alone stay locked, so only new and resized
# cells move and the route around them survives. New cells keep one site
# free on each side. In run R5 the router found no access point on the SE
# pin of a locked flop (DRT-1231), a pin of a net that the repair had
# rebuffered; new cells legalized against it are the likely cause, which
# that run's database did not let be examined. Resized cells are not
# padded: in run R6, 1,498 of 7,350 padded new and resized cells could not
# keep their padding beside locked neighbours, and legalization failed
# (DPL-0033). Should the padding still fail, legalization runs again
# without it, and the log says so.
set kept 0
set padded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    if {![[$inst getMaster] isFiller]} {
      lappend padded $inst
    }
    continue
  }
  lassign [dict get $placed_before $name] master location status
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr kept
  }
}

# Set on the database instances directly: the names hold brackets, which
# set_placement_padding -instances would read as patterns.
foreach inst $padded {
  dpl::set_padding_inst $inst 1 1
}
puts "ECO: [llength $padded] new cells padded by one site on each side"
if {[catch {detailed_placement} message]} {
  puts "ECO: legalization with padding failed ($message), run again without padding"
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  detailed_placement
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO: $kept cells locked during legalization"

# ---- nets to route again ------------------------------------------------------------
set touched [dict create]
foreach inst [$block getInsts] {
  set name  [$inst getName]
  set moved 1
  if {[dict exists $placed_before $name]} {
    lassign [dict get $placed_before $name] master location
    set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
  }
  if {$moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}

# The clock leaves' nets changed before the snapshot
foreach name $::eco_clock_nets {
  dict set touched $name 1
}

set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [dict size $touched] nets touched, wires of $cleared cleared"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

global_connect
orfs_write_db  $::env(RESULTS_DIR)/5_4_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_placed.sdc
