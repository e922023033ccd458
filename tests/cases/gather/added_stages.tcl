# ============================================================================
# added_stages.tcl : two registers after one column coordinate bit
# ============================================================================
# One added stage brings the gather to four cycles, which the limit allows,
# so the case adds two.
# expect: gather_cycles read_cycles
# sink: g0_u[16]_reg
set block [ord::get_db_block]
set flop  [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]

foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {g0_u[16]_reg}} {
    set source $inst
  }
}
set clock_net  [[$source findITerm CLK] getNet]
set source_net [[$source findITerm QN] getNet]
set loads {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# Coordinate, first added register, second added register, then the old loads
set input_net $source_net
foreach name {case_stage_a case_stage_b} {
  set inst [odb::dbInst_create $block $flop $name]
  $inst setLocation {*}[$source getLocation]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D]   connect $input_net
  [$inst findITerm QN]  connect $output_net
  set input_net $output_net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $input_net
}
