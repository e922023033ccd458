# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================
# OpenROAD's own scan insertion adds no lockup latch and crashes on ASAP7, so
# the flow swaps and stitches by database edits. Hooks are sourced inside a
# procedure, so the shared settings live in the scan namespace.
namespace eval scan {
  variable chains      16
  variable pattern     {^(DFFHQN)(x[0-9])_ASAP7_75t_(L|R|SL)$}
  variable scan_cell   SDFH
  variable lockup      DLLx1_ASAP7_75t_L
  variable output_gate AND2x2_ASAP7_75t_L

  # Flops left off the chains, each with its reason
  variable excluded {
    {u_clocking.u_clock_mux.*}  "clock mux control runs on clk_hi and clk_lo, which shift leaves still"
    {hi_on_reg}                 "clock mux control runs on clk_hi, which shift leaves still"
    {lo_on_reg}                 "clock mux control runs on clk_lo, which shift leaves still"
    {*capture*_reg}             "synchronizer first stages feed only their second stage"
    {*capture_reg}              "synchronizer first stages feed only their second stage"
    {apb_rst_reg}               "APB reset synchronizer, which must not reset the APB flops while shifting"
    {core_rst_first_reg}        "core reset synchronizer, which must not reset the core while shifting"
    {core_rst_reg}              "core reset delay flop, which must not reset the core while shifting"
  }

  # Clock roots of the two shift domains, both on scan_clk in test mode
  variable domains {core_clk core apb_clk apb}
}

# ---- helpers ---------------------------------------------------------------
proc scan::block {} {
  return [ord::get_db_block]
}

proc scan::reason {name} {
  variable excluded
  foreach {glob why} $excluded {
    if {[string match $glob $name]} {
      return $why
    }
  }
  return ""
}

