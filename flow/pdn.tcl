# ============================================================================
# pdn.tcl : power grid from the cell rails to M9
# ============================================================================

# ---- supplies ----------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Block pins on M9, where the top connects
define_pdn_grid -name core -voltage_domains CORE -pins M9

# ---- rails and straps ----------------------------------------------------------
# The M5 straps also cross the macros, which take them on their M4 supply
# pins. M8 and M9 carry the top's current over the block.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40  -offset 0.300 -spacing 0.072
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.40  -offset 0.513 -spacing 0.096
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.80 -offset 1.000 -spacing 0.096
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 21.60 -offset 2.000 -spacing 0.500
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 21.60 -offset 2.000 -spacing 0.500

# ---- vias --------------------------------------------------------------------
# pdngen packs V6, V7 and V8 cuts closer than the rules allow, so these
# connections get the rules' cut pitch (cut width plus cut spacing).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Geometry table grid
# ============================================================================
# The table is the smallest macro and the core grid crossed it with one M6
# strap of each net, so its supply node had the block's worst drop (run R5,
# 14.1 mV, every other node at most 7.5 mV). Denser M5 and M6 straps over it
# give its M4 stripes more vias to the mesh. M6 stays at 2.16 um so that the
# west pins' wires can still cross the table on M6.
define_pdn_grid -name table -macro -instances u_core_regs.u_geometry_table.u_macro -voltage_domains CORE \
  -orient {R0 MY MX R180} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_stripe -grid table -layer M5 -width 0.120 -pitch 1.08 -offset 0.540 -spacing 0.072
add_pdn_stripe -grid table -layer M6 -width 0.288 -pitch 2.16 -offset 0.300 -spacing 0.096
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}
add_pdn_connect -grid table -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Macro grid
# ============================================================================
# M4 supply pins to the core grid's M5 straps, rails kept off the macro edges
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -orient {R0 MY MX R180} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
              $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
