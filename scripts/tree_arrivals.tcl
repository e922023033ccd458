# ============================================================================
# tree_arrivals.tcl : core clock arrivals by class on a tree database
# ============================================================================
# Reads TREE_ODB with the Liberty files of one corner (TREE_LIBRARIES), the
# SDC of mode full and propagated clocks, without derates, and either the
# extraction TREE_SPEF or, without it, the placement estimate of the flow's
# wire settings (flow/set_rc.tcl). Prints the latest core_clk_hi arrival at
# the clock pins below the core clock select, through buffers and clock
# gates, in three classes: registers behind no gate, registers behind a
# gate, and macros. The figures of the tree trials (runs/tree_trials.rst)
# come from it; make clock-tree stays the check of the routed layout.
foreach name {TREE_ODB TREE_LIBRARIES CONSTRAINTS_DIR PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    puts "TREE-ARRIVALS FAIL: $name is not set"
    exit 1
  }
}
foreach library $::env(TREE_LIBRARIES) {
  read_liberty $library
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) full.sdc]
source [file join [file dirname [info script]] .. flow set_rc.tcl]
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne {}} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}
report_wns
set block [ord::get_db_block]

proc arrival {iterm} {
  set name [string map {"\\" ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin  [get_pins [string map {"[" "\\[" "]" "\\]"} $name]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] rise max]
  if {$path eq "NULL"} {
    puts "TREE-ARRIVALS FAIL: no arrival at $name"
    exit 1
  }
  return [expr {[$path arrival] * 1e12}]
}

set select [$block findInst u_clocking.u_core_select.u_mux]
if {$select eq "NULL"} {
  puts "TREE-ARRIVALS FAIL: no core clock select"
  exit 1
}
set nets [list [list [[$select findITerm Y] getNet] 0]]
set classes [dict create ungated {} gated {} macros {}]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net gated
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set cell   [$master getName]
    if {[string match BUF* $cell] || [string match ICG* $cell]} {
      set below [expr {$gated || [string match ICG* $cell]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $below]
        }
      }
    } elseif {[$master isBlock]} {
      dict lappend classes macros [arrival $iterm]
    } elseif {[$master isSequential]} {
      dict lappend classes [expr {$gated ? "gated" : "ungated"}] [arrival $iterm]
    }
  }
}
set all {}
dict for {class values} $classes {
  if {[llength $values] == 0} {
    puts "TREE-ARRIVALS FAIL: no $class sinks"
    exit 1
  }
  puts [format "TREE-ARRIVALS %-8s %5d sinks, %.1f to %.1f ps" $class [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set all [concat $all $values]
}
puts [format "TREE-ARRIVALS all      %5d sinks, %.1f to %.1f ps, spread %.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
