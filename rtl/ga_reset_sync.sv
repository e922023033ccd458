// ============================================================================
// ga_reset_sync.sv : reset synchronizer, synchronous assertion and release
// ============================================================================
module ga_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_request;

  assign reset_request = ~reset_n;

  ga_sync #(.WIDTH(1)) u_sync (
    .clk    (clk),
    .data   (reset_request),
    .synced (reset)
  );

endmodule
