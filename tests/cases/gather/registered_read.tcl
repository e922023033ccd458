# ============================================================================
# registered_read.tcl : a register after one read bit of bank 0
# ============================================================================
# expect: bank_read
# sink: u_banks.u_bank_0.u_macro/rd_out[0]
set block [ord::get_db_block]
set flop  [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]

foreach inst [$block getInsts] {
  if {[string match *u_bank_0*u_macro [$inst getName]]} {
    set bank $inst
  }
}
set clock_net [[$bank findITerm clk] getNet]
set read_net  [[$bank findITerm {rd_out[0]}] getNet]
set loads {}
foreach iterm [$read_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Read bit, added register, then the old loads
set first_load [[lindex $loads 0] getInst]
set inst [odb::dbInst_create $block $flop case_read_stage]
$inst setLocation {*}[$first_load getLocation]
$inst setPlacementStatus PLACED
set output_net [odb::dbNet_create $block case_read_stage_net]
[$inst findITerm CLK] connect $clock_net
[$inst findITerm D]   connect $read_net
[$inst findITerm QN]  connect $output_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $output_net
}
