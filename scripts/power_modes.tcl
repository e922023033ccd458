# ============================================================================
# power_modes.tcl : power of one rate mode by class, typical corner
# ============================================================================
set classes {clock register logic hold macro}

proc fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

proc milliwatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {POWER_ODB POWER_LIBRARIES POWER_MACRO_LIBRARIES POWER_MODE POWER_SAIF POWER_SCOPE
              POWER_MACRO_MW POWER_HOLD_PREFIX POWER_TABLE POWER_SCRATCH CONSTRAINTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    fail "$name is not set"
  }
}
set mode $::env(POWER_MODE)
set sdc  [file join $::env(CONSTRAINTS_DIR) $mode.sdc]
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : {}}]
foreach file [concat [list $::env(POWER_ODB) $::env(POWER_SAIF) $sdc] $spef $::env(POWER_LIBRARIES) \
                $::env(POWER_MACRO_LIBRARIES)] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}
set macro_mw [dict create {*}$::env(POWER_MACRO_MW)]

# ============================================================================
# Design, corner and parasitics
# ============================================================================
suppress_message STA 1212
foreach library $::env(POWER_LIBRARIES) {
  read_liberty $library
}

# OpenSTA drops the annotated activity of a pin that a clocked arc drives, so
# the macros' read data would not switch at all. Each macro is read from a
# copy whose clocked arcs are made combinational.
file mkdir $::env(POWER_SCRATCH)
foreach library $::env(POWER_MACRO_LIBRARIES) {
  set handle [open $library]
  set text   [read $handle]
  close $handle
  set arcs [regsub -all {timing_type\s*:\s*"?(rising|falling)_edge"?} $text {timing_type : combinational} text]
  if {$arcs == 0} {
    fail "$library has no clocked arc"
  }
  set copy [file join $::env(POWER_SCRATCH) [file tail $library]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  read_liberty $copy
}
read_db $::env(POWER_ODB)
set block [ord::get_db_block]

if {$spef ne {}} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  source [file join [file dirname [file normalize [info script]]] .. flow set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ============================================================================
# Mode constraints
# ============================================================================
# The mode's SDC is read as before the tree, so that its port delays name no
# reference pin: the timer crashes after such a delay is removed. The clock
# ports are kept for the tree below. The clocks themselves are then deleted,
# because OpenSTA runs every pin of a clock network at the SDC's rate,
# ungated, even where the workload annotates it. The case analysis and the
# port drivers and loads of the mode stay.
set ::clock_tree_built 0
read_sdc $sdc

set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
}
if {[llength $clock_ports] == 0} {
  fail "$sdc defines no clock on a port"
}
unset_input_delay [all_inputs]
unset_output_delay [all_outputs]
delete_generated_clock [all_clocks]
delete_clock [all_clocks]

# ============================================================================
# Activity
# ============================================================================
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

set origins [dict create]
set pins 0
set unannotated {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || [get_property $pin direction] eq "internal"} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {saif constant} && [llength $unannotated] < 5} {
    lappend unannotated [get_full_name $pin]
  }
  incr pins
}
set annotated 0
foreach origin {saif constant} {
  if {[dict exists $origins $origin]} {
    incr annotated [dict get $origins $origin]
  }
}
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "POWER activity %s: %d pins, %.2f%% from the workload or constant (%s)" \
  $mode $pins $annotated_pct [join [lmap {origin count} $origins {list $origin $count}] ", "]]
if {[llength $unannotated] > 0} {
  puts "POWER activity $mode: not annotated, for example [join $unannotated {, }]"
}
if {$annotated_pct < 95.0} {
  fail [format "only %.2f%% of the pins have the workload's activity" $annotated_pct]
}

