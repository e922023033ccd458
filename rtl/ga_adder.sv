// ============================================================================
// ga_adder.sv : Kogge-Stone adder with carry input
// ============================================================================
module ga_adder #(
  parameter int WIDTH = 22,
  parameter bit CUT   = 1'b1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPLIT  = 2;
  localparam int GROUP  = 1 << SPLIT;

  logic [WIDTH-1:0]                half_sum;
  logic [SPLIT:0][WIDTH-1:0]       lower_generate;
  logic [SPLIT:0][WIDTH-1:0]       lower_propagate;
  logic [LEVELS:SPLIT][WIDTH-1:0]  upper_generate;
  logic [LEVELS:SPLIT][WIDTH-1:0]  upper_propagate;

  logic [WIDTH-2:0]     group_generate;
  logic [WIDTH-2:GROUP] group_propagate;

  // Bit terms, carry input folded into bit 0
  assign half_sum              = a ^ b;
  assign lower_generate[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);
  assign lower_propagate[0][0] = half_sum[0];

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_bit
    assign lower_generate[0][bit_index]  = a[bit_index] & b[bit_index];
    assign lower_propagate[0][bit_index] = half_sum[bit_index];
  end

  // Lower levels
  for (genvar level = 0; level < SPLIT; level++) begin : g_lower
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_node
      if (bit_index >= (1 << level)) begin : g_merge
        assign lower_generate[level+1][bit_index]  = lower_generate[level][bit_index]
                                                   | (lower_propagate[level][bit_index]
                                                      & lower_generate[level][bit_index - (1 << level)]);
        assign lower_propagate[level+1][bit_index] = lower_propagate[level][bit_index]
                                                   & lower_propagate[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign lower_generate[level+1][bit_index]  = lower_generate[level][bit_index];
        assign lower_propagate[level+1][bit_index] = lower_propagate[level][bit_index];
      end
    end
  end

  // Group terms
  // ABC's area recovery rebuilds a full-width prefix tree as a ripple chain
  // of about 800 ps at the slow corner. With CUT set, the four-bit group
  // terms are kept as nets, which limits any such chain to one group. Only
  // terms that the upper levels use are kept, so none is left without a load.
  if (CUT) begin : g_cut
    (* keep *) logic [WIDTH-2:0]     kept_generate;
    (* keep *) logic [WIDTH-2:GROUP] kept_propagate;

    assign kept_generate   = lower_generate[SPLIT][WIDTH-2:0];
    assign kept_propagate  = lower_propagate[SPLIT][WIDTH-2:GROUP];
    assign group_generate  = kept_generate;
    assign group_propagate = kept_propagate;
  end else begin : g_plain
    assign group_generate  = lower_generate[SPLIT][WIDTH-2:0];
    assign group_propagate = lower_propagate[SPLIT][WIDTH-2:GROUP];
  end

  assign upper_generate[SPLIT][WIDTH-2:0]      = group_generate;
  assign upper_generate[SPLIT][WIDTH-1]        = lower_generate[SPLIT][WIDTH-1];
  assign upper_propagate[SPLIT][WIDTH-2:GROUP] = group_propagate;
  assign upper_propagate[SPLIT][GROUP-1:0]     = lower_propagate[SPLIT][GROUP-1:0];
  assign upper_propagate[SPLIT][WIDTH-1]       = lower_propagate[SPLIT][WIDTH-1];

  // Upper levels
  for (genvar level = SPLIT; level < LEVELS; level++) begin : g_upper
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_node
      if (bit_index >= (1 << level)) begin : g_merge
        assign upper_generate[level+1][bit_index]  = upper_generate[level][bit_index]
                                                   | (upper_propagate[level][bit_index]
                                                      & upper_generate[level][bit_index - (1 << level)]);
        assign upper_propagate[level+1][bit_index] = upper_propagate[level][bit_index]
                                                   & upper_propagate[level][bit_index - (1 << level)];
      end else begin : g_pass
        assign upper_generate[level+1][bit_index]  = upper_generate[level][bit_index];
        assign upper_propagate[level+1][bit_index] = upper_propagate[level][bit_index];
      end
    end
  end

  // Sum bits
  assign sum[0] = half_sum[0] ^ carry_in;

  for (genvar bit_index = 1; bit_index < WIDTH; bit_index++) begin : g_sum
    assign sum[bit_index] = half_sum[bit_index] ^ upper_generate[LEVELS][bit_index-1];
  end

endmodule
