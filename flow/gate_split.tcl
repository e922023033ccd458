# ============================================================================
# gate_split.tcl : clock gates split by their registers' locations
# ============================================================================
# Synthesis gives one clock gate to each enable, however many registers it
# has. On run R7's layout the gates with 137 to 290 registers spread over up
# to 80 x 35 um took three buffer levels below the gate, 85 to 103 ps from
# the gate's clock pin to their registers at the slow corner, against 49 to
# 56 ps for the gates with 8 to 32 registers (two levels). Those large gates
# held the latest registers of the core tree (403.1 ps, routed, slow
# corner). runs/tree_trials.rst gives the tree trials that followed.
#
# Each core gate with more than gate_split_sinks registers is split here,
# before the tree builder, into gates of at most that many registers: its
# registers are cut in two along the longer side of their bounding box,
# again and again, and each group takes a copy of the gate (the same cell
# and the same enable, test enable and clock nets) at the group's centre.
# The legalizer after the tree places the copies. The copies are logically
# the same gate, so the function does not change.
set gate_split_sinks 32
if {[info exists ::env(GATE_SPLIT_SINKS)] && $::env(GATE_SPLIT_SINKS) ne {}} {
  set gate_split_sinks $::env(GATE_SPLIT_SINKS)
}

# Groups of at most limit entries {iterm x y}, cut at the median of the
# longer side
proc gate_split_groups {entries limit} {
  if {[llength $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  # Halves whose sizes are multiples of the limit where possible, so that no
  # small remainder group is left
  set count  [llength $sorted]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first  [expr {(($groups + 1) / 2) * $count / $groups}]
  return [concat \
    [gate_split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [gate_split_groups [lrange $sorted $first end] $limit]]
}

set block  [ord::get_db_block]
set split  0
set copies 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]] || [string match u_clocking.* $name]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 946 "Clock gate $name drives no net."
  }
  # Every load of a gate must be a register's clock pin before the tree
  set entries {}
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set load_master [[$load getInst] getMaster]
    if {![$load_master isSequential] || [[$load getMTerm] getName] ne "CLK"} {
      utl::error FLW 947 "Clock gate $name drives [[$load getInst] getName]/[[$load getMTerm] getName], not a register's clock pin."
    }
    set box [$load getBBox]
    lappend entries [list $load [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $entries] <= $gate_split_sinks} {
    continue
  }
  set groups [gate_split_groups $entries $gate_split_sinks]
  set index  0
  foreach group $groups {
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set x  [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y  [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      # The gate itself keeps the first group and its net
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $master "${name}_split_$index"]
      foreach pin {CLK ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$gate findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block "[$output getName]_split_$index"]
      [$gate findITerm GCLK] connect $net
      foreach entry $group {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $net
      }
      incr copies
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr index
  }
  incr split
  puts "Clock tree: gate $name with [llength $entries] registers split into [llength $groups] gates"
}
puts "Clock tree: $split clock gates split into $copies more gates of at most $gate_split_sinks registers"
