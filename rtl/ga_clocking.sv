// ============================================================================
// ga_clocking.sv : clock mux, test clock selects and reset synchronizers
// ============================================================================
module ga_clocking (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic presetn,
  input  logic grant,
  output logic core_clk,
  output logic apb_clk,
  output logic hi_on,
  output logic lo_on,
  output logic core_rst_first,
  output logic core_rst,
  output logic apb_rst
);

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  logic mux_clk;

  ga_clock_mux u_clock_mux (
    .clk_hi  (clk_hi),
    .clk_lo  (clk_lo),
    .grant   (grant),
    .clk_out (mux_clk),
    .hi_on   (hi_on),
    .lo_on   (lo_on)
  );

  ga_clock_select u_core_select (
    .functional_clk (mux_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (core_clk)
  );

  // --------------------------------------------------------------------------
  // APB clock
  // --------------------------------------------------------------------------
  ga_clock_select u_apb_select (
    .functional_clk (pclk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  ga_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .reset   (core_rst_first)
  );

  // The s_axis_tready flop sees the reset one cycle before the rest of the
  // core, so a beat taken on the edge where tready falls is still stored.
  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_first;
  end

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------
  ga_reset_sync u_apb_reset_sync (
    .clk     (apb_clk),
    .reset_n (presetn),
    .reset   (apb_rst)
  );

endmodule
