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
global_route -start_incremental
repair_design_helper
repair_timing_helper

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
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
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
