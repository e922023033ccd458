# ============================================================================
# cts_post.tcl : macro clocks, constraints after the tree, repair
# ============================================================================
set block [ord::get_db_block]

# Every clock net whose loads this step changes is checked at its end
source $::env(FLOW_DIR)/clock_nets.tcl
set ::changed_clock_nets {}

# ============================================================================
# Macro clock pins onto leaves
# ============================================================================
# Each macro finds the leaf buffer nearest its clock pin among the tree
# buffers that drive registers from the macro's own clock net, whose input
# net takes no other macro yet, and takes that
# buffer's input net, one stage ahead of the registers around it. Its inputs
# then have the macro's hold time in hand from registers of the same leaf,
# and its read data gains the stage on its way to them. Leaves behind a clock
# gate are left out.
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
        lappend leaves [list $net [$box xMin] [$box yMin] $input]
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

# A macro takes a net that carries no other macro where its leaf lies at
# most macro_share_um further than the nearest: in run R7's first tree step
# the buffers of bank 2 and bank 6 on one fifth-level net read 136 ps at
# bank 6's (129.6 ps with its driver at BUFx24) against the step's 120 ps,
# since the net then reached both banks. Bank 6's next free leaf lay 8 um
# further. Taking a free net at any distance sent two transposer banks to
# leaves 52 um away, whose own buffers then read 90 ps at the macros' clock
# pins against 60 ps; their shared nets had passed in run R6.
#
# A macro's buffer adds about macro_buffer_ff (its input and the short wire
# to it) to the net that it takes, and a net is taken only while that keeps
# it within the capacitance limit of the step's own check (clock_nets.tcl).
# In run R10's first tree step the tree builder's fifth-level net ahead of
# 18 leaves read about 59 fF, and the clock buffers of bank 0 and of the
# geometry table put it at 64.6 fF against 60 fF. Where no leaf's net has
# room, the nearest is taken and the step's check fails.
set macro_share_um 15
set ::macro_buffer_ff 3.0
set macro_index   0
set macro_buffers {}
set macro_nets    [dict create]
set ::macro_net_cap [dict create]
estimate_parasitics -placement
proc macro_net_room {net} {
  set name [$net getName]
  if {![dict exists $::macro_net_cap $name]} {
    dict set ::macro_net_cap $name [clock_net_capacitance $name]
  }
  set limit [dict get $::clock_net_limits capacitance_ff]
  return [expr {[dict get $::macro_net_cap $name] + $::macro_buffer_ff <= $limit}]
}
foreach entry $::sram_clocks {
  lassign $entry name root
  set all_leaves [cts_leaves $block $root]
  if {[llength $all_leaves] == 0} {
    utl::error FLW 941 "No leaf of the $root tree was found for $name."
  }
  set leaves {}
  foreach leaf $all_leaves {
    if {[macro_net_room [lindex $leaf 3]]} {
      lappend leaves $leaf
    }
  }
  if {[llength $leaves] == 0} {
    set leaves $all_leaves
  }
  set inst [$block findInst $name]
  set pin  [$inst findITerm clk]
  set box  [$pin getBBox]
  set x    [$box xMin]
  set y    [$box yMin]
  # The nearest leaf, and the nearest whose input net carries no macro yet
  set nearest {}
  set free    {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y input
    set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq {} || $here < [lindex $nearest 0]} {
      set nearest [list $here $leaf]
    }
    if {![dict exists $macro_nets [$input getName]] && ($free eq {} || $here < [lindex $free 0])} {
      set free [list $here $leaf]
    }
  }
  set chosen $nearest
  if {$free ne {} && [lindex $free 0] <= [lindex $nearest 0] + $macro_share_um * 1000} {
    set chosen $free
  }
  set best ""
  if {$chosen ne {}} {
    set distance [lindex $chosen 0]
    lassign [lindex $chosen 1] leaf_net leaf_x leaf_y best
    set leaf_at [list $leaf_x $leaf_y]
  }
  $pin connect $best
  dict set macro_nets [$best getName] $name
  if {[dict exists $::macro_net_cap [$best getName]]} {
    dict set ::macro_net_cap [$best getName] [expr {[dict get $::macro_net_cap [$best getName]] + $::macro_buffer_ff}]
  }
  lappend ::changed_clock_nets [$best getName]
  lappend macro_buffers [list $name $leaf_at]
  puts "Clock tree: $name on [$best getName], ahead of [$leaf_net getName], [expr {$distance / 1000.0}] um away"
}

# A macro clock pin is 25 fF. Hung straight on the net ahead of a leaf it
# slowed that net's other leaves by 60 to 100 ps, so a buffer beside the
# leaf drives it. A buffer whose leaf lies more than macro_reach_um from the
# macro's clock pin stands on the way to the pin, macro_reach_um from it:
# in run R10's first tree step the geometry table's leaf lay 32 um away and
# its buffer read 60.7 ps at the macro pin as a BUFx24 (limit 60 ps).
set macro_reach_um 20.0
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry name leaf_at
  lassign $leaf_at leaf_x leaf_y
  set box [[[$block findInst $name] findITerm clk] getBBox]
  set pin_x [$box xMin]
  set pin_y [$box yMin]
  set reach [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
  if {$reach > $macro_reach_um * 1000} {
    set share  [expr {$macro_reach_um * 1000 / double($reach)}]
    set leaf_x [expr {round($pin_x + ($leaf_x - $pin_x) * $share)}]
    set leaf_y [expr {round($pin_y + ($leaf_y - $pin_y) * $share)}]
    puts [format "Clock tree: %s's clock buffer %.1f um from its pin, %.1f um from its leaf" \
      $name $macro_reach_um [expr {$reach / 1000.0 - $macro_reach_um}]]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [get_pins $name/clk] \
    -location [list [expr {$leaf_x / 1000.0}] [expr {$leaf_y / 1000.0}]] \
    -buffer_name macro_clock_$macro_index -net_name macro_clock_net_$macro_index
  lappend ::changed_clock_nets [[[[$block findInst $name] findITerm clk] getNet] getName]
  incr macro_index
}
puts "Clock tree: $macro_index macro clock buffers"

# Core clock select, held firm during the tree build
foreach name {u_clocking.u_core_select.u_mux u_clocking.u_core_select.u_invert} {
  [$block findInst $name] setPlacementStatus PLACED
}

# ---- trunk driver beside the core clock select ------------------------------------
# The select's AO22x2 drove the trunk's first wire to the tree builder's
# wire buffer itself (17.7 fF, 108 ps slew, 51 ps on run R4's placement at
# the slow corner). A BUFx16f beside it drives that wire, and the AO22 sees
# one input pin.
set select_inst [$block findInst u_clocking.u_core_select.u_mux]
set trunk_net   [[$select_inst findITerm Y] getNet]
lassign [$select_inst getLocation] select_x select_y
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_SL -net [get_nets [$trunk_net getName]] \
  -location [list [expr {$select_x / 1000.0}] [expr {$select_y / 1000.0}]] \
  -buffer_name core_clock_trunk -net_name core_clock_trunk_net
lappend ::changed_clock_nets [$trunk_net getName]
foreach load [$trunk_net getITerms] {
  if {[$load isInputSignal]} {
    lappend ::changed_clock_nets [[[[$load getInst] findITerm Y] getNet] getName]
  }
}
puts "Clock tree: trunk driver BUFx16f beside the core clock select"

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
# Late branches of the core tree moved up
# ============================================================================
# Each clock gate whose registers arrive later than the earliest register
# plus the skew target takes its clock from a net further up its own path.
# It goes up far enough to remove its lateness, but never so far that its
# own earliest register would come before the tree's. Buffers left without
# a load are removed. Arrivals are the flow session's latest, derated, with
# placement parasitics, so only their differences are used. Leaf buffers
# are not moved: on run R4's placement each pass of leaf moves loaded the
# nets above them and made the latest register later (556 to 575 ps in the
# flow session), and run R4's tree step moved 65 leaves onto a few nets.
set skew_target 50.0

proc clock_pin_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc is_clock_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] && [$inst findITerm A] ne "NULL"}]
}

