# ============================================================================
# check_floorplan.tcl : placed design against the floorplan targets
# ============================================================================
# Inputs PLACED_ODB and FLOW_CONFIG, and FLOORPLAN_ODB (default: beside the
# placed database). Exit code 1 on any failed target.

# ============================================================================
# Targets
# ============================================================================
set utilization_target    53.0
set utilization_tolerance 1.0
set aspect_target         2.0
set aspect_tolerance      0.1
set channel_target        14.0
set channel_tolerance     0.5
set mouth_blockages       5
set slvt_limit            28.0
set gather_gates          5
set top_signal_layer      M7
set supply_layer          M9
set north_layers          {M5 M7}
set west_layers           {M4 M6}

# Orientation of each macro, by the end of its instance name.
set orientations {
  u_banks.u_bank_0.u_macro                MY
  u_banks.u_bank_1.u_macro                MY
  u_banks.u_bank_2.u_macro                MY
  u_banks.u_bank_3.u_macro                MY
  u_banks.u_bank_4.u_macro                R0
  u_banks.u_bank_5.u_macro                R0
  u_banks.u_bank_6.u_macro                R0
  u_banks.u_bank_7.u_macro                R0
  u_transposer.u_tp_bank_0.u_macro        MY
  u_transposer.u_tp_bank_1.u_macro        R0
  u_transposer.u_tp_bank_2.u_macro        MY
  u_transposer.u_tp_bank_3.u_macro        R0
  u_core_regs.u_geometry_table.u_macro    MY
}

# Facing pairs from west to east: even-row pairs, odd-row pairs, then the
# transposer halves, which stack in one column 2.16 um apart.
set bank_pairs       {{0 4} {1 5} {2 6} {3 7}}
set transposer_pairs {{0 1} {2 3}}
set stack_gap        2.16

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
    puts "FLOORPLAN FAIL ($failures)"
    exit 1
  }
  puts "FLOORPLAN PASS"
  exit 0
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# ============================================================================
# Inputs
# ============================================================================
foreach name {PLACED_ODB FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    report 0 inputs "$name is not set or names no file"
    finish
  }
}
set placed_odb $::env(PLACED_ODB)
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set floorplan_odb $::env(FLOORPLAN_ODB)
} else {
  set floorplan_odb [file join [file dirname $placed_odb] 2_floorplan.odb]
}
if {![file exists $floorplan_odb]} {
  report 0 inputs "no floorplan database $floorplan_odb"
  finish
}

# ---- flow settings -------------------------------------------------------------
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config

foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $key]} {
    report 0 settings "$key is not set in $::env(FLOW_CONFIG)"
    finish
  }
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# ---- databases -----------------------------------------------------------------
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    report 0 inputs "$path holds no design"
    finish
  }
  return [[$db getChip] getBlock]
}

set floorplan [open_block $floorplan_odb]
set block     [open_block $placed_odb]
set tech      [[$block getDataBase] getTech]
set dbu       [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ============================================================================
# Outline
# ============================================================================
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] outline \
  [format "die %.2f x %.2f um, aspect %.3f, target %.1f +- %.1f" \
    [um [$die dx]] [um [$die dy]] $aspect $aspect_target $aspect_tolerance]

# ============================================================================
# Utilization at floorplan
# ============================================================================
# Cells, taps and macros over the core, before placement adds its buffers.
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {[um [$floorplan_core dx]] * [um [$floorplan_core dy]]}]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
report [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.2f%% at floorplan (%.0f of %.0f um2), target %.1f +- %.1f" \
    $utilization $used $core_area $utilization_target $utilization_tolerance]

set placed_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_used [expr {$placed_used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO utilization after placement %.2f%%" [expr {100.0 * $placed_used / $core_area}]]

# ============================================================================
# Threshold voltages
# ============================================================================
# Share of the logic cells, taps and end caps aside
set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
report [expr {$slvt_share <= $slvt_limit}] slvt_share \
  [format "%.1f%% of %d cells are SLVT, limit %.0f%%" $slvt_share $cells $slvt_limit]

# ============================================================================
# Macros
# ============================================================================
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {/ .} [$inst getName]] $inst
  }
}

