# ============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ============================================================================
# openroad -exit scripts/check_floorplan.tcl, with PLACED_ODB (the placed
# database), FLOORPLAN_ODB (the database at floorplan, default beside it) and
# FLOW_CONFIG (flow/config.mk). Prints one line for each target and ends with
# FLOORPLAN PASS, or FLOORPLAN FAIL and exit code 1.

set utilization_target    53.0
set utilization_tolerance 1.0
set channel_target        14.0
set channel_tolerance     0.5
set aspect_target         2.0
set aspect_tolerance      0.1
set top_signal_layer      M7

set failures 0

proc report {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "FLOORPLAN FAIL ($failures)"
    exit 1
  }
  puts "FLOORPLAN PASS"
  exit 0
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    report 0 inputs "$name is not set or names no file"
    finish
  }
}
set placed_odb $::env(PLACED_ODB)
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
} else {
  set floorplan_odb [file join [file dirname $placed_odb] 2_floorplan.odb]
}
if {![file exists $floorplan_odb]} {
  report 0 inputs "no floorplan database $floorplan_odb"
  finish
}

# ---- flow settings -------------------------------------------------------------
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

foreach key {MAX_ROUTING_LAYER MIN_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CORE_AREA DIE_AREA} {
  if {![dict exists $settings $key]} {
    report 0 settings "$key is not set in $::env(FLOW_CONFIG)"
    finish
  }
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

report [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal_layer}] routing_layers \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"

# ============================================================================
# Utilization at floorplan
# ============================================================================
# Cells, taps and macros over the core, before placement adds buffers.
read_db $floorplan_odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at floorplan (%.0f of %.0f um2), target %.1f +- %.1f" \
    $utilization $used $core_area $utilization_target $utilization_tolerance]
ord::get_db_tech
[ord::get_db] destroy [ord::get_db]