# Register clock pins below a net, through buffers and clock gates
proc register_sinks {net} {
  set sinks    {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach current $frontier {
      foreach load [$current getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst   [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[string match ICG* [$master getName]] || [is_clock_buffer $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[$master isSequential]} {
          lappend sinks "[$inst getName]/[[$load getMTerm] getName]"
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc sink_arrivals {names} {
  set values {}
  foreach name $names {
    set arrival [clock_pin_arrival [get_pins $name]]
    if {$arrival ne {}} {
      lappend values $arrival
    }
  }
  return $values
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets up the path of a clock pin, through buffers, each with the arrival
# at its driver's output
proc nets_above {iterm} {
  set result {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net   [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    set upper [driver_of $net]
    if {$upper eq "NULL"} {
      break
    }
    set arrival [clock_pin_arrival [get_pins "[[$upper getInst] getName]/[[$upper getMTerm] getName]"]]
    if {$arrival eq {}} {
      break
    }
    lappend result [list $net $arrival]
  }
  return $result
}

proc remove_idle_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf* [$inst getName]] && ![string match clkbuf* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        $iterm disconnect
        if {$pin_net ne "NULL" && [llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
          odb::dbNet_destroy $pin_net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
      set changed 1
    }
  }
  return $removed
}

proc core_arrivals {block} {
  set values {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set core 0
    foreach entry [get_property $pin clocks] {
      if {[get_name $entry] eq "core_clk_hi"} {
        set core 1
      }
    }
    if {$core} {
      set arrival [clock_pin_arrival $pin]
      if {$arrival ne {}} {
        lappend values $arrival
      }
    }
  }
  return $values
}

proc move_up_late {block kind limit earliest} {
  set moved 0
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$kind eq "gates"} {
      if {![string match ICG* [$master getName]]} {
        continue
      }
      set input  [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } else {
      if {![string match clkbuf_leaf_* [$inst getName]] || ![is_clock_buffer $inst]} {
        continue
      }
      set input  [$inst findITerm A]
      set output [$inst findITerm Y]
    }
    if {[string match u_clocking* [$inst getName]] || $input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set arrivals [sink_arrivals [register_sinks [$output getNet]]]
    if {[llength $arrivals] == 0} {
      continue
    }
    set latest  [tcl::mathfunc::max {*}$arrivals]
    set first   [tcl::mathfunc::min {*}$arrivals]
    set needed  [expr {$latest - $limit}]
    set allowed [expr {$first - $earliest}]
    if {$needed <= 5.0} {
      continue
    }
    set here [clock_pin_arrival [get_pins "[$inst getName]/[[$input getMTerm] getName]"]]
    if {$here eq {}} {
      continue
    }

    # The first net up that removes the lateness, else the furthest that
    # keeps the branch's own earliest register after the tree's earliest.
    # A net that took a branch in this pass takes no other, because its
    # arrivals are stale until the next pass. Without that, one pass of run
    # R4 moved 65 leaves onto a few nets and its latest register went from
    # 617.6 to 731.4 ps.
    set best {}
    foreach entry [nets_above $input] {
      lassign $entry net arrival
      set shift [expr {$here - $arrival}]
      if {$shift > $allowed || [dict exists $taken [$net getName]]} {
        break
      }
      set best $net
      if {$shift >= $needed} {
        break
      }
    }
    if {$best ne {}} {
      $input disconnect
      $input connect $best
      dict set taken [$best getName] 1
      lappend ::changed_clock_nets [$best getName]
      incr moved
    }
  }
  return $moved
}

# ---- clock of every register -------------------------------------------------
# Each register's clock source (the clocking cell above its buffers and
# gates) before the step's moves. No move may change it.
proc register_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {![string match u_clocking.* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach sink [register_sinks [$output getNet]] {
        dict lappend sources $sink [$inst getName]
      }
    }
  }
  return $sources
}
set sources_before [register_sources $block]

# ---- delay buffers of the tree builder removed --------------------------------------
# The tree builder balances the gates' tree and the register tree with
# delay buffers ahead of both: on run R4's placement 4 buffers (65 ps)
# ahead of the register tree's root and up to 5 (90 ps) ahead of the gates,
# so both kinds of branch arrive late. Every delay buffer goes, its loads
# joining its input net. Keeping the last buffer of each chain left run R5's
# tree at 353.9 to 509.5 ps at the slow corner before routing; removing all
# of them gave 313.9 to 429.7 ps on the same placement. The wires that the
# buffers drove are repeated below where they are too long, and the branches
# are balanced by stronger clock gates (cts_pre.tcl) and a buffer ahead of
# the early branches.
proc chain_head {inst} {
  if {![string match delaybuf_* [$inst getName]] || ![is_clock_buffer $inst]} {
    return 0
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    return 0
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set chain_buffers 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![chain_head $inst]} {
      continue
    }
    set input_net  [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input_net
      }
    }
    lappend ::changed_clock_nets [$input_net getName]
    remove_idle_buffers $block
    incr chain_buffers
    set changed 1
    break
  }
}
puts "Clock tree: $chain_buffers delay buffers of the tree builder bypassed and removed"

# ---- buffers stacked at one place ----------------------------------------------
# The tree builder and the wire repair leave buffers in a chain at one
# place. On run R7's tree the register tree's root buffer drove one more
# root buffer 0.3 um away (16.6 ps at the slow corner, routed), each gate
# drove one buffer beside it ahead of its leaves (16 to 18 ps), and on the
# gate tree of tree trial T1 with the split gates (flow/gate_split.tcl,
# runs/tree_trials.rst) three BUFx12f stood at one point ahead of a 48 um
# wire to the westmost gates (74 ps). A buffer of the core tree whose
# input net carries no other load and is driven by a BUFx12f or larger, or
# by a gate, within stack_um of it is removed, and the driver takes its
# loads. The delay and balance buffers that this step adds itself are kept.
# The limits of every net so changed are checked at the end of the step.
# On run R9's placement the wire repair left two BUFx16f 3.4 um apart on
# the gate tree's west branch ahead of eight leaves, 20 ps before the
# ingress registers, the latest of the tree (tree trials T17 and T18), so
# the distance is 5 um.
set stack_um 5.0
# Buffers of the core tree: those below the core clock select, through
# buffers and clock gates
proc core_tree_buffers {block} {
  set buffers [dict create]
  set nets [list [[[$block findInst u_clocking.u_core_select.u_mux] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match ICG* $master]} {
        continue
      }
      if {[dict exists $buffers [$inst getName]]} {
        continue
      }
      if {[string match BUF* $master]} {
        dict set buffers [$inst getName] 1
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $buffers
}

proc collapse_stacked_repeaters {block distance_um} {
  set dbu [$block getDbUnitsPerMicron]
  set tree [core_tree_buffers $block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $tree $name] || [regexp {^(early_clock_delay|macro_clock|core_clock_trunk|apb_clock_delay)} $name]} {
        continue
      }
      set input  [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL" || [llength [$input getITerms]] != 2} {
        continue
      }
      set driver {}
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq {} || ![regexp {^(BUFx12f|BUFx16f|BUFx24|ICGx4)_} [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [$driver getLocation] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $distance_um * $dbu} {
        continue
      }
      # The loads move to the input net, and the repeater and its net go
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
      lappend ::changed_clock_nets [$input getName]
      incr removed
      set changed 1
    }
  }
  return $removed
}
puts "Clock tree: [collapse_stacked_repeaters $block $stack_um] stacked buffers removed"

# The first driver above a net that is not a buffer: a clock gate, the core
# clock select or the trunk's head
proc tree_head {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# ---- clock gates on their nearest leaf ------------------------------------------
# The tree builder clusters the gates in fours within 40 um, and tree
# trial T2 with the split gates left one gate 51 um from its leaf, 32 ps
# after the other gates of that leaf, where another leaf lay 20 um from
# it. Each core gate whose leaf lies more than gate_leaf_um further than the
# nearest leaf of the gate tree moves to the nearest, while that leaf drives
# fewer than gate_leaf_fanout gates. Only a leaf of the gate's own tree is
# taken: in run R13 the APB side had a clock gate of its own, and a core
# gate moved onto its pclk leaf.
set gate_leaf_um     15.0
set gate_leaf_fanout 6
proc gates_on_nearest_leaf {block margin_um fanout_limit} {
  set dbu [$block getDbUnitsPerMicron]
  # Leaves: clock buffers that drive a core gate
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocking.* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [[$iterm getInst] getName] [list $net [tree_head $net]]
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocking.* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![dict exists $leaves [$driver getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set here [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set head [lindex [dict get $leaves [$driver getName]] 1]
    set best {}
    dict for {name entry} $leaves {
      lassign $entry leaf_net leaf_head
      if {$leaf_head ne $head || $head eq {}} {
        continue
      }
      set leaf [$block findInst $name]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $leaf_net]
      }
    }
    if {$best eq {}} {
      continue
    }
    lassign $best distance leaf_net
    if {$here - $distance <= $margin_um * $dbu} {
      continue
    }
    set gates 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr gates
      }
    }
    if {$gates >= $fanout_limit} {
      continue
    }
    $pin disconnect
    $pin connect $leaf_net
    lappend ::changed_clock_nets [$net getName] [$leaf_net getName]
    puts [format "Clock tree: gate %s from a leaf %.1f um away to one %.1f um away" \
      [$inst getName] [expr {$here / double($dbu)}] [expr {$distance / double($dbu)}]]
    incr moved
  }
  return $moved
}
puts "Clock tree: [gates_on_nearest_leaf $block $gate_leaf_um $gate_leaf_fanout] clock gates moved to their nearest leaf"

# ---- far registers on their nearest leaf ----------------------------------------
# The tree builder's clusters can take a register far from the rest: run R9
# hung two lane 3 registers at x = 135 um on a leaf buffer at (98, 75), 37 um
# away. The router laid that leaf on M2 and M3 (leaves take the signal
# layers), and sign-off read 103.9 ps of clock slew at those two pins at
# the typical corner against 60 ps, where the placement estimate of the
# slow corner had given 31.9 ps. A register whose clock pin lies more than
# far_sink_um from its leaf buffer moves to the nearest leaf buffer of the
# same tree (buffers alone between it and the same gate or root) that lies
# at least far_sink_gain_um nearer and drives fewer than 32 pins.
set far_sink_um      20.0
set far_sink_gain_um 5.0
proc far_registers_on_nearest_leaf {block far_um gain_um} {
  set dbu [$block getDbUnitsPerMicron]
  # Leaf buffers by the head of their tree: buffers that drive a register
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set registers 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] && [[$load getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set head [tree_head $net]
    if {$head ne {}} {
      dict lappend leaves $head $inst
    }
  }
  set moved 0
  dict for {head buffers} $leaves {
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      lassign [[$buffer findITerm Y] getAvgXY] ok driver_x driver_y
      foreach load [$net getITerms] {
        set inst   [$load getInst]
        set master [$inst getMaster]
        if {![$load isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]] || [[$load getMTerm] getName] ne "CLK"} {
          continue
        }
        lassign [$load getAvgXY] ok x y
        set here [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$here <= $far_um * $dbu} {
          continue
        }
        set best {}
        foreach other $buffers {
          if {$other eq $buffer} {
            continue
          }
          set other_net [[$other findITerm Y] getNet]
          if {[llength [$other_net getITerms]] > 32} {
            continue
          }
          lassign [[$other findITerm Y] getAvgXY] ok other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $other_net]
          }
        }
        if {$best eq {} || $here - [lindex $best 0] < $gain_um * $dbu} {
          continue
        }
        lassign $best distance other_net
        $load disconnect
        $load connect $other_net
        lappend ::changed_clock_nets [$net getName] [$other_net getName]
        puts [format "Clock tree: register %s from a leaf %.1f um away to one %.1f um away" \
          [$inst getName] [expr {$here / double($dbu)}] [expr {$distance / double($dbu)}]]
        incr moved
      }
    }
  }
  return $moved
}
puts "Clock tree: [far_registers_on_nearest_leaf $block $far_sink_um $far_sink_gain_um] registers moved to their nearest leaf"

