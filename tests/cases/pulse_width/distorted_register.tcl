# ============================================================================
# distorted_register.tcl : slow-falling chain before one register clock pin
# ============================================================================
# edit: database
# expect: width_low
# sink: g3_taps[0]_reg/CLK
# Each two-input OR with one input tied low passes the clock with a falling
# edge about 9 ps slower than its rising edge at the slow corner, so ten of
# them shorten the low phase by about 90 ps.
set block    [ord::get_db_block]
set gate     [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set tie      [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set register [$block findInst {g3_taps\[0\]_reg}]
if {$register eq "NULL"} {
  error "no register g3_taps\[0\]_reg"
}
set clock_pin [$register findITerm CLK]
set input_net [$clock_pin getNet]
$clock_pin disconnect

set low [odb::dbInst_create $block $tie case_pulse_tie]
$low setLocation {*}[$register getLocation]
$low setPlacementStatus PLACED
set low_net [odb::dbNet_create $block case_pulse_tie_net]
[$low findITerm L] connect $low_net

for {set index 0} {$index < 10} {incr index} {
  set inst [odb::dbInst_create $block $gate case_pulse_or_$index]
  $inst setLocation {*}[$register getLocation]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block case_pulse_or_${index}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm B] connect $low_net
  [$inst findITerm Y] connect $output_net
  set input_net $output_net
}
$clock_pin connect $input_net
