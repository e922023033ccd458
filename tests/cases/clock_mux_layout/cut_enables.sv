// ============================================================================
// cut_enables.sv : layout clock path with the mux's cross-coupling cut
// ============================================================================
// Self-test of the layout clock-mux simulation. Once clk_hi is in use, the
// second synchronizer flop of each side is held at the value that it has
// while the other side's enable is low, so each side opens on the grant
// alone and both gates are open for a while when clk_hi takes over.
`timescale 1ps/1fs

module cut_enables;

  reg lo_off_seen_by_hi;
  reg hi_off_seen_by_lo;

  initial begin
    @(tb_clock_mux_layout.settled);
    lo_off_seen_by_hi = tb_clock_mux_layout.u_path.lo_on_seen_hi_pin;
    hi_off_seen_by_lo = ~tb_clock_mux_layout.u_path.hi_on_seen_lo_pin;
    force tb_clock_mux_layout.u_path.lo_on_seen_hi_pin = lo_off_seen_by_hi;
    force tb_clock_mux_layout.u_path.hi_on_seen_lo_pin = hi_off_seen_by_lo;
    $display("INFO cross-coupled enables cut at %0.3f ns", $realtime / 1000.0);
  end

endmodule