# ---- tree buffers across a macro -----------------------------------------------
# The tree builder places its branch points without regard to the SRAMs and
# legalises a buffer that falls on one to the nearer edge. Run R13 put
# clkbuf_3_0_0 and clkbuf_5_6__f on the east edge of bank 1 with their
# loads west of it, both nets below the bank's top. The router took both
# over the bank's top rather than across it on M6: sign-off read 27.7 ps
# and 66.2 ps on the two nets, where the placement estimate gave 6.0 and
# 12.0, and the registers behind both were the latest of the tree (388.4 ps
# at the slow corner, against 380). Here a wire between two points that lie
# on either side of a macro, both below its top, counts the way over the
# top (or under the bottom, if shorter) on top of its length.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc box_detour {box ax ay bx by} {
  lassign $box x0 y0 x1 y1
  if {min($ax, $bx) >= $x0 || max($ax, $bx) <= $x1} {
    return 0
  }
  if {max($ay, $by) >= $y1 || min($ay, $by) <= $y0} {
    return 0
  }
  return [expr {2 * min($y1 - max($ay, $by), min($ay, $by) - $y0)}]
}
proc macro_detour {ax ay bx by} {
  set detour 0
  foreach box $::macro_boxes {
    set detour [expr {max($detour, [box_detour $box $ax $ay $bx $by])}]
  }
  return $detour
}
proc route_distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by) + [macro_detour $ax $ay $bx $by]}]
}

