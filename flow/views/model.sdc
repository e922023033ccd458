# ============================================================================
# model.sdc : both rate clocks for the timing model
# ============================================================================
set constraints_dir [file dirname [file normalize [info script]]]

# Before the tree clk_hi and clk_lo each reach the core through their own
# gate of the mux, so the model carries the arcs of both rate modes. A top
# that times one mode stops the other rate's clock at the block.
set core_rates {hi lo}
source $constraints_dir/clocks.sdc

# ---- functional, no scan shift -----------------------------------------------
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/crossings.sdc
