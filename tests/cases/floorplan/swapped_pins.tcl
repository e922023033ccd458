# ============================================================================
# swapped_pins.tcl : two ingress bits swapped, one egress pin on M4
# ============================================================================
# expect: pin_order pin_layer
set block [ord::get_db_block]
set first  [[$block findBTerm {s_axis_tdata[0]}] getBPins]
set second [[$block findBTerm {s_axis_tdata[1]}] getBPins]
set first_box  [lindex [[lindex $first 0] getBoxes] 0]
set second_box [lindex [[lindex $second 0] getBoxes] 0]
set first_x  [$first_box xMin]
set second_x [$second_box xMin]
place_pin -pin_name {s_axis_tdata[0]} -layer M7 \
  -location [list [ord::dbu_to_microns [expr {$second_x + 16}]] [ord::dbu_to_microns [$second_box yMin]]] \
  -pin_size {0.032 0.192}
place_pin -pin_name {s_axis_tdata[1]} -layer M5 \
  -location [list [ord::dbu_to_microns [expr {$first_x + 12}]] [ord::dbu_to_microns [$first_box yMin]]] \
  -pin_size {0.024 0.192}
set tready [lindex [[lindex [[$block findBTerm m_axis_tready] getBPins] 0] getBoxes] 0]
place_pin -pin_name m_axis_tready -layer M4 \
  -location [list [ord::dbu_to_microns [$tready xMin]] [ord::dbu_to_microns [$tready yMin]]] \
  -pin_size {0.024 0.192}
