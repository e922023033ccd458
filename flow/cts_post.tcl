# ============================================================================
# cts_post.tcl : macro clocks, constraints after the tree, repair
# ============================================================================
set block [ord::get_db_block]

# ============================================================================
# Macro clock pins onto leaves
# ============================================================================
# Each macro takes the leaf net whose driver is nearest its clock pin among
# the tree buffers that drive registers from the macro's own clock net, so
# that it is clocked with them. Leaves behind a clock gate are left out.
proc cts_leaves {block root} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![cts_from_root $input $root]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net       [$iterm getNet]
      set registers 0
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
          incr registers
        }
      }
      if {$registers > 0} {
        set box [$inst getBBox]
        lappend leaves [list $net [$box xMin] [$box yMin]]
      }
    }
  }
  return $leaves
}

# A net belongs to the root's tree if buffers alone lead back to it. The
# tree builder's delay buffers count too.
proc cts_from_root {net root} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

foreach entry $::sram_clocks {
  lassign $entry name root
  set leaves [cts_leaves $block $root]
  if {[llength $leaves] == 0} {
    utl::error FLW 941 "No leaf of the $root tree was found for $name."
  }
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set x    [$box xMin]
  set y    [$box yMin]
  set best ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $here < $distance} {
      set best     $net
      set distance $here
    }
  }
  $pin connect $best
  puts "Clock tree: $name on [$best getName], [expr {$distance / 1000.0}] um away"
}

# ============================================================================
# Constraints with the core clocks
# ============================================================================
# The core clocks are generated at the mux output once the tree is built.
# The groups of the pre-tree clocks go first, since the file defines them
# again under the same names.
set ::clock_tree_built 1
unset_clock_groups -physically_exclusive -name rate_mux
unset_clock_groups -logically_exclusive  -name test_mux
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
