# ============================================================================
# buffered_read.tcl : two buffers after one slot select of bank 0
# ============================================================================
# expect: gather_gates
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach inst [$block getInsts] {
  if {[string match *u_bank_0*u_macro [$inst getName]]} {
    set bank $inst
  }
}
set read_net [[$bank findITerm {rd_out[0]}] getNet]
foreach iterm [$read_net getITerms] {
  if {[$iterm isInputSignal]} {
    set slot_select [$iterm getInst]
  }
}
foreach iterm [$slot_select getITerms] {
  if {[$iterm isOutputSignal]} {
    set select_net [$iterm getNet]
  }
}
set loads {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Slot select, first buffer, second buffer, then the old loads
set input_net $select_net
foreach name {case_buffer_a case_buffer_b} {
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation {*}[$slot_select getLocation]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set input_net $output_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input_net
}
