# ============================================================================
# set_rc.tcl : wire parasitics for placement-based estimates
# ============================================================================
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is 51 ohm/um. The tree runs on M4 to M7,
# so it is estimated as M5.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis (PSM-0021). Values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