# A branch buffer (one that drives other tree buffers) that the legaliser
# left within cross_edge_um of a macro's side, with every load across that
# macro, moves to the macro's other side at the same height or to just
# above its top, whichever gives the shorter longest wire from its driver
# to any of its loads, if that is at least cross_gain_um shorter than now.
# The step's closing detailed placement legalises it. Other crossings are
# left as they are: the router takes most of them straight over the macro
# (run R13: clkbuf_5_22__f's net across bank 7 read 6.6 ps routed and 7.5
# estimated, clkbuf_5_0__f's across bank 4 19.2 and 19.9).
set cross_edge_um   3.0
set cross_gain_um   15.0
set cross_margin_um 1.0
proc branch_buffers_across_macros {block edge_um gain_um margin_um} {
  set dbu    [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set edge   [expr {round($edge_um * $dbu)}]
  set moved  0
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]] || ![is_clock_buffer $inst]} {
      continue
    }
    set input  [$inst findITerm A]
    set output [$inst findITerm Y]
    if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$input getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set loads {}
    set branch 0
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] ok load_x load_y
      lappend loads [list $load_x $load_y]
      if {[is_clock_buffer [$load getInst]]} {
        set branch 1
      }
    }
    if {!$branch || [llength $loads] == 0} {
      continue
    }
    set box [$inst getBBox]
    set inst_x [$box xMin]
    set inst_y [$box yMin]
    set width  [$box getDX]
    lassign [$input getAvgXY] ok in_x in_y
    lassign [$output getAvgXY] ok out_x out_y
    # The macro beside the buffer whose far side holds every load
    set beside {}
    foreach macro $::macro_boxes {
      lassign $macro x0 y0 x1 y1
      if {$inst_y < $y0 || $inst_y > $y1} {
        continue
      }
      if {abs($inst_x + $width - $x0) > $edge && abs($inst_x - $x1) > $edge} {
        continue
      }
      set across 1
      foreach point $loads {
        lassign $point px py
        if {[box_detour $macro $out_x $out_y $px $py] == 0} {
          set across 0
        }
      }
      if {$across} {
        set beside $macro
      }
    }
    if {$beside eq {}} {
      continue
    }
    # Pin offsets from the cell's origin, so that a move keeps them
    set cost_at [longest_wire $driver_x $driver_y $loads \
      [expr {$in_x - $inst_x}] [expr {$in_y - $inst_y}] [expr {$out_x - $inst_x}] [expr {$out_y - $inst_y}]]
    set now [{*}$cost_at $inst_x $inst_y]
    lassign $beside x0 y0 x1 y1
    set best {}
    foreach candidate [list \
        [list $inst_x [expr {$y1 + $margin}]] \
        [list [expr {$x0 - $margin - $width}] $inst_y] \
        [list [expr {$x1 + $margin}] $inst_y]] {
      lassign $candidate cx cy
      # Never onto another macro
      set free 1
      foreach other $::macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$cx + $width > $ox0 && $cx < $ox1 && $cy >= $oy0 && $cy < $oy1} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      set cost [{*}$cost_at $cx $cy]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $cx $cy]
      }
    }
    if {$best eq {} || $now - [lindex $best 0] < $gain_um * $dbu} {
      continue
    }
    lassign $best cost cx cy
    $inst setLocation $cx $cy
    lappend ::changed_clock_nets [[$input getNet] getName] [[$output getNet] getName]
    puts [format "Clock tree: %s from (%.1f, %.1f) to (%.1f, %.1f), longest wire %.1f to %.1f um" \
      [$inst getName] [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] \
      [expr {$now / double($dbu)}] [expr {$cost / double($dbu)}]]
    incr moved
  }
  return $moved
}
# The longest wire through a buffer at (x, y): from its driver to its input
# and on from its output to the farthest load
proc longest_wire {driver_x driver_y loads in_dx in_dy out_dx out_dy} {
  return [list apply {{driver_x driver_y loads in_dx in_dy out_dx out_dy x y} {
    set in_x  [expr {$x + $in_dx}]
    set in_y  [expr {$y + $in_dy}]
    set out_x [expr {$x + $out_dx}]
    set out_y [expr {$y + $out_dy}]
    set far 0
    foreach point $loads {
      lassign $point px py
      set far [expr {max($far, [route_distance $out_x $out_y $px $py])}]
    }
    return [expr {[route_distance $driver_x $driver_y $in_x $in_y] + $far}]
  }} $driver_x $driver_y $loads $in_dx $in_dy $out_dx $out_dy]
}
puts "Clock tree: [branch_buffers_across_macros $block $cross_edge_um $cross_gain_um $cross_margin_um] branch buffers moved off a macro crossing"

