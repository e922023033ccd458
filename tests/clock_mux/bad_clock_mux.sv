// ============================================================================
// bad_clock_mux.sv : clock mux without cross-coupled enables
// ============================================================================
// Self-test design for the clock-mux simulation. Each side follows the
// synchronized grant alone, so both gates are open for a few cycles when
// clk_hi takes over, and the simulation must fail on it.
module ga_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic grant,
  output logic clk_out,
  output logic hi_on,
  output logic lo_on
);

  logic grant_hi;
  logic grant_lo;
  logic gated_hi;
  logic gated_lo;

  ga_sync #(.WIDTH(1)) u_grant_sync_hi (
    .clk    (clk_hi),
    .data   (grant),
    .synced (grant_hi)
  );

  ga_sync #(.WIDTH(1)) u_grant_sync_lo (
    .clk    (clk_lo),
    .data   (grant),
    .synced (grant_lo)
  );

  always_ff @(posedge clk_hi) begin
    hi_on <= ~grant_hi;
  end

  always_ff @(posedge clk_lo) begin
    lo_on <= grant_lo;
  end

  ga_clock_gate u_gate_hi (
    .clk         (clk_hi),
    .enable      (hi_on),
    .test_enable (1'b0),
    .gated_clk   (gated_hi)
  );

  ga_clock_gate u_gate_lo (
    .clk         (clk_lo),
    .enable      (lo_on),
    .test_enable (1'b0),
    .gated_clk   (gated_lo)
  );

  OR2x2_ASAP7_75t_R u_join (
    .A (gated_hi),
    .B (gated_lo),
    .Y (clk_out)
  );

endmodule
