# ============================================================================
# synth.tcl : synthesis with clock gating at the slow corner
# ============================================================================
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ---- generic synthesis, flat -----------------------------------------------
set synth_arguments [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
synth -flatten -run :fine {*}$synth_arguments
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_arguments
chformal -remove
delete t:\$print
opt -purge

# ---- register names ----------------------------------------------------------
# Flops are named after the signal they hold, so constraints, equivalence and
# scan stitching see the RTL's register names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ---- clock gates -------------------------------------------------------------
# Registers that share an enable get one ICG ahead of flop mapping. The test
# enable is tied low here and taken over by scan_en when scan is inserted.
clockgate \
  -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK \
  -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# ---- flops and gates ---------------------------------------------------------
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# ---- ties and buffers --------------------------------------------------------
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---- reports and netlist -----------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