proc macro {path} {
  global macros
  set found {}
  dict for {name inst} $macros {
    if {[string match "*$path" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    report 0 macro_names "$path matches [llength $found] macros"
    finish
  }
  return [lindex $found 0]
}

report [expr {[dict size $macros] == [dict size $orientations]}] macro_count \
  "[dict size $macros] macros, [dict size $orientations] planned"

# ---- status, outline and overlaps ----------------------------------------------
set grid [$tech getManufacturingGrid]
set boxes {}
dict for {path orientation} $orientations {
  set inst   [macro $path]
  set box    [$inst getBBox]
  set status [$inst getPlacementStatus]
  report [expr {$status in {FIRM LOCKED COVER}}] macro_fixed "$path is $status"
  report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] macro_inside \
    [format "%s at (%.3f %.3f) (%.3f %.3f)" $path [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]]]
  report [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] macro_grid \
    "$path on the [um $grid] um manufacturing grid"
  report [expr {[$inst getOrient] eq $orientation}] macro_orientation \
    "$path is [$inst getOrient], planned $orientation"
  lappend boxes [list $path $box]
}

set overlaps {}
for {set first 0} {$first < [llength $boxes]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
    lassign [lindex $boxes $first]  name_a a
    lassign [lindex $boxes $second] name_b b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "$name_a/$name_b"
    }
  }
}
report [expr {[llength $overlaps] == 0}] macro_overlap "overlapping macros: [llength $overlaps] $overlaps"

# ---- south edge and facing pairs ---------------------------------------------------
proc flush_south {path} {
  global core
  set box [[macro $path] getBBox]
  report [expr {[$box yMin] == [$core yMin]}] macro_south_edge \
    [format "%s bottom at %.3f um, core edge at %.3f um" $path [um [$box yMin]] [um [$core yMin]]]
}

# A facing pair: west macro mirrored, pins on its east edge; east macro upright,
# pins on its west edge; a channel of the target width between them.
proc facing_pair {west_path east_path} {
  global channel_target channel_tolerance
  set west [[macro $west_path] getBBox]
  set east [[macro $east_path] getBBox]
  set channel [um [expr {[$east xMin] - [$west xMax]}]]
  report [expr {abs($channel - $channel_target) <= $channel_tolerance &&
                [$west yMin] == [$east yMin]}] channel \
    [format "%s and %s face a %.3f um channel, target %.1f +- %.1f" \
      $west_path $east_path $channel $channel_target $channel_tolerance]
  return [list [$west xMin] [$east xMax] [$west xMax] [$east xMin] [$east yMax]]
}

set previous_right [$core xMin]
set channels {}
foreach pair $bank_pairs {
  lassign $pair west_bank east_bank
  set west_path u_banks.u_bank_$west_bank.u_macro
  set east_path u_banks.u_bank_$east_bank.u_macro
  flush_south $west_path
  flush_south $east_path
  lassign [facing_pair $west_path $east_path] left right channel_left channel_right top
  report [expr {$left >= $previous_right}] pair_order \
    [format "pair %s starts at %.3f um, after %.3f um" $pair [um $left] [um $previous_right]]
  lappend channels [list $channel_left $channel_right $top]
  set previous_right $right
}

set column {}
foreach pair $transposer_pairs {
  lassign $pair west_bank east_bank
  set west_path u_transposer.u_tp_bank_$west_bank.u_macro
  set east_path u_transposer.u_tp_bank_$east_bank.u_macro
  lassign [facing_pair $west_path $east_path] left right channel_left channel_right top
  report [expr {$left >= $previous_right}] pair_order \
    [format "transposer pair %s starts at %.3f um, east of the banks" $pair [um $left]]
  lappend column [list $left $top [[macro $west_path] getBBox]]
}
flush_south u_transposer.u_tp_bank_0.u_macro
flush_south u_transposer.u_tp_bank_1.u_macro
lassign [lindex $column 0] lower_left lower_top
lassign [lindex $column 1] upper_left upper_top upper_box
set gap [um [expr {[$upper_box yMin] - $lower_top}]]
report [expr {$lower_left == $upper_left && abs($gap - $stack_gap) < 0.001}] transposer_stack \
  [format "transposer pairs stacked in one column, %.3f um apart (%.2f um)" $gap $stack_gap]
