# ============================================================================
# ir_trial.tcl : grid drop trial on a placed database
# ============================================================================
# Inputs: IR_ODB (placed or tree database), IR_LIBRARIES (typical corner),
# IR_PDN (grid script, rebuilt over the database; empty keeps its grid),
# IR_OUTPUT (prefix of the voltage files), CONSTRAINTS_DIR. The cells' power
# comes from the default activity of the mode full constraints, so the
# figures serve to compare grids, never as the block's drop. Sign-off's ir
# check judges the drop.
foreach name {IR_ODB IR_LIBRARIES IR_OUTPUT CONSTRAINTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    puts "IR TRIAL FAIL: $name is not set"
    exit 1
  }
}

foreach library $::env(IR_LIBRARIES) {
  read_liberty $library
}
read_db $::env(IR_ODB)
set block [ord::get_db_block]

# ---- grid ----------------------------------------------------------------------
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne {}} {
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  source $::env(IR_PDN)
  pdngen
}

# ---- power -----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc [file join $::env(CONSTRAINTS_DIR) full.sdc]
source [file join [file dirname [file normalize [info script]]] .. flow set_rc.tcl]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Macros at the figures of the sign-off configuration
set macro_power {fakeram_256x128 2.5e-3 fakeram_256x64 1.5e-3 fakeram7_64x28 0.3e-3}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power -digits 4

# ---- drop ------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUTPUT)_$net_name.csv
  if {![file exists $::env(IR_OUTPUT)_$net_name.csv]} {
    puts "IR TRIAL FAIL: no voltage file for $net_name"
    exit 1
  }
}
puts "IR TRIAL DONE"
