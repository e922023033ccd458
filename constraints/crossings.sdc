# ============================================================================
# crossings.sdc : asynchronous ports and clock domain crossings
# ============================================================================
# Every bound is one clk_hi period, the shortest period of any receiving
# register, with the clock latencies left out.
set crossing_bound 941

# ============================================================================
# Asynchronous ports
# ============================================================================
set async_inputs [get_ports {rst_n presetn rate_sel}]

# rst_n, presetn and rate_sel are asynchronous levels, each taken by a
# two-flop synchronizer in its receiving domain.
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
# No hold check, because the synchronizer takes any arrival.
set_false_path -hold -from $async_inputs

# rate_ack is a status level for receivers that synchronize it.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports rate_ack]
# No hold check, because the receiver synchronizes rate_ack.
set_false_path -hold -to [get_ports rate_ack]

# ============================================================================
# Glitch-free mux
# ============================================================================
# Before the tree the rate_mux group keeps clk_hi and clk_lo apart, and they
# reach the whole core, so these bounds exist only once the tree is built.
if {$tree_built} {
  # The clk_lo side synchronizes the clk_hi side's enable flop.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_hi] -to [get_clocks clk_lo]
  # The clk_hi side synchronizes the clk_lo side's enable flop.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_lo] -to [get_clocks clk_hi]
  # No hold check into the clk_lo side's synchronizer.
  set_false_path -hold -from [get_clocks clk_hi] -to [get_clocks clk_lo]
  # No hold check into the clk_hi side's synchronizer.
  set_false_path -hold -from [get_clocks clk_lo] -to [get_clocks clk_hi]
}

# ============================================================================
# Core and mux
# ============================================================================
# Before the tree the core runs on the mux's own sources, and scan_clk is
# exclusive to them, so these crossings exist only once the tree is built.
if {$tree_built} {
  # The core clocks of this mode, and scan_clk, which runs the core in test
  # mode (the flow SDC leaves test_mode free).
  set core_clocks [get_clocks [concat $core_clock_names scan_clk]]
  set mux_clocks  [get_clocks {clk_hi clk_lo}]

  # Both sides of the mux synchronize the core's grant.
  set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to $mux_clocks
  # The core synchronizes both enable flops of the mux.
  set_max_delay $crossing_bound -ignore_clock_latency -from $mux_clocks -to $core_clocks
  # No hold check into the mux's grant synchronizers.
  set_false_path -hold -from $core_clocks -to $mux_clocks
  # No hold check into the core's enable synchronizers. The core tree delays
  # the core clock against its own source by the whole insertion.
  set_false_path -hold -from $mux_clocks -to $core_clocks
}

# ============================================================================
# APB and core
# ============================================================================
# Mode shift runs the core and the APB side on scan_clk, so there is no
# crossing between them there.
if {[llength $core_clock_names]} {
  set rate_clocks [get_clocks $core_clock_names]

  # The core synchronizes the APB request and takes the request words only on
  # its synchronized request. The crossing entries of the sign-off
  # configuration give why the words are stable then.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $rate_clocks
  # The APB side synchronizes the acknowledge, the core's reset, commit
  # pending and interrupt flags, and takes the response words only on its
  # synchronized acknowledge, as the crossing entries give.
  set_max_delay $crossing_bound -ignore_clock_latency -from $rate_clocks -to [get_clocks pclk]
  # No hold check into the core's request synchronizer and request words.
  set_false_path -hold -from [get_clocks pclk] -to $rate_clocks
  # No hold check into the APB side's synchronizers and response words.
  set_false_path -hold -from $rate_clocks -to [get_clocks pclk]
}
