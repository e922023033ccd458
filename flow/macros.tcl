# ============================================================================
# macros.tcl : macro placement, halos and channel blockages
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---- lookup ------------------------------------------------------------------
# Macro by the end of its instance path
proc find_macro {path} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {/ .} [$inst getName]]
    if {[string match "*[string map {/ .} $path]" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "Macro $path matches [llength $found] instances."
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc macro_height {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Lower left corner in um, then fixed
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Sizes
# ============================================================================
# Every macro has its pins on its left edge (M4). In a facing pair the west
# macro is mirrored (MY), so both pin edges face the channel between them.
set channel_width 14.0
set mouth_depth   6.0
set halo_width    $::env(MACRO_ROWS_HALO_X)

# The gap between the two pairs of one row parity holds that parity's tap
# selects and tap registers, about 580 um2 of cells. The global placer
# also counts the channel mouths' blockages, about 740 um2, against each
# region and stops above 100%, so the gap is 20 um wide.
set parity_gap    20.0

# ============================================================================
# Reassembly banks
# ============================================================================
# Bank = slot*4 + row parity*2 + group parity. A pair holds slot 0 (west) and
# slot 1 (east) of one row and group parity, so its channel serves one window
# bank of both slots. Even-row pairs first from the west edge, then odd-row
# pairs, all flush with the south edge, with a gap between the two pairs of
# each row parity.
set parity_pairs {
  {{0 4} {1 5}}
  {{2 6} {3 7}}
}

set x        $core_left
set channels {}
set gaps     {}
foreach pairs $parity_pairs {
  foreach pair $pairs {
    if {$pair ne [lindex $pairs 0]} {
      lappend gaps [list $x [expr {$x + $parity_gap}]]
      set x [expr {$x + $parity_gap}]
    }

    lassign $pair west_bank east_bank
    set west [find_macro u_banks/u_bank_$west_bank/u_macro]
    set east [find_macro u_banks/u_bank_$east_bank/u_macro]

    place_at $west $x $core_bottom MY
    set channel_left  [expr {$x + [macro_width $west]}]
    set channel_right [expr {$channel_left + $channel_width}]
    place_at $east $channel_right $core_bottom R0

    lappend channels [list $channel_left $channel_right [expr {$core_bottom + [macro_height $east]}]]
    set x [expr {$channel_right + [macro_width $east]}]
  }
}
set banks_right $x

# ============================================================================
# Transposer banks
# ============================================================================
# One pair for each half, stacked against the east edge. Abutted, the lower
# macro's M4 obstruction came within spacing of the upper macro's lowest
# pin (run R3), so the pairs stand 2.16 um apart, on the row and M4 grids.
set transposer_pairs {
  {0 1}
  {2 3}
}
set stack_gap 2.16

set y $core_bottom
foreach pair $transposer_pairs {
  lassign $pair west_bank east_bank
  set west [find_macro u_transposer/u_tp_bank_$west_bank/u_macro]
  set east [find_macro u_transposer/u_tp_bank_$east_bank/u_macro]

  if {$y > $core_bottom} {
    set y [expr {$y + $stack_gap}]
  }
  set east_x       [expr {$core_right - [macro_width $east]}]
  set channel_left [expr {$east_x - $channel_width}]
  place_at $east $east_x $y R0
  place_at $west [expr {$channel_left - [macro_width $west]}] $y MY

  set y [expr {$y + [macro_height $east]}]
}
lappend channels [list $channel_left [expr {$channel_left + $channel_width}] $y]

# ============================================================================
# Geometry table
# ============================================================================
# West edge, beside the APB pins, pins facing the core
set table    [find_macro u_core_regs/u_geometry_table/u_macro]
set bank_top [expr {$core_bottom + [macro_height [find_macro u_banks/u_bank_0/u_macro]]}]
set table_y  [expr {($bank_top + $core_top - [macro_height $table]) / 2.0}]
place_at $table $core_left $table_y MY

# ============================================================================
# Channel mouths
# ============================================================================
# Each channel keeps its pair's first-level tap selects. A soft blockage over
# the top of the channel and just above it keeps the mouth free for the wires
# that leave it, which would otherwise overflow there.
foreach channel $channels {
  lassign $channel left right top
  create_blockage -soft -region [list \
    [expr {$left + $halo_width}]  [expr {$top - $mouth_depth}] \
    [expr {$right - $halo_width}] [expr {$top + $mouth_depth}]]
}

# ============================================================================
# Tap select regions
# ============================================================================
# The bank read is one cycle with at most five gates from rd_out to a tap
# register. Each rd_out feeds a slot select, which drives the tap selects of
# all lanes for its row parity. The slot selects, the tap selects and the
# tap registers are fenced into the gap between the parity's two pairs, and
# tap_select.tcl packs them into bit slices after global placement. The read
# data crosses one macro to reach the gap, and the macros' view gives rd_out
# one delay at any load. The cells are found by walking forward from every
# bank's rd_out to the first registers. A register or buffer joins them only
# if it drives nothing else.
proc tap_select_cells {banks} {
  set slot_selects {}
  foreach bank $banks {
    set macro [find_macro u_banks/u_bank_$bank/u_macro]
    foreach iterm [$macro getITerms] {
      if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          dict set slot_selects [$load getInst] 1
        }
      }
    }
  }

  # Selects and tap registers behind the slot selects
  set cells    [dict create]
  set frontier [dict keys $slot_selects]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {[$load isInputSignal] && ![dict exists $cells $cell] && ![dict exists $slot_selects $cell]} {
            dict set cells $cell 1
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }

  # Registers, and the buffers behind them, that drive nothing else
  set cells    [dict merge $cells $slot_selects]
  set frontier [dict keys $cells]
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set cell [$driver getInst]
        if {[dict exists $cells $cell] || [[$cell getMaster] isBlock]} {
          continue
        }
        set own 1
        foreach output [$cell getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $cells [$load getInst]]} {
              set own 0
            }
          }
        }
        if {$own} {
          dict set cells $cell 1
          lappend next $cell
        }
      }
    }
    set frontier $next
  }
  return [dict keys $cells]
}

foreach parity {even odd} banks {{0 1 4 5} {2 3 6 7}} gap $gaps {
  lassign $gap gap_left gap_right
  set region [odb::dbRegion_create $block tap_select_$parity]
  odb::dbBox_create $region \
    [expr {round(($gap_left + $halo_width) * $dbu)}]  [expr {round($core_bottom * $dbu)}] \
    [expr {round(($gap_right - $halo_width) * $dbu)}] [expr {round($bank_top * $dbu)}]
  set group [odb::dbGroup_create $region tap_select_$parity]

  set cells [tap_select_cells $banks]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Tap select region %s: %d cells between x = %.2f and %.2f um" \
    $parity [llength $cells] $gap_left $gap_right]
}

puts "Macros placed: bank row ends at x = $banks_right um, channel width $channel_width um"
