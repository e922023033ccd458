# ============================================================================
# pins.tcl : pin placement of geo_assembler
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_left   [expr {[$die xMin] / double($dbu)}]
set die_top    [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top   [expr {[$core yMax] / double($dbu)}]

# ---- pin lists ---------------------------------------------------------------
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ingress_pins [concat \
  [bus s_axis_tdata 256] \
  [bus s_axis_tuser 32] \
  s_axis_tvalid s_axis_tlast s_axis_tready]

set egress_pins [concat \
  [bus m_axis_tdata 128] \
  [bus m_axis_tuser 32] \
  m_axis_tvalid m_axis_tlast m_axis_tready]

# North to south, without gaps between groups
set west_pins [concat \
  [bus paddr 12] psel penable pwrite [bus pwdata 32] \
  [bus prdata 32] pready pslverr irq \
  pclk presetn clk_hi clk_lo scan_clk rst_n rate_sel rate_ack test_mode \
  scan_en [bus scan_in 16] [bus scan_out 16]]

# ---- tracks ------------------------------------------------------------------
# Nearest track of a layer to a coordinate in um
proc on_track {layer_name coordinate} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set layer  [[[ord::get_db] getTech] findLayer $layer_name]
  set grid   [$block findTrackGrid $layer]
  if {[$layer getDirection] == "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [expr {round($coordinate * $dbu)}]
  set best   [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# ---- sizes -------------------------------------------------------------------
array set pin_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_depth   0.192
set corner_gap  2.0

# Neighbouring pins alternate between two layers, so each layer's own pitch
# is twice these. The west pins are denser to stay above the bank row.
set north_pitch 0.576
set west_pitch  0.384

# ============================================================================
# North edge
# ============================================================================
# Ingress from the west corner eastwards, egress from the east corner
# westwards, so each stream starts at its neighbour's end.
set north_layers {M5 M7}
set pin_y        [expr {$die_top - $pin_depth / 2.0}]

# ---- ingress -----------------------------------------------------------------
set index 0
foreach pin $ingress_pins {
  set layer [lindex $north_layers [expr {$index % 2}]]
  set x     [on_track $layer [expr {$core_left + $corner_gap + $index * $north_pitch}]]
  place_pin -pin_name $pin -layer $layer -location [list $x $pin_y] \
    -pin_size [list $pin_width($layer) $pin_depth]
  incr index
}
set ingress_end [expr {$core_left + $corner_gap + $index * $north_pitch}]

# ---- egress ------------------------------------------------------------------
set index 0
foreach pin $egress_pins {
  set layer [lindex $north_layers [expr {$index % 2}]]
  set x     [on_track $layer [expr {$core_right - $corner_gap - $index * $north_pitch}]]
  place_pin -pin_name $pin -layer $layer -location [list $x $pin_y] \
    -pin_size [list $pin_width($layer) $pin_depth]
  incr index
}
set egress_end [expr {$core_right - $corner_gap - $index * $north_pitch}]

if {$egress_end <= $ingress_end} {
  utl::error FLW 902 "North edge too short: ingress ends at $ingress_end um, egress at $egress_end um."
}

# ============================================================================
# West edge
# ============================================================================
# APB, then clocks, resets and mode select, then scan, from the north corner
# southwards and above the bank row
set west_layers {M4 M6}
set pin_x       [expr {$die_left + $pin_depth / 2.0}]

set index 0
foreach pin $west_pins {
  set layer [lindex $west_layers [expr {$index % 2}]]
  set y     [on_track $layer [expr {$core_top - $corner_gap - $index * $west_pitch}]]
  place_pin -pin_name $pin -layer $layer -location [list $pin_x $y] \
    -pin_size [list $pin_depth $pin_width($layer)]
  incr index
}
set west_end [expr {$core_top - $corner_gap - $index * $west_pitch}]

puts "Pins placed: ingress to x = $ingress_end um, egress from x = $egress_end um, west down to y = $west_end um"