# ---- far leaves on their nearest branch -----------------------------------------
# The tree builder's upper clusters can take a leaf buffer far from the
# rest of its branch. Run R10 hung lane 3's leaf at (143, 54) on a
# fifth-level buffer at (91, 60), 57 um away, whose other loads lay north
# of it: the router took that wire north and east (about 110 um on M4 and
# M5), and sign-off read 45.7 ps from the buffer's output to the leaf where
# the placement estimate had given 10.1 ps. Its registers were the latest
# of the core tree (384.2 ps at the slow corner, against 380 ps). Three
# leaves 50 to 53 um from another fifth-level buffer read 14 to 17 ps over
# their estimate in the same way. A leaf buffer whose input lies more than
# far_leaf_um from its driver, counted with the way round a macro that
# the wire would cross (see above), moves to the nearest buffer of the same tree
# that drives leaves, if that lies at least far_leaf_gain_um nearer, drives
# fewer than far_leaf_fanout loads and keeps its capacitance within the
# limit with the leaf's pin and wire. A move that makes the leaf's latest
# register later in this session's estimate goes back; one off a macro
# crossing, only if it makes that register more than far_leaf_cross_ps
# later. Most crossings are routed straight over the macro on M6 (run R13:
# see above), so a move that costs more than that is not taken. The gate
# tree's leaves, which drive clock gates, are left as they are: its sinks
# were not the late ones (363.7 ps at most on run R10).
set far_leaf_um      45.0
set far_leaf_gain_um 15.0
set far_leaf_fanout  16
set far_leaf_cross_ps 10.0
# A leaf's load on its new net: the BUFx12f input and a wire at the signal
# layers' 0.19 fF/um or less
set far_leaf_pin_ff  2.0
set far_leaf_wire_ff 0.19
proc latest_register_below {net} {
  # Arrivals are read from the timer's last search, so one is run first
  sta::worst_slack_cmd max
  set arrivals [sink_arrivals [register_sinks $net]]
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [tcl::mathfunc::max {*}$arrivals]
}
proc far_leaves_on_nearest_branch {block far_um gain_um fanout_limit pin_ff wire_ff cross_ps} {
  set dbu [$block getDbUnitsPerMicron]
  set limit_cap [dict get $::clock_net_limits capacitance_ff]
  # Branches by the head of their tree: buffers that drive a leaf buffer
  set branches [dict create]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || ![is_clock_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    # Leaves of registers only: the gate tree's leaves drive clock gates
    set registers 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      continue
    }
    lappend leaves $inst
    set head [tree_head $net]
    if {$head ne {}} {
      dict set branches $head [$driver getInst] 1
    }
  }
  estimate_parasitics -placement
  set moved 0
  foreach leaf $leaves {
    set input [$leaf findITerm A]
    set net   [$input getNet]
    set driver [driver_of $net]
    set head  [tree_head $net]
    if {$head eq {} || ![dict exists $branches $head]} {
      continue
    }
    lassign [$input getAvgXY] ok x y
    lassign [$driver getAvgXY] ok driver_x driver_y
    set here [route_distance $x $y $driver_x $driver_y]
    if {$here <= $far_um * $dbu} {
      continue
    }
    set across [expr {[macro_detour $x $y $driver_x $driver_y] > 0}]
    # Candidates nearest first
    set candidates {}
    foreach other [dict keys [dict get $branches $head]] {
      if {$other eq [$driver getInst]} {
        continue
      }
      set output [$other findITerm Y]
      lassign [$output getAvgXY] ok other_x other_y
      set distance [route_distance $x $y $other_x $other_y]
      if {$here - $distance >= $gain_um * $dbu} {
        lappend candidates [list $distance [$output getNet]]
      }
    }
    set target {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance other_net
      if {[llength [$other_net getITerms]] - 1 >= $fanout_limit} {
        continue
      }
      set cap [expr {[clock_net_capacitance [$other_net getName]] + $pin_ff + $wire_ff * $distance / double($dbu)}]
      if {$cap <= $limit_cap} {
        set target $candidate
        break
      }
    }
    if {$target eq {}} {
      puts [format "Clock tree: leaf %s kept %.1f um from its driver, no branch of its tree lies %.1f um nearer with room" \
        [$leaf getName] [expr {$here / double($dbu)}] $gain_um]
      continue
    }
    lassign $target distance other_net
    set leaf_net [[$leaf findITerm Y] getNet]
    set before [latest_register_below $leaf_net]
    $input disconnect
    $input connect $other_net
    estimate_parasitics -placement
    set after [latest_register_below $leaf_net]
    # Off a macro crossing, whose delay the estimate may not see, a move
    # may make the leaf's registers up to far_leaf_cross_ps later
    set bound [expr {$before eq {} ? {} : ($across ? $before + $cross_ps : $before)}]
    if {$before ne {} && $after ne {} && $after > $bound} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      puts [format "Clock tree: leaf %s kept on its driver %.1f um away, the branch %.1f um away made its registers later (%.1f to %.1f ps)" \
        [$leaf getName] [expr {$here / double($dbu)}] [expr {$distance / double($dbu)}] $before $after]
      continue
    }
    lappend ::changed_clock_nets [$net getName] [$other_net getName]
    puts [format "Clock tree: leaf %s from a driver %.1f um away to one %.1f um away, latest register %.1f to %.1f ps" \
      [$leaf getName] [expr {$here / double($dbu)}] [expr {$distance / double($dbu)}] \
      [expr {$before eq {} ? 0.0 : $before}] [expr {$after eq {} ? 0.0 : $after}]]
    incr moved
  }
  return $moved
}
puts "Clock tree: [far_leaves_on_nearest_branch $block $far_leaf_um $far_leaf_gain_um $far_leaf_fanout $far_leaf_pin_ff $far_leaf_wire_ff $far_leaf_cross_ps] leaf buffers moved to their nearest branch"

# ---- rate mux sinks on the clock ports -----------------------------------------
# The mux's synchronizers took chains of up to 19 delay buffers (run R3),
# which balanced them against the whole core tree and crowded the west edge.
# Every path between them and the core is a crossing without a hold check,
# so every pin below the buffers of clk_hi and clk_lo takes the port's net.
set mux_sinks 0
foreach port {clk_hi clk_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set frontier [list $port_net]
  set pins     {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[is_clock_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend pins $load
        }
      }
    }
    set frontier $next
  }
  lappend ::changed_clock_nets [$port_net getName]
  foreach pin $pins {
    if {[$pin getNet] ne $port_net} {
      $pin disconnect
      $pin connect $port_net
      incr mux_sinks
    }
  }
}
foreach gate {u_gate_hi u_gate_lo} {
  set inst [$block findInst u_clocking.u_clock_mux.$gate.u_cell]
  if {$inst eq "NULL"} {
    utl::error FLW 949 "The rate mux's clock gate $gate is missing."
  }
  if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} {
    utl::error FLW 950 "The rate mux's clock gate $gate does not take its port's net."
  }
}
puts "Clock tree: $mux_sinks pins below clk_hi and clk_lo on their port's net, [remove_idle_buffers $block] idle buffers removed"
# The estimate of the leaf pass is stale once buffers are removed, and
# insert_buffer stops on it (EST-0104)
estimate_parasitics -placement

