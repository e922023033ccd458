// ============================================================================
// ga_lanes.sv : interpolation lanes and their sideband pipeline
// ============================================================================
module ga_lanes
  import ga_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        g3_valid,
  input  logic [LANES-1:0][3:0][15:0] g3_taps,
  input  logic [LANES-1:0][7:0]       g3_fu,
  input  logic [7:0]                  g3_fv,
  input  logic                        g3_top_odd,
  input  logic [LANES-1:0][6:0]       g3_weight,
  input  logic [7:0]                  g3_tp_address,
  input  logic                        g3_tile_last,

  output logic                        l3_valid,
  output logic [LANES*16-1:0]         l3_data,
  output logic [7:0]                  l3_tp_address,
  output logic                        l3_tile_last
);

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ga_lane u_lane (
      .clk     (clk),
      .taps    (g3_taps[lane]),
      .fu      (g3_fu[lane]),
      .fv      (g3_fv),
      .top_odd (g3_top_odd),
      .weight  (g3_weight[lane]),
      .pixel   (l3_data[lane*16 +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // Sideband, L1 to L3
  // --------------------------------------------------------------------------
  logic       l1_valid;
  logic       l2_valid;
  logic       l1_tile_last;
  logic       l2_tile_last;
  logic [7:0] l1_tp_address;
  logic [7:0] l2_tp_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid     <= 1'b0;
      l2_valid     <= 1'b0;
      l3_valid     <= 1'b0;
      l1_tile_last <= 1'b0;
      l2_tile_last <= 1'b0;
      l3_tile_last <= 1'b0;
    end else begin
      l1_valid     <= g3_valid;
      l2_valid     <= l1_valid;
      l3_valid     <= l2_valid;
      l1_tile_last <= g3_tile_last;
      l2_tile_last <= l1_tile_last;
      l3_tile_last <= l2_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    l1_tp_address <= g3_tp_address;
    l2_tp_address <= l1_tp_address;
    l3_tp_address <= l2_tp_address;
  end

endmodule
