# ============================================================================
# power_netlist.tcl : gate netlist of a database for the workload
# ============================================================================
foreach name {POWER_ODB POWER_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    puts "POWER FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(POWER_ODB)]} {
  puts "POWER FAIL: no database $::env(POWER_ODB)"
  exit 1
}

read_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)
puts "POWER netlist [llength [[ord::get_db_block] getInsts]] instances in $::env(POWER_NETLIST)"