# The synchronizer flops of each side then take one buffer of their own
# beside the mux's gate, so that no clock port drives a register directly
# (sign-off's clocks check failed on run R5, where the port drove its 5
# flops). The gate itself stays on the port's net.
foreach port {clk_hi clk_lo} gate {u_gate_hi u_gate_lo} {
  set port_net [[$block findBTerm $port] getNet]
  set gate_inst [$block findInst u_clocking.u_clock_mux.$gate.u_cell]
  set flop_pins {}
  foreach load [$port_net getITerms] {
    if {[$load isInputSignal] && [$load getInst] ne $gate_inst} {
      lappend flop_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  if {[llength $flop_pins] == 0} {
    continue
  }
  lassign [$gate_inst getLocation] gate_x gate_y
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $flop_pins \
    -location [list [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}]] \
    -buffer_name ${port}_sync_clock -net_name ${port}_sync_clock_net
  lappend ::changed_clock_nets [$port_net getName]
  foreach load [$port_net getITerms] {
    set inst [$load getInst]
    if {$inst ne $gate_inst && [$load isInputSignal]} {
      lappend ::changed_clock_nets [[[$inst findITerm Y] getNet] getName]
    }
  }
  puts "Clock tree: [llength $flop_pins] synchronizer clock pins of $port behind one buffer"
}

# The gates and leaf buffers whose registers are the earliest of the tree
# each take one buffer ahead of them, which raises the tree's earliest
# arrival. On run R4 the earliest registers sat on a leaf, 121 ps before
# the latest.
estimate_parasitics -placement
set arrivals [core_arrivals $block]
set earliest [tcl::mathfunc::min {*}$arrivals]
set early_branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clocking* $name]} {
    set pins {CLK GCLK}
  } elseif {[string match clkbuf_leaf_* $name] && [is_clock_buffer $inst]} {
    set pins {A Y}
  } else {
    continue
  }
  lassign $pins input output
  set output [$inst findITerm $output]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set branch [sink_arrivals [register_sinks [$output getNet]]]
  if {[llength $branch] > 0 && [tcl::mathfunc::min {*}$branch] < $earliest + 10.0} {
    lappend early_branches [list $inst $input]
  }
}
set delayed 0
foreach entry $early_branches {
  lassign $entry inst input
  lassign [$inst getLocation] branch_x branch_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/$input] \
    -location [list [expr {$branch_x / 1000.0}] [expr {$branch_y / 1000.0}]] \
    -buffer_name early_clock_delay_$delayed -net_name early_clock_delay_net_$delayed
  # insert_buffer may number the names that it is given, so the new net and
  # the one above the new buffer are found from the branch's input pin.
  set new_net [[$inst findITerm $input] getNet]
  set buffer  [[driver_of $new_net] getInst]
  lappend ::changed_clock_nets [$new_net getName] [[[$buffer findITerm A] getNet] getName]
  incr delayed
}
puts [format "Clock tree: earliest core register at %.1f ps, %d clock gates and leaves delayed by a buffer" $earliest $delayed]

# No pass runs: on run R5's placement the gate moves made the latest
# register later in each pass (572.9 to 585.4 ps in the flow session), as
# the leaf moves had on run R4's. The procedure stays for trials.
foreach kind {} {
  estimate_parasitics -placement
  set arrivals [core_arrivals $block]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set limit    [expr {$earliest + $skew_target}]
  set moved    [move_up_late $block $kind $limit $earliest]
  set removed  [remove_idle_buffers $block]
  puts [format "Clock tree: core registers at %.1f to %.1f ps, %d %s moved up towards %.1f ps, %d idle buffers removed" \
    $earliest $latest $moved $kind $limit $removed]
}
estimate_parasitics -placement
set arrivals [core_arrivals $block]
puts [format "Clock tree: core registers at %.1f to %.1f ps after the moves" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# ============================================================================
# APB tree balanced with the core tree
# ============================================================================
# In test mode scan_clk runs both trees, and capture paths between the APB
# registers and the core cross from one tree to the other. The APB tree has
# about 200 sinks and the core tree about 9,000, so the APB registers would
# be clocked some 250 ps before the core's and every APB-to-core path would
# miss hold. A chain of buffers after the APB clock select brings the mean
# scan_clk arrival of the APB registers to that of the core registers, so
# that paths both ways see half the core tree's skew. In functional mode
# pclk is asynchronous to the core clocks and its port budgets count from the
# mean arrival, so the added latency costs nothing there.
#
# scan_clk reaches each select on its A2 input, and the tree after a select
# is shared by all of its clocks. A register's scan_clk arrival is therefore
# the arrival at A2, plus the select, plus the tree, which is the register's
# latest arrival less the latest arrival at the select's input.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    foreach entry [get_property $pin clocks] {
      if {[get_name $entry] eq $clock} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

proc latest_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    utl::error FLW 945 "No clock arrival at [get_full_name $pin]."
  }
  return [expr {[$path arrival] * 1e12}]
}

# Mean scan_clk arrival at the registers after a select
proc scan_arrival {select pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latest_arrival $pin]}]
  }
  set tree [expr {$sum / [llength $pins] - [latest_arrival [get_pins $select/B2]]}]
  return [expr {[latest_arrival [get_pins $select/A2]] + $tree}]
}

set core_select u_clocking.u_core_select.u_mux
set apb_select  u_clocking.u_apb_select.u_mux
estimate_parasitics -placement
set apb_pins  [clock_sinks pclk]
set core_pins [clock_sinks core_clk_hi]
set core_mean [scan_arrival $core_select $core_pins]
set apb_mean  [scan_arrival $apb_select $apb_pins]
puts [format "Clock tree: mean scan_clk arrival %.1f ps at %d core registers, %.1f ps at %d APB registers" \
  $core_mean [llength $core_pins] $apb_mean [llength $apb_pins]]

lassign [[$block findInst $apb_select] getLocation] select_x select_y
set apb_net [get_nets -of_objects [get_pins $apb_select/Y]]
set added   0

# Each new buffer goes between the select and the chain so far
proc add_delay {count} {
  upvar added added apb_net apb_net select_x select_x select_y select_y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net $apb_net \
      -location [list [expr {$select_x / 1000.0}] [expr {$select_y / 1000.0}]] \
      -buffer_name apb_clock_delay_$added -net_name apb_clock_delay_net_$added
    incr added
  }
  estimate_parasitics -placement
  # Arrivals are found again only on a full timing update
  report_worst_slack -max
}