lappend channels [list $channel_left $channel_right $upper_top]

set table [[macro u_core_regs.u_geometry_table.u_macro] getBBox]
report [expr {[$table xMin] == [$core xMin]}] table_west_edge \
  [format "geometry table at x = %.3f um, core edge at %.3f um" [um [$table xMin]] [um [$core xMin]]]

# ---- halos -----------------------------------------------------------------------
# No standard cell within the halo of a macro.
set intruders 0
set example {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach entry $boxes {
    set macro_box [lindex $entry 1]
    if {[$box xMin] < [$macro_box xMax] + round($halo_x * $dbu) &&
        [$box xMax] > [$macro_box xMin] - round($halo_x * $dbu) &&
        [$box yMin] < [$macro_box yMax] + round($halo_y * $dbu) &&
        [$box yMax] > [$macro_box yMin] - round($halo_y * $dbu)} {
      incr intruders
      if {$example eq {}} {
        set example "[$inst getName] by [lindex $entry 0]"
      }
    }
  }
}
report [expr {$intruders == 0}] macro_halo \
  "$intruders cells within the $halo_x x $halo_y um halo $example"

# ---- channel mouths ------------------------------------------------------------------
set covered 0
foreach channel $channels {
  lassign $channel left right top
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] >= $left && [$box xMax] <= $right &&
        [$box yMin] < $top && [$box yMax] > $top} {
      incr covered
      break
    }
  }
}
report [expr {$covered == [llength $channels] && $covered == $mouth_blockages}] channel_mouths \
  "$covered of [llength $channels] channel mouths under a soft blockage"

# ============================================================================
# Bank read
# ============================================================================
# Longest chain of cells, buffers included, from a bank's rd_out to a
# register, found by walking each register's data cone back to the banks.
set depth [dict create]

proc net_depth {net} {
  global depth
  if {[dict exists $depth $net]} {
    return [dict get $depth $net]
  }
  dict set depth $net -1
  set result -1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [string match u_banks?u_bank_* [$inst getName]]} {
        set result 0
      }
      continue
    }
    if {[$master isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set below [net_depth [$input getNet]]
      if {$below >= 0} {
        set result [expr {max($result, $below + 1)}]
      }
    }
  }
  dict set depth $net $result
  return $result
}

set read_registers 0
set deepest        -1
set deepest_name   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set levels [net_depth [$iterm getNet]]
    if {$levels < 0} {
      continue
    }
    incr read_registers
    if {$levels > $deepest} {
      set deepest      $levels
      set deepest_name [$inst getName]
    }
  }
}
report [expr {$read_registers > 0 && $deepest <= $gather_gates}] gather_gates \
  "$read_registers register inputs read the banks, at most $deepest cells after rd_out ($deepest_name), limit $gather_gates"

# ============================================================================
# Pins
# ============================================================================
set ingress [concat [bus s_axis_tdata 256] [bus s_axis_tuser 32] s_axis_tvalid s_axis_tlast s_axis_tready]
set egress  [concat [bus m_axis_tdata 128] [bus m_axis_tuser 32] m_axis_tvalid m_axis_tlast m_axis_tready]
set west    [concat \
  [bus paddr 12] psel penable pwrite [bus pwdata 32] [bus prdata 32] pready pslverr irq \
  pclk presetn clk_hi clk_lo scan_clk rst_n rate_sel rate_ack test_mode \
  scan_en [bus scan_in 16] [bus scan_out 16]]

