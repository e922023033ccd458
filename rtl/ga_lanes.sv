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
  // Sideband, L1 to L4
  // --------------------------------------------------------------------------
  logic [2:0]      stage_valid;
  logic [2:0]      stage_tile_last;
  logic [2:0][7:0] stage_tp_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid     <= '0;
      stage_tile_last <= '0;
      l3_valid        <= 1'b0;
      l3_tile_last    <= 1'b0;
    end else begin
      stage_valid     <= {stage_valid[1:0], g3_valid};
      stage_tile_last <= {stage_tile_last[1:0], g3_tile_last};
      l3_valid        <= stage_valid[2];
      l3_tile_last    <= stage_tile_last[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_tp_address <= {stage_tp_address[1:0], g3_tp_address};
    l3_tp_address    <= stage_tp_address[2];
  end

endmodule