# One buffer gives the step, the chain then grows by the estimated count
# and by single buffers until the APB mean reaches the core's.
if {$apb_mean < $core_mean} {
  set before $apb_mean
  add_delay 1
  set apb_mean [scan_arrival $apb_select $apb_pins]
  set step [expr {$apb_mean - $before}]
  if {$step <= 0} {
    utl::error FLW 948 "A delay buffer after the APB clock select adds no delay."
  }
  set count [expr {int(($core_mean - $apb_mean) / $step)}]
  if {$count > 0} {
    add_delay $count
    set apb_mean [scan_arrival $apb_select $apb_pins]
  }
}
while {$apb_mean < $core_mean} {
  if {$added >= 80} {
    utl::error FLW 947 "80 delay buffers leave the APB registers at $apb_mean ps, the core at $core_mean ps."
  }
  add_delay 1
  set apb_mean [scan_arrival $apb_select $apb_pins]
}
puts [format "Clock tree: %d delay buffers after the APB clock select, mean scan_clk arrival %.1f ps" $added $apb_mean]

# The nets of the APB chain, from the select down through its buffers
set chain_net [[[$block findInst $apb_select] findITerm Y] getNet]
while {$chain_net ne "NULL"} {
  lappend ::changed_clock_nets [$chain_net getName]
  set next "NULL"
  foreach load [$chain_net getITerms] {
    if {[$load isInputSignal] && [string match apb_clock_delay* [[$load getInst] getName]]} {
      set next [[[$load getInst] findITerm Y] getNet]
    }
  }
  set chain_net $next
}

# ============================================================================
# Changed clock nets within their limits
# ============================================================================
# Legalization after the tree moved some of its buffers away from their
# sinks (run R4's placement: 233 ps at a leaf beside the transposer banks,
# and 204 ps at a macro's clock buffer on run R5's). The resizer's default
# wire length follows Liberty's 320 ps slew limit and left those wires
# alone, so every clock wire longer than 60 um takes a repeater first. The
# resizer picks the smallest buffer that meets its own limit, which put a
# BUFx4f and a BUFx6f on run R5's trunk, so the repeaters are held to the
# tree's own sizes (BUFx12f and up).
estimate_parasitics -placement
set small_buffers [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_*}]
set_dont_use $small_buffers
repair_clock_nets -max_wire_length 60
unset_dont_use $small_buffers

puts "Clock tree: [collapse_stacked_repeaters $block $stack_um] stacked buffers removed after the wire repair"

# ---- repeaters stacked at a branching buffer -----------------------------------
# A wire repeater beside a buffer that drives other branches too adds its
# own delay to its branch: on the gate tree of tree trial T3 a BUFx12f
# 0.9 um from a tree buffer drove the 36 um wire to the north-east gates,
# 22 ps at the slow corner. Each such repeater is removed and
# its driver takes its loads, unless the driver's net then goes over
# stack_cap_ff or a load over its slew: 100 ps at a buffer, 50 ps at a gate
# or register. The repeater is then put back.
set stack_cap_ff 50.0
proc collapse_stacked_on_branches {block distance_um cap_limit} {
  set dbu  [$block getDbUnitsPerMicron]
  set tree [core_tree_buffers $block]
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $tree $name] || ![regexp {^(wire|max_length)} $name]} {
      continue
    }
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getITerms]] <= 2} {
      continue
    }
    set driver {}
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUFx12f|BUFx16f|BUFx24)_} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $distance_um * $dbu} {
      continue
    }
    set master      [$inst getMaster]
    set output_name [$output getName]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbNet_destroy $output
    odb::dbInst_destroy $inst
    estimate_parasitics -placement
    set ok [expr {[clock_net_capacitance [$input getName]] <= $cap_limit}]
    foreach pin [get_pins -quiet -of_objects [get_nets [$input getName]] -filter "direction==input"] {
      set cell  [get_property [get_cells -of_objects $pin] ref_name]
      set limit [expr {[string match BUF* $cell] ? 100.0 : 50.0}]
      if {[get_property $pin slew_max] > $limit} {
        set ok 0
      }
    }
    if {$ok} {
      lappend ::changed_clock_nets [$input getName]
      incr removed
      continue
    }
    # Put back
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    puts "Clock tree: repeater $name kept, its driver would be over a limit"
  }
  estimate_parasitics -placement
  return $removed
}
puts "Clock tree: [collapse_stacked_on_branches $block $stack_um $stack_cap_ff] repeaters at branching buffers removed"

