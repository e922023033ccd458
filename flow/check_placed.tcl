# ============================================================================
# check_placed.tcl : constraints, macros and supplies of the placed design
# ============================================================================
# Inputs FLOW_RESULTS, CONSTRAINTS_DIR and CHECK_MODE (flow, full, reduced
# or shift). One mode a session, because OpenSTA does not survive the
# replacement of an input delay that has a reference pin. Exit code 1 on any
# failure.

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
    puts "PLACED FAIL ($failures)"
    exit 1
  }
  puts "PLACED PASS"
  exit 0
}

if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {flow full reduced shift}} {
  report 0 inputs "CHECK_MODE is not one of flow, full, reduced and shift"
  finish
}
set mode $::env(CHECK_MODE)

foreach name {FLOW_RESULTS CONSTRAINTS_DIR} {
  if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
    report 0 inputs "$name is not set or names no folder"
    finish
  }
}
set placed_odb [file join $::env(FLOW_RESULTS) 3_place.odb]
if {![file exists $placed_odb]} {
  report 0 inputs "no placed database $placed_odb"
  finish
}

# ============================================================================
# Design and libraries
# ============================================================================
# Both corners, as the flow loads them. The macros' Liberty is read once for
# each corner.
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $platform/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib.gz] {
        if {[string match *250407* $file]} {
          continue
        }
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner [glob $platform/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib]
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x28} {
    read_liberty -corner $corner $platform/$macro.lib
  }
}
read_db $placed_odb

# ============================================================================
# Queries that match nothing
# ============================================================================
# Every object query of the SDCs must find something, pattern by pattern.
set unmatched {}
foreach command {get_ports get_pins get_cells get_clocks get_lib_cells get_nets} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    global unmatched
    set options {}
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns $arg
      }
    }
    if {[llength $options] == 0} {
      foreach pattern [join $patterns] {
        if {[llength [original_COMMAND -quiet $pattern]] == 0} {
          lappend unmatched "COMMAND $pattern"
        }
      }
    }
    set found [original_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend unmatched "COMMAND $args"
    }
    return $found
  }]
}

# ============================================================================
# Constraints of the mode, after the tree
# ============================================================================
set ::clock_tree_built 1
set unmatched {}
if {[catch {read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc} message]} {
  report 0 sdc_$mode "read_sdc stopped: $message"
  finish
}
report [expr {[llength $unmatched] == 0}] sdc_$mode \
  "queries that match nothing: [llength $unmatched] [lrange $unmatched 0 4]"

# An endpoint that check_setup lists is still constrained when the bound on
# an asynchronous input reaches it, which gives it a finite slack.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
set in_list 0
foreach line [split $listing "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set in_list 1
    continue
  }
  if {$in_list && [regexp {^\s+(\S+)$} $line -> name]} {
    set objects [original_get_pins -quiet $name]
    if {[llength $objects] == 0} {
      set objects [original_get_ports -quiet $name]
    }
    set slack [get_property $objects slack_max]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
      lappend unconstrained $name
    }
    continue
  }
  set in_list 0
}
report [expr {[llength $unconstrained] == 0}] endpoints_$mode \
  "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 4]"

if {$mode ne "flow"} {
  finish
}

# ============================================================================
# Macros
# ============================================================================
set block [ord::get_db_block]
set core  [$block getCoreArea]

set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
}
report [expr {[llength $illegal] == 0}] macros "unfixed or outside the core: [llength $illegal] $illegal"

# check_placement covers overlaps of macros and cells and the cells' rows.
if {[catch {check_placement -verbose} message]} {
  report 0 placement "check_placement: $message"
} else {
  report 1 placement "check_placement is clean"
}

# ============================================================================
# Supplies
# ============================================================================
# Every supply pin of every instance is on a supply net of its kind.
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {[llength $open] == 0}] supply_pins "unconnected supply pins: [llength $open] [lrange $open 0 4]"

# The grid reaches every instance. M8 and M9 have no resistance in the
# platform, which stops the analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    report 0 grid_$net "check_power_grid: $result"
  } else {
    report 1 grid_$net "check_power_grid reaches every instance"
  }
}

finish