# ============================================================================
# Clock tree
# ============================================================================
# Every cell reached from a clock port through buffers, inverters, the mux
# gates and the clock gates' clock pins. A register clock pin or a macro ends
# a branch. A sequential cell reached on another pin also ends it, and is
# counted apart, because a clock net would then carry data.
set tree      [dict create]
set data_pins 0
set frontier  {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port has no net"
  }
  lappend frontier [$bterm getNet]
}
set seen [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst   [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set gate [string match ICG* [$master getName]]
      if {[$master isSequential] && !$gate} {
        if {[[$load getMTerm] getName] ne "CLK"} {
          incr data_pins
        }
        continue
      }
      if {$gate && [[$load getMTerm] getName] ne "CLK"} {
        incr data_pins
        continue
      }
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
set families [dict create]
dict for {name flag} $tree {
  regexp {^[A-Z]+[0-9]*} [[[$block findInst $name] getMaster] getName] family
  dict incr families $family
}
puts "POWER tree $mode: [dict size $tree] cells from [join $clock_ports {, }] ([join [lmap {family number} $families {list $family $number}] {, }]), $data_pins clock net loads on data pins"

# ============================================================================
# Classes
# ============================================================================
set hold_prefix $::env(POWER_HOLD_PREFIX)
set hold_name   "^${hold_prefix}\[0-9\]+\$"
set count [dict create]
set power [dict create]
foreach class [concat $classes physical] {
  dict set count $class 0
  foreach part {internal switching leakage added} {
    dict set power $class $part 0.0
  }
}
set macro_masters [dict create]
set tree_holds 0
set scene [sta::cmd_scene]

foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name    [$db_inst getName]
  set master  [$db_inst getMaster]
  set cell    [get_property $inst liberty_cell]
  if {[$master isBlock]} {
    set class macro
    dict incr macro_masters [$master getName]
  } elseif {$cell eq {} || $cell eq "NULL"} {
    set class physical
  } elseif {[dict exists $tree $name]} {
    set class clock
    if {[regexp $hold_name $name]} {
      incr tree_holds
    }
  } elseif {[regexp $hold_name $name]} {
    set class hold
  } elseif {[$master isSequential]} {
    set class register
  } else {
    set class logic
  }
  dict incr count $class

  lassign [sta::instance_power $inst $scene] internal switching leakage
  foreach part {internal switching leakage} value [list $internal $switching $leakage] {
    dict set power $class $part [expr {[dict get $power $class $part] + $value}]
  }
  if {$class eq "macro"} {
    set added [expr {[dict exists $macro_mw [$master getName]] ? [dict get $macro_mw [$master getName]] / 1e3 : 0.0}]
    dict set power macro added [expr {[dict get $power macro added] + $added}]
  }
}

# ============================================================================
# Checks
# ============================================================================
foreach class $classes {
  if {[dict get $count $class] == 0} {
    fail "the $class class holds no cell in mode $mode, so its match is wrong"
  }
}
dict for {master mw} $macro_mw {
  if {![dict exists $macro_masters $master]} {
    fail "the database has no $master, which the macro figures name"
  }
}
dict for {master copies} $macro_masters {
  if {![dict exists $macro_mw $master]} {
    fail "no macro figure for $master ($copies placed)"
  }
}
set physical_power 0.0
foreach part {internal switching leakage} {
  set physical_power [expr {$physical_power + [dict get $power physical $part]}]
}
if {$physical_power != 0.0} {
  fail "cells without a class draw [milliwatts $physical_power] mW"
}
set design_total [lindex [sta::design_power $scene] 3]
set class_total 0.0
foreach class [concat $classes physical] {
  foreach part {internal switching leakage} {
    set class_total [expr {$class_total + [dict get $power $class $part]}]
  }
}
if {abs($class_total - $design_total) > 1e-3 * $design_total} {
  fail "the classes sum to [milliwatts $class_total] mW, the design to [milliwatts $design_total] mW"
}
if {$tree_holds > 0} {
  puts "POWER NOTE $mode: $tree_holds cells named $hold_prefix<N> lie in the clock tree and count there"
}

# ============================================================================
# Table
# ============================================================================
set table [open $::env(POWER_TABLE) w]
puts $table [join {mode class cells internal_mw switching_mw leakage_mw macro_figure_mw total_mw} \t]
set total 0.0
foreach class $classes {
  set parts {}
  set sum 0.0
  foreach part {internal switching leakage added} {
    set value [dict get $power $class $part]
    lappend parts [milliwatts $value]
    set sum [expr {$sum + $value}]
  }
  set total [expr {$total + $sum}]
  puts $table [join [concat $mode $class [dict get $count $class] $parts [milliwatts $sum]] \t]
  puts [format "POWER %s %-8s %6d cells %10s mW" $mode $class [dict get $count $class] [milliwatts $sum]]
}
close $table

puts "POWER $mode parasitics: $parasitics"
puts "POWER $mode activity: $::env(POWER_SAIF)"
puts "POWER $mode physical cells without power: [dict get $count physical]"
report_power
puts "POWER MODE $mode PASS total [milliwatts $total] mW"
