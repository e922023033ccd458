# ============================================================================
# gather_depth.tcl : register stages from lane coordinates to tap registers
# ============================================================================
# Input GATHER_ODB. Exit code 1 on any failed target.

# ============================================================================
# Targets
# ============================================================================
set cycle_limit      4
set source_pattern   {(^|\.)g0_u\[[0-9]+\]_reg$}
set tap_pattern      {(^|\.)g3_taps\[[0-9]+\]_reg$}
set bank_pattern     {(^|\.)u_banks\.u_bank_[0-7]\.u_macro$}

# ============================================================================
# Reporting
# ============================================================================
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
    puts "GATHER-DEPTH FAIL ($failures)"
    exit 1
  }
  puts "GATHER-DEPTH PASS"
  exit 0
}

# ============================================================================
# Database
# ============================================================================
if {![info exists ::env(GATHER_ODB)] || ![file exists $::env(GATHER_ODB)]} {
  report 0 inputs "GATHER_ODB is not set or names no file"
  finish
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GATHER_ODB)
if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
  report 0 inputs "$::env(GATHER_ODB) holds no design"
  finish
}
set block [[$db getChip] getBlock]

proc plain {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ============================================================================
# Stages
# ============================================================================
# A register is a sequential cell with a D pin, and its stage input is D
# alone, so the scan path through SI never counts. A macro is a stage whose
# inputs are all its pins except the clock. Clock gates end the walk.
proc stage_inputs {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" &&
          [[$iterm getMTerm] getName] ne "clk"} {
        lappend inputs $iterm
      }
    }
    return $inputs
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    return {}
  }
  return [list $data]
}

proc is_stage {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [expr {[$master isSequential] && [$inst findITerm D] ne "NULL"}]
}

# ============================================================================
# Walk
# ============================================================================
# Backward from the tap registers, one stage a level. Each level walks the
# combinational fan-in of the stage inputs found on the level before, and
# every stage that it meets is one cycle further from the taps. A stage keeps
# the first, shortest count, so feedback loops end the walk.
set taps    {}
set sources {}
set banks   {}

foreach inst [$block getInsts] {
  set name [plain $inst]
  if {[regexp $tap_pattern $name] && [is_stage $inst]} {
    lappend taps $inst
  } elseif {[regexp $source_pattern $name] && [is_stage $inst]} {
    lappend sources $inst
  } elseif {[regexp $bank_pattern $name] && [[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
puts "INFO stages: [llength $sources] coordinate registers, [llength $taps] tap registers, [llength $banks] bank macros"
if {[llength $sources] == 0 || [llength $taps] == 0 || [llength $banks] == 0} {
  report 0 names "coordinate registers, tap registers or bank macros not found"
  finish
}

proc fan_in {stage level} {
  global cycles toward visited
  set found {}
  set pending [stage_inputs $stage]
  while {[llength $pending] > 0} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_stage $inst]} {
        if {![dict exists $cycles $inst]} {
          dict set cycles $inst [expr {$level + 1}]
          dict set toward $inst $stage
          lappend found $inst
        }
        continue
      }
      if {[[$inst getMaster] isSequential] || [dict exists $visited $inst]} {
        continue
      }
      dict set visited $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $found
}

# Counts of every stage from the start stages, which sit at the given level.
# The walk runs until no stage is left, so a coordinate bit that it never
# meets has no path to the taps at all.
proc walk {start level} {
  global cycles toward visited
  set cycles  [dict create]
  set toward  [dict create]
  set visited [dict create]
  foreach stage $start {
    dict set cycles $stage $level
  }
  set frontier $start
  for {} {[llength $frontier] > 0} {incr level} {
    set next {}
    foreach stage $frontier {
      lappend next {*}[fan_in $stage $level]
    }
    set frontier $next
  }
}

proc chain {inst} {
  global toward
  set names [list [plain $inst]]
  while {[dict exists $toward $inst]} {
    set inst [dict get $toward $inst]
    lappend names [plain $inst]
  }
  return [join $names " -> "]
}

# ============================================================================
# Bank read
# ============================================================================
# The read of G2 to G3 is one cycle, so every rd_out bit of a bank reaches
# tap registers alone, with no register between.
proc fan_out {iterm} {
  set stages  [dict create]
  set visited [dict create]
  set pending [list $iterm]
  while {[llength $pending] > 0} {
    set pending [lassign $pending output]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_stage $inst]} {
        dict set stages $inst 1
        continue
      }
      if {[[$inst getMaster] isSequential] || [dict exists $visited $inst]} {
        continue
      }
      dict set visited $inst 1
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal]} {
          lappend pending $next
        }
      }
    }
  }
  return [dict keys $stages]
}

set tap_set [dict create]
foreach tap $taps {
  dict set tap_set $tap 1
}
set read_bits 0
set late_bits {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set stages [fan_out $iterm]
    set others {}
    set reached 0
    foreach stage $stages {
      if {[dict exists $tap_set $stage]} {
        incr reached
      } else {
        lappend others [plain $stage]
      }
    }
    if {$reached > 0 && [llength $others] == 0} {
      incr read_bits
    } else {
      lappend late_bits "[plain $bank]/[[$iterm getMTerm] getName] to $reached taps and [llength $others] other stages [lrange $others 0 1]"
    }
  }
}
report [expr {$read_bits > 0 && [llength $late_bits] == 0}] bank_read \
  "$read_bits read bits of [llength $banks] banks reach tap registers alone, [llength $late_bits] others [lrange $late_bits 0 2]"

# ============================================================================
# Coordinate to taps
# ============================================================================
walk $taps 0

# Fraction bits feed the lanes past the gather, so only the column bits
# reach the taps.
set reaching {}
set deepest  {}
set depth    -1
foreach source $sources {
  if {![dict exists $cycles $source]} {
    continue
  }
  set count [dict get $cycles $source]
  lappend reaching $count
  if {$count > $depth} {
    set depth   $count
    set deepest $source
  }
}
set histogram [dict create]
foreach count [lsort -integer $reaching] {
  dict incr histogram $count
}
set spread {}
dict for {count number} $histogram {
  lappend spread "$number in $count"
}
puts "INFO coordinates: [llength $reaching] of [llength $sources] coordinate registers reach the taps ([join $spread {, }])"
if {$deepest eq {}} {
  report 0 gather_cycles "no coordinate register reaches a tap register"
  finish
}
puts "INFO path: [chain $deepest]"
report [expr {$depth <= $cycle_limit}] gather_cycles \
  "[plain $deepest] to the tap registers in $depth cycles, limit $cycle_limit"

# ---- through the bank read ---------------------------------------------------------
# The same walk from the banks, one cycle before the taps, gives the window
# address path of the column bits.
walk $banks 1
set depth   -1
set deepest {}
foreach source $sources {
  if {[dict exists $cycles $source] && [dict get $cycles $source] > $depth} {
    set depth   [dict get $cycles $source]
    set deepest $source
  }
}
if {$deepest eq {}} {
  report 0 read_cycles "no coordinate register reaches a bank"
  finish
}
puts "INFO path: [chain $deepest] -> tap registers"
report [expr {$depth <= $cycle_limit}] read_cycles \
  "[plain $deepest] through the bank read to the tap registers in $depth cycles, limit $cycle_limit"

finish
