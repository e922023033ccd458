# ============================================================================
# spef.tcl : extracted parasitics of one corner
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

set corner [require_env VIEW_CORNER]
set output [require_env VIEW_OUTPUT]

# ---- extraction rules --------------------------------------------------------
# Placement estimates are no SPEF, so a corner without extraction rules has
# no parasitics view at all.
if {![info exists ::env(VIEW_RCX_RULES)] || $::env(VIEW_RCX_RULES) eq ""} {
  puts "VIEW FAIL: no extraction rules for corner $corner, and estimate_parasitics writes no SPEF"
  exit 1
}
require_file $::env(VIEW_RCX_RULES) "extraction rules"

# ---- extraction ----------------------------------------------------------------
read_database [require_env FINAL_ODB]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $output

# ---- result --------------------------------------------------------------------
# write_spef writes nothing when nothing was extracted
if {![file exists $output]} {
  puts "VIEW FAIL: nothing extracted from [routed_nets] routed nets, so no SPEF for corner $corner"
  exit 1
}
set channel [open $output]
set nets 0
while {[gets $channel line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    incr nets
  }
}
close $channel
if {[routed_nets] > 0 && $nets == 0} {
  puts "VIEW FAIL: the database is routed but $output holds no net"
  exit 1
}
puts "VIEW NOTE: $nets nets in [file tail $output]"
