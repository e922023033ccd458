# ============================================================================
# final_pre.tcl : M8 and M9 resistance for the final report's drop analysis
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the final report's
# grid analysis (PSM-0021). Values of the extraction rules, as in set_rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