# Clock root of a sequential cell, through the clock gates
proc scan::domain {inst} {
  variable domains
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set name [$net getName]
    if {[dict exists $domains $name]} {
      return [dict get $domains $name]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

proc scan::port_net {name} {
  set bterm [[scan::block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan::block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove cells whose outputs drive nothing, such as tie cells set free here
proc scan::sweep_ties {cells} {
  set removed 0
  foreach inst [lsort -unique $cells] {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        } else {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Remove the cells of a net that no longer drives anything, and their
# inputs' drivers in turn
proc scan::sweep_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set removed 0
  set inputs  {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set outputs 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs > 0 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input [lsort -unique $inputs] {
    incr removed [scan::sweep_dead $input]
  }
  return $removed
}

# Disconnect a pin and return the cell that drove its net, if a tie cell
proc scan::free_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  $iterm disconnect
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# ============================================================================
# Swap
# ============================================================================
# The scan flop has the plain flop's D, CLK and QN, and QN = !D while SE is
# low. A new instance takes the old one's name, so registers keep their
# names for the equivalence proofs.
proc scan::swap {} {
  variable pattern
  variable scan_cell
  set block    [scan::block]
  set db       [ord::get_db]
  set scan_en  [scan::port_net scan_en]
  set swapped  0
  set left_off [dict create]
  set ties     {}

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $master -> base drive flavor]} {
      continue
    }
    set name [$inst getName]
    set why  [scan::reason $name]
    if {$why eq "" && [scan::domain $inst] eq ""} {
      set why "clock root is neither core_clk nor apb_clk"
    }
    if {$why ne ""} {
      dict set left_off $name $why
      continue
    }

    set new_master [$db findMaster ${scan_cell}${drive}_ASAP7_75t_$flavor]
    if {$new_master eq "NULL"} {
      utl::error FLW 931 "No scan flop ${scan_cell}${drive}_ASAP7_75t_$flavor for $name."
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    $inst rename ${name}__plain
    set scan_inst [odb::dbInst_create $block $new_master $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    incr swapped
  }

  # The clock gates open while shifting, apart from the clock mux's own
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clocking.* [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    lappend ties {*}[scan::free_pin $pin]
    $pin connect $scan_en
  }
  set swept [scan::sweep_ties $ties]

  puts "Scan swap: $swapped flops swapped, [dict size $left_off] left off, $swept tie cells removed"
  dict for {name why} $left_off {
    puts "Scan swap: left off $name ($why)"
  }
}

# ============================================================================
# Stitch
# ============================================================================
# Sixteen chains from the west edge, where the scan pins are. The flops are
# cut into 16 bands by height, and each chain runs east along the lower half
# of its band and back west along the upper half. The APB flops lead the
# chain of the band at their height, with a lockup latch on the APB clock
# before the core flops, so that a later core clock cannot take their bit
# in the same edge. Each scan_in and scan_out passes an AND gate with
# test_mode.
proc scan::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan::stitch {chain_file} {
  variable chains
  variable scan_cell
  variable lockup
  variable output_gate
  set block     [scan::block]
  set db        [ord::get_db]
  set test_mode [scan::port_net test_mode]

  # ---- scan flops by domain ----------------------------------------------------
  set core {}
  set apb  {}
  foreach inst [$block getInsts] {
    if {![string match ${scan_cell}* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [scan::location $inst] x y
    set entry [list $inst $x $y]
    switch [scan::domain $inst] {
      core    { lappend core $entry }
      apb     { lappend apb  $entry }
      default { utl::error FLW 932 "Scan flop [$inst getName] has no shift domain." }
    }
  }
  set total [expr {[llength $core] + [llength $apb]}]
  set share [expr {int(ceil(double($total) / $chains))}]

  # ---- bands -------------------------------------------------------------------
  set core [lsort -real -index 2 $core]
  set apb  [lsort -real -index 1 $apb]
  set apb_y [lindex [lsort -real [lmap entry $apb {lindex $entry 2}]] [expr {[llength $apb] / 2}]]
  set rank 0
  foreach entry $core {
    if {[lindex $entry 2] >= $apb_y} {
      break
    }
    incr rank
  }
  set apb_chain [expr {min($chains - 1, $rank / $share)}]

  set order {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size $share
    if {$chain == $apb_chain} {
      set size [expr {$share - [llength $apb]}]
    }
    if {$chain == $chains - 1} {
      set band [lrange $core $start end]
    } else {
      set band [lrange $core $start [expr {$start + $size - 1}]]
    }
    incr start $size

    # East along the lower half, west along the upper half
    set half  [expr {[llength $band] / 2}]
    set lower [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set members {}
    if {$chain == $apb_chain} {
      set members [lmap entry $apb {list [lindex $entry 0] flop}]
      lappend members [list "" lockup]
    }
    foreach entry [concat $lower $upper] {
      lappend members [list [lindex $entry 0] flop]
    }
    lappend order $members
  }

  # ---- old chain wiring off ----------------------------------------------------
  set swept 0
  foreach entry [concat $core $apb] {
    [[lindex $entry 0] findITerm SI] disconnect
  }
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set net [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm scan_out\[$chain\]]
    set net   [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    $bterm disconnect
    incr swept [scan::sweep_dead $net]
  }

  # ---- new chains ----------------------------------------------------------------
  set file [open $chain_file w]
  puts $file "chain\tposition\tinstance\tcell\tinverting"
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    # Outside test mode the first flop reads a low, as the RTL leaves
    # scan_in unread
    set gate [$block findInst scan_in_gate_$chain]
    if {$gate eq "NULL"} {
      set gate [odb::dbInst_create $block [$db findMaster $output_gate] scan_in_gate_$chain]
      [$gate findITerm A] connect [scan::port_net scan_in\[$chain\]]
      [$gate findITerm B] connect $test_mode
      [$gate findITerm Y] connect [odb::dbNet_create $block scan_in_gate_${chain}_y]
    }
    lassign [scan::location [lindex $members 0 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set previous [[$gate findITerm Y] getNet]
    set position 0
    set flops    0
    set members  [lindex $order $chain]
    foreach member $members {
      lassign $member inst kind
      if {$kind eq "lockup"} {
        set apb_last [lindex $members [expr {$position - 1}] 0]
        set inst [odb::dbInst_create $block [$db findMaster $lockup] scan_lockup_$chain]
        [$inst findITerm CLK] connect [[$apb_last findITerm CLK] getNet]
        [$inst findITerm D] connect $previous
        set net [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$inst findITerm Q] connect $net
        lassign [scan::location $apb_last] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set previous $net
        puts $file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t0"
      } else {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan_q]
          [$inst findITerm QN] connect $previous
        }
        incr flops
        puts $file "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\t1"
      }
      incr position
    }
    # Outside test mode the output stays low, as the RTL ties it
    set gate [odb::dbInst_create $block [$db findMaster $output_gate] scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    set net [odb::dbNet_create $block scan_out_gate_${chain}_y]
    [$gate findITerm Y] connect $net
    lassign [scan::location [lindex $members end 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$block findBTerm scan_out\[$chain\]] connect $net
    lappend lengths $flops
  }
  close $file

  puts "Scan stitch: $total flops in $chains chains, lengths $lengths, APB flops lead chain $apb_chain, $swept dead cells removed"
}
