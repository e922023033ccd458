# ============================================================================
# eco_route.tcl : detailed route of the ECO's database, one attempt a session
# ============================================================================
# Reads 5_4_eco_placed.odb (flow/eco.tcl) and routes it in detail. On
# success it places the fill cells and writes 5_4_eco.odb and its SDC.
#
# On a routed database the router can stop on DRT-1231, a pin without an
# access point, on a net that the repair did not touch (runs R5 and R6:
# the SE pin of a flop that had not moved). The router keeps its own copy
# of the design between two calls in one session, so wires cleared in the
# database after a failed call do not reach the next call: in run R6 two
# such second calls (every signal wire cleared, or 89 nets cleared) ended
# with the same 3,347 violations, which no iteration changed. Each attempt
# therefore runs in a session of its own. On DRT-1231 this session clears
# the wires of the named pins' nets and of every net whose guide crosses
# their cells on M1 to M4, writes the database back and leaves the file
# 5_4_eco_retry, so that the stage starts the next attempt. After
# ECO_ROUTE_CLEAR_ATTEMPTS such attempts, the wires of every signal net are
# cleared and the last attempt routes the whole design again on the
# guides that the database holds. ECO_ROUTE_ATTEMPT counts from 1.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
set block [ord::get_db_block]

set attempt        [expr {[env_var_exists_and_non_empty ECO_ROUTE_ATTEMPT] ? $::env(ECO_ROUTE_ATTEMPT) : 1}]
set clear_attempts [expr {[env_var_exists_and_non_empty ECO_ROUTE_CLEAR_ATTEMPTS] ? $::env(ECO_ROUTE_CLEAR_ATTEMPTS) : 3}]
set retry_file     $::env(RESULTS_DIR)/5_4_eco_retry
file delete -force $retry_file

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO route attempt $attempt: $unrouted nets without wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args ECO_ROUTE_END_ITERATION -droute_end_iter 1

# Pins named by DRT-1231 in this session's log: the error that reaches the
# script names the message's number only.
proc named_pins {} {
  set block [ord::get_db_block]
  set pins {}
  if {![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)]} {
    utl::error FLW 967 "LOG_DIR or RUN_LOG_NAME_STEM is not set, so the log of DRT-1231 cannot be read."
  }
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {![file exists $log_file]} {
    utl::error FLW 968 "The session's log $log_file does not exist."
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  foreach {match inst_name pin_name} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+)/(\S+) does not have access point} $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 962 "DRT-1231 names $inst_name, which is not in the database."
    }
    lappend pins [list $inst $pin_name]
  }
  return [lsort -unique $pins]
}

# Clears the wires of the pins' nets and of every net whose guide crosses
# the pins' cells (with a margin of 1 um) on M1 to M4.
proc clear_wires_at {pins} {
  set block  [ord::get_db_block]
  set margin 1000
  set boxes  {}
  set nets   [dict create]
  foreach pin $pins {
    lassign $pin inst pin_name
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] 1
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit [dict exists $nets [$net getName]]
    foreach guide [$net getGuides] {
      if {$hit} {
        break
      }
      if {[[$guide getLayer] getRoutingLevel] > 4} {
        continue
      }
      set guide_box [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$guide_box xMax] >= $x0 && [$guide_box xMin] <= $x1 && [$guide_box yMax] >= $y0 && [$guide_box yMin] <= $y1} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc clear_all_wires {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  if {$attempt > $clear_attempts} {
    utl::error FLW 964 "ECO route attempt $attempt, on the whole design, stopped on DRT-1231: $message"
  }
  set pins [named_pins]
  if {[llength $pins] == 0} {
    utl::error FLW 963 "The router stopped on DRT-1231 and named no pin: $message"
  }
  set names [join [lmap pin $pins {string cat [[lindex $pin 0] getName] / [lindex $pin 1]}] {, }]
  if {$attempt < $clear_attempts} {
    set cleared [clear_wires_at $pins]
    puts "ECO route attempt $attempt stopped on DRT-1231 at $names; wires of $cleared nets cleared"
  } else {
    set cleared [clear_all_wires]
    puts "ECO route attempt $attempt stopped on DRT-1231 at $names; wires of every signal net ($cleared) cleared, to route again on the guides"
  }
  orfs_write_db  $::env(RESULTS_DIR)/5_4_eco_placed.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_placed.sdc
  set channel [open $retry_file w]
  puts $channel "attempt $attempt: DRT-1231 at $names, $cleared nets cleared"
  close $channel
  exit 0
}

if {![design_is_routed]} {
  utl::error FLW 965 "ECO route attempt $attempt left nets unrouted."
}
# The router's report lists each violation that its last iteration left.
set channel [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "ECO route attempt $attempt: $violations router violations left"
if {$violations > 0} {
  if {[env_var_exists_and_non_empty ECO_ALLOW_MISS] && $::env(ECO_ALLOW_MISS) == 1} {
    puts "ECO route MISS: $violations violations kept for the record (ECO_ALLOW_MISS=1)"
  } else {
    utl::error FLW 966 "ECO route attempt $attempt left $violations router violations."
  }
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
puts "ECO route attempt $attempt: routed"
orfs_write_db  $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