# Centre and layer of each pin's first shape; the side is the nearest die edge.
set pins [dict create]
set supply_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins "$name:[[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set shape {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set shape [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}] \
                      [[$box getTechLayer] getName]]
      break
    }
  }
  if {$shape eq {}} {
    report 0 pin_placed "$name has no pin shape"
    continue
  }
  lassign $shape x y layer
  set distances [list \
    [list west  [expr {$x - [$die xMin]}]] \
    [list east  [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] \
    [list north [expr {[$die yMax] - $y}]]]
  set side [lindex [lsort -integer -index 1 $distances] 0 0]
  dict set pins $name [list $x $y $layer $side]
}

set listed [concat $ingress $egress $west]
set unlisted {}
foreach name [dict keys $pins] {
  if {[lsearch -exact $listed $name] < 0} {
    lappend unlisted $name
  }
}
report [expr {[llength $unlisted] == 0 && [dict size $pins] == [llength $listed]}] pin_list \
  "[dict size $pins] pins, [llength $listed] planned, unplanned: $unlisted"

# Side, layers and order of one group; order is the coordinate's sense along the list.
proc pin_group {name members side layers axis sense} {
  global pins
  set wrong_side {}
  set wrong_layer {}
  set wrong_order {}
  set previous {}
  foreach member $members {
    if {![dict exists $pins $member]} {
      report 0 pin_list "$member is missing"
      continue
    }
    lassign [dict get $pins $member] x y layer pin_side
    if {$pin_side ne $side} {
      lappend wrong_side $member
    }
    if {[lsearch -exact $layers $layer] < 0} {
      lappend wrong_layer "$member:$layer"
    }
    set coordinate [expr {$axis eq "x" ? $x : $y}]
    if {$previous ne {} && ($coordinate - $previous) * $sense <= 0} {
      lappend wrong_order $member
    }
    set previous $coordinate
  }
  report [expr {[llength $wrong_side] == 0}]  pin_side   "$name on the $side edge, off it: [lrange $wrong_side 0 4]"
  report [expr {[llength $wrong_layer] == 0}] pin_layer  "$name on $layers, off them: [lrange $wrong_layer 0 4]"
  report [expr {[llength $wrong_order] == 0}] pin_order  "$name in order, out of order: [lrange $wrong_order 0 4]"
}

pin_group ingress $ingress north $north_layers x 1
pin_group egress  $egress  north $north_layers x -1
pin_group west    $west    west  $west_layers  y -1

set ingress_east [lindex [dict get $pins [lindex $ingress end]] 0]
set egress_west  [lindex [dict get $pins [lindex $egress end]] 0]
report [expr {$ingress_east < $egress_west}] pin_streams \
  [format "ingress ends at %.3f um, west of egress at %.3f um" [um $ingress_east] [um $egress_west]]

set bank_top [[[macro u_banks.u_bank_0.u_macro] getBBox] yMax]
set west_low [lindex [dict get $pins [lindex $west end]] 1]
report [expr {$west_low > $bank_top}] pin_west_span \
  [format "west pins down to %.3f um, above the bank row at %.3f um" [um $west_low] [um $bank_top]]

# ============================================================================
# Routing layers
# ============================================================================
# No pin and no signal wire above the top signal layer.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
dict for {name pin} $pins {
  if {[[$tech findLayer [lindex $pin 2]] getRoutingLevel] > $top_level} {
    lappend high $name
  }
}

# Layers of a net's wire, and of its route guides.
proc net_layers {net} {
  set layers {}
  foreach guide [$net getGuides] {
    lappend layers [[$guide getLayer] getName]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                    $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $paths} {
        lappend layers [[$decoder getLayer] getName]
      }
    }
  }
  return [lsort -unique $layers]
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach layer [net_layers $net] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
set off_layer [lsearch -all -inline -not $supply_pins "*:$supply_layer"]
report [expr {[llength $supply_pins] > 0 && [llength $off_layer] == 0}] supply_pins \
  "[llength $supply_pins] supply pin shapes, off $supply_layer: [lrange $off_layer 0 4]"
report [expr {[llength $high] == 0}] signal_layers \
  "pins and signal wires above $top_signal_layer: [llength $high] [lrange $high 0 4]"

finish
