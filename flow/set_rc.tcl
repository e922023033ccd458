# ============================================================================
# set_rc.tcl : wire parasitics for placement-based estimates
# ============================================================================
# The flow reads this file as LAYER_PARASITICS_FILE, in place of the
# platform's setRC.tcl, at every step that loads a design. Until tree trial
# T17 it was passed as SET_RC_TCL, a name that the installed flow scripts do
# not read, so the tree builder and the tree step estimated clock wires at
# the platform's value; own scripts that source this file directly
# (scripts/tree_arrivals.tcl and the clock-tree check) used M5.
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is 51 ohm/um. The tree runs on M4 to M7,
# so it is estimated as M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis (PSM-0021). Values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
