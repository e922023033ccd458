# ============================================================================
# delay.tcl : buffer chain before one register clock pin
# ============================================================================
# Procedure shared by the clock tree cases

# The chain sits at the register, so its nets add almost no wire.
proc delay_clock_pin {register_name length} {
  set block  [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  set register {}
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $register_name} {
      set register $inst
    }
  }
  if {$register eq {}} {
    error "no register $register_name"
  }
  set clock_pin [$register findITerm CLK]
  set input_net [$clock_pin getNet]
  $clock_pin disconnect

  for {set index 0} {$index < $length} {incr index} {
    set inst [odb::dbInst_create $block $buffer case_clock_delay_$index]
    $inst setLocation {*}[$register getLocation]
    $inst setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block case_clock_delay_${index}_net]
    $output_net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output_net
    set input_net $output_net
  }
  $clock_pin connect $input_net
}
