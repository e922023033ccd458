# ============================================================================
# eco_time.tcl : slack of one mode at one corner on a routed database
# ============================================================================
# The ECO stage judges its input and its result as sign-off does: one
# session for each mode and corner, that corner's Liberty alone, the mode's
# own SDC, the extracted SPEF and propagated clocks. The flow's repair
# session instead holds both corners and the flow SDC, whose clocks and
# estimates differed from sign-off's by up to 150 ps in run R4.
#
# Inputs: ECO_TIME_ODB, ECO_TIME_SPEF, ECO_TIME_MODE, ECO_TIME_CORNER (a name
# for the report), ECO_TIME_LIBRARIES, CONSTRAINTS_DIR. Prints one line
#   ECO TIMING <mode> <corner> setup <ps> tns <ps> hold <ps> endpoints <n> slew <n>
# and exits 1 on any missing input or parse failure. slew counts the pins
# over their transition limit (Liberty's 320 ps, sign-off's limit): in run
# R7 the first round's reroute left one data pin at 321.2 ps, which the
# timing figures alone did not show.

proc fail {message} {
  puts "ECO TIMING FAIL: $message"
  exit 1
}

foreach name {ECO_TIME_ODB ECO_TIME_SPEF ECO_TIME_MODE ECO_TIME_CORNER ECO_TIME_LIBRARIES CONSTRAINTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    fail "$name is not set"
  }
}
foreach name {ECO_TIME_ODB ECO_TIME_SPEF} {
  if {![file exists $::env($name)]} {
    fail "$name names no file: $::env($name)"
  }
}
set mode   $::env(ECO_TIME_MODE)
set corner $::env(ECO_TIME_CORNER)
set sdc    [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
if {![file exists $sdc]} {
  fail "no constraints file $sdc"
}

suppress_message STA 1212
foreach library $::env(ECO_TIME_LIBRARIES) {
  if {![file exists $library]} {
    fail "no library $library"
  }
  read_liberty $library
}
read_db $::env(ECO_TIME_ODB)
read_spef $::env(ECO_TIME_SPEF)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack of every path check (setup, recovery and gating against max, hold
# and removal against min), in ps as the SDC states time
set setup [sta::worst_slack -max]
set tns   [sta::total_negative_slack -max]
set hold  [sta::worst_slack -min]
foreach value [list $setup $tns $hold] {
  if {![string is double -strict $value]} {
    fail "no slack figure for $mode $corner ($value)"
  }
}
set failing 0
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
set slews [sta::max_slew_violation_count]
if {![string is integer -strict $slews]} {
  fail "no slew count for $mode $corner ($slews)"
}
report_checks -path_delay max -digits 1 -group_path_count 1
report_checks -path_delay min -digits 1 -group_path_count 1
if {$slews > 0} {
  report_check_types -max_slew -violators -digits 1
}
puts [format "ECO TIMING %s %s setup %.1f tns %.1f hold %.1f endpoints %d slew %d" \
  $mode $corner $setup $tns $hold $failing $slews]
