// ============================================================================
// slow_clock_mux.sv : clock mux with four-flop synchronizers
// ============================================================================
// Self-test design for the clock-mux simulation. It is glitch-free but each
// crossing takes two more cycles, so the switch time must exceed its limit.
module ga_clock_mux (
  input  logic clk_hi,
  input  logic clk_lo,
  input  logic grant,
  output logic clk_out,
  output logic hi_on,
  output logic lo_on
);

  // --------------------------------------------------------------------------
  // clk_hi side
  // --------------------------------------------------------------------------
  logic grant_hi;
  logic lo_on_hi;
  logic gated_hi;

  logic grant_hi_early;

  ga_sync #(.WIDTH(1)) u_grant_sync_hi_early (
    .clk    (clk_hi),
    .data   (grant),
    .synced (grant_hi_early)
  );

  ga_sync #(.WIDTH(1)) u_grant_sync_hi (
    .clk    (clk_hi),
    .data   (grant_hi_early),
    .synced (grant_hi)
  );

  logic lo_on_hi_early;

  ga_sync #(.WIDTH(1)) u_lo_on_sync_early (
    .clk    (clk_hi),
    .data   (lo_on),
    .synced (lo_on_hi_early)
  );

  ga_sync #(.WIDTH(1)) u_lo_on_sync (
    .clk    (clk_hi),
    .data   (lo_on_hi_early),
    .synced (lo_on_hi)
  );

  always_ff @(posedge clk_hi) begin
    hi_on <= ~grant_hi & ~lo_on_hi;
  end

  ga_clock_gate u_gate_hi (
    .clk         (clk_hi),
    .enable      (hi_on),
    .test_enable (1'b0),
    .gated_clk   (gated_hi)
  );

  // --------------------------------------------------------------------------
  // clk_lo side
  // --------------------------------------------------------------------------
  logic grant_lo;
  logic hi_on_lo;
  logic gated_lo;

  logic grant_lo_early;

  ga_sync #(.WIDTH(1)) u_grant_sync_lo_early (
    .clk    (clk_lo),
    .data   (grant),
    .synced (grant_lo_early)
  );

  ga_sync #(.WIDTH(1)) u_grant_sync_lo (
    .clk    (clk_lo),
    .data   (grant_lo_early),
    .synced (grant_lo)
  );

  logic hi_on_lo_early;

  ga_sync #(.WIDTH(1)) u_hi_on_sync_early (
    .clk    (clk_lo),
    .data   (hi_on),
    .synced (hi_on_lo_early)
  );

  ga_sync #(.WIDTH(1)) u_hi_on_sync (
    .clk    (clk_lo),
    .data   (hi_on_lo_early),
    .synced (hi_on_lo)
  );

  always_ff @(posedge clk_lo) begin
    lo_on <= grant_lo & ~hi_on_lo;
  end

  ga_clock_gate u_gate_lo (
    .clk         (clk_lo),
    .enable      (lo_on),
    .test_enable (1'b0),
    .gated_clk   (gated_lo)
  );

  // --------------------------------------------------------------------------
  // Join
  // --------------------------------------------------------------------------
  OR2x2_ASAP7_75t_R u_join (
    .A (gated_hi),
    .B (gated_lo),
    .Y (clk_out)
  );

endmodule