# ---- the trunk's repeaters, fewest and evenly spaced -----------------------------
# The trunk runs from the driver beside the core clock select, by the west
# edge, to the first buffer that drives more than one load, by the tree's
# roots near the core's middle. The two wire repairs left three repeaters
# on it, 47.6, 42.8 and 22.8 um apart on run R11's tree: the tree builder's
# own repair had placed one and the step's 60 um repair two more beside it.
# Every core sink pays for each repeater on the trunk. The chain keeps the
# fewest repeaters that hold every wire within the repair's 60 um, the first
# of them kept and placed evenly along the chain, and the rest removed. On
# tree trial T23's tree this took the registers' root 11 ps earlier in the
# placement estimate, at every core sink alike.
set trunk_wire_um 60.0
proc trunk_chain {block} {
  set select [$block findInst u_clocking.u_core_select.u_mux]
  set net [[$select findITerm Y] getNet]
  set chain {}
  # The trunk driver, then each repeater whose output drives one load
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_clock_buffer $inst]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}
proc thin_trunk {block wire_um} {
  set dbu [$block getDbUnitsPerMicron]
  set chain [trunk_chain $block]
  # chain: the trunk driver, the repeaters, and last the branching buffer
  if {[llength $chain] < 3} {
    return 0
  }
  set head [lindex $chain 0]
  set tail [lindex $chain end]
  set repeaters [lrange $chain 1 end-1]
  lassign [[$head findITerm Y] getAvgXY] ok head_x head_y
  lassign [[$tail findITerm A] getAvgXY] ok tail_x tail_y
  set length [expr {abs($tail_x - $head_x) + abs($tail_y - $head_y)}]
  set needed [expr {max(0, int(ceil($length / ($wire_um * $dbu))) - 1)}]
  if {$needed >= [llength $repeaters]} {
    return 0
  }
  set kept    [lrange $repeaters 0 [expr {$needed - 1}]]
  set removed [lrange $repeaters $needed end]
  # The last kept stage (or the driver) takes the branching buffer directly
  set last [expr {$needed > 0 ? [lindex $kept end] : $head}]
  set tail_input [$tail findITerm A]
  set old_net [$tail_input getNet]
  lappend ::changed_clock_nets [[[$last findITerm Y] getNet] getName]
  $tail_input disconnect
  $tail_input connect [[$last findITerm Y] getNet]
  foreach inst $removed {
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      $iterm disconnect
      if {$pin_net ne "NULL" && [llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        odb::dbNet_destroy $pin_net
      }
    }
    puts "Clock tree: trunk repeater [$inst getName] removed"
    odb::dbInst_destroy $inst
  }
  # The kept repeaters evenly along the straight line from driver to tail
  set index 1
  foreach inst $kept {
    set share [expr {$index / double($needed + 1)}]
    set x [expr {round($head_x + ($tail_x - $head_x) * $share)}]
    set y [expr {round($head_y + ($tail_y - $head_y) * $share)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::changed_clock_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    puts [format "Clock tree: trunk repeater %s placed at (%.1f, %.1f) um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  lappend ::changed_clock_nets [[[$head findITerm Y] getNet] getName]
  puts [format "Clock tree: trunk of %.1f um with %d repeaters, was %d" [expr {$length / double($dbu)}] $needed [llength $repeaters]]
  return [llength $removed]
}
puts "Clock tree: [thin_trunk $block $trunk_wire_um] trunk repeaters removed"

# ---- clock buffers at the tree's threshold voltage ---------------------------
# The tree builder places SLVT buffers only (CTS_ARGS), but the wire repair
# takes the resizer's choice, which on run R10 put two LVT BUFx12f on the
# trunk and one on the gate tree: on R10's routed database, the same buffers
# at SLVT took every core sink 7.2 ps earlier at the slow corner (384.2 to
# 377.0 ps at lane 3). Every buffer below the core and APB clock selects
# takes its SLVT twin, which has the same footprint and pins.
proc clock_buffers_to_slvt {block} {
  set swapped 0
  set frontier {}
  foreach name {u_clocking.u_core_select.u_mux u_clocking.u_apb_select.u_mux} {
    lappend frontier [[[$block findInst $name] findITerm Y] getNet]
  }
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[is_clock_buffer $inst]} {
          if {[regexp {^(BUF[A-Za-z0-9]+)_ASAP7_75t_(L|R)$} $master -> size flavor]} {
            set twin [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
            if {$twin eq "NULL"} {
              utl::error FLW 970 "No SLVT twin of $master for clock buffer [$inst getName]."
            }
            $inst swapMaster $twin
            lappend ::changed_clock_nets [$net getName] [[[$inst findITerm Y] getNet] getName]
            puts "Clock tree: clock buffer [$inst getName] from $master to ${size}_ASAP7_75t_SL"
            incr swapped
          }
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        }
      }
    }
    set frontier $next
  }
  return $swapped
}
puts "Clock tree: [clock_buffers_to_slvt $block] clock buffers to SLVT"

# ---- macro clock buffers ahead of wire repeaters -------------------------------
# On run R7 two transposer banks took their clock from a wire repeater that
# the wire repair had put ahead of their macro clock buffers, and were the
# latest sinks of the core tree (393.0 and 395.0 ps, routed, slow corner),
# 23 ps after the other macros. A macro clock buffer whose input net is
# driven by a wire repeater takes the repeater's input net instead, unless
# that net then goes over stack_cap_ff or a load over its slew (the step's
# 120 ps at a buffer, 50 ps at a gate or register); it goes back otherwise.
proc macro_buffers_ahead {block cap_limit} {
  set moved 0
  # The latest macro first, by its clock pin, since a move loads the net
  # above and two macros can share a repeater
  set order {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_* [$inst getName]]} {
      continue
    }
    set arrival 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set here [clock_pin_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        if {$here ne {}} {
          set arrival [expr {max($arrival, $here)}]
        }
      }
    }
    lappend order [list $arrival $inst]
  }
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set inst [lindex $entry 1]
    set pin [$inst findITerm A]
    set net [$pin getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(wire|max_length)} [$driver getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $upper
    estimate_parasitics -placement
    set cap  [clock_net_capacitance [$upper getName]]
    set ok   [expr {$cap <= $cap_limit}]
    set slew 0.0
    foreach load [get_pins -quiet -of_objects [get_nets [$upper getName]] -filter "direction==input"] {
      set cell  [get_property [get_cells -of_objects $load] ref_name]
      set limit [expr {[string match BUF* $cell] ? 120.0 : 50.0}]
      set slew  [expr {max($slew, [get_property $load slew_max])}]
      if {[get_property $load slew_max] > $limit} {
        set ok 0
      }
    }
    if {$ok} {
      lappend ::changed_clock_nets [$upper getName] [$net getName] [[[$inst findITerm Y] getNet] getName]
      puts "Clock tree: macro clock buffer [$inst getName] ahead of [$driver getName]"
      incr moved
    } else {
      $pin disconnect
      $pin connect $net
      puts [format "Clock tree: macro clock buffer %s kept behind %s, a limit would be broken (%.1f fF, worst load slew %.1f ps)" [$inst getName] [$driver getName] $cap $slew]
    }
  }
  # A repeater left without a load goes
  set removed [remove_idle_buffers $block]
  estimate_parasitics -placement
  return [list $moved $removed]
}
lassign [macro_buffers_ahead $block $stack_cap_ff] moved removed
puts "Clock tree: $moved macro clock buffers moved ahead of wire repeaters, $removed idle buffers removed"
estimate_parasitics -placement
size_up_slow_clock_drivers $::changed_clock_nets
if {[check_clock_nets tree $::changed_clock_nets] > 0} {
  utl::error FLW 961 "A clock net that this step changed is over its fanout, capacitance or slew limit."
}
set sources_after [register_sources $block]
set moved_sources {}
dict for {sink before} $sources_before {
  if {![dict exists $sources_after $sink] || [lsort [dict get $sources_after $sink]] ne [lsort $before]} {
    lappend moved_sources $sink
  }
}
puts "Clock tree: [dict size $sources_before] registers, [llength $moved_sources] on another clock source than before the step"
if {[llength $moved_sources] > 0 || [dict size $sources_after] != [dict size $sources_before]} {
  utl::error FLW 971 "The step moved registers to another clock source: [lrange $moved_sources 0 4]"
}

# The tree before repair, for its own analysis
write_db $::env(RESULTS_DIR)/4_0_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_0_tree.sdc

# A trial of the tree alone stops here
if {[info exists ::env(TREE_ONLY)] && $::env(TREE_ONLY)} {
  return
}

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
