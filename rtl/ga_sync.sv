// ============================================================================
// ga_sync.sv : two-flop level synchronizer
// ============================================================================
// The flops have no reset, so they keep tracking their source through every
// reset of the receiving domain and hold the true level at its release.
module ga_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    capture <= data;
    synced  <= capture;
  end

endmodule
