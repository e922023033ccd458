// ============================================================================
// ga_lane.sv : bilinear interpolation, edge weight and rounding
// ============================================================================
module ga_lane (
  input  logic             clk,
  input  logic [3:0][15:0] taps,
  input  logic [7:0]       fu,
  input  logic [7:0]       fv,
  input  logic             top_odd,
  input  logic [6:0]       weight,
  output logic [15:0]      pixel
);

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------
  // Each stage sums nine rows in four 3:2 levels and a Sklansky prefix adder.
  // Both are written out, because the default mapping of a sum of products
  // gives full-adder chains and a Brent-Kung carry network, which miss the
  // 941 ps cycle.
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[30:0], 1'b0, sum};
  endfunction

  function automatic logic [1:0][31:0] reduce_nine(input logic [8:0][31:0] rows);
    logic [5:0][31:0] first;
    logic [3:0][31:0] second;
    logic [2:0][31:0] third;
    first[1:0]  = compress(rows[0], rows[1], rows[2]);
    first[3:2]  = compress(rows[3], rows[4], rows[5]);
    first[5:4]  = compress(rows[6], rows[7], rows[8]);
    second[1:0] = compress(first[0], first[1], first[2]);
    second[3:2] = compress(first[3], first[4], first[5]);
    third[1:0]  = compress(second[0], second[1], second[2]);
    third[2]    = second[3];
    return compress(third[0], third[1], third[2]);
  endfunction

  function automatic logic [31:0] add_prefix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] half;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    half            = a ^ b;
    carry_generate  = a & b;
    carry_propagate = half;
    for (int level = 0; level < 5; level++) begin
      for (int index = 31; index >= 0; index--) begin
        if (index[level]) begin
          carry_generate[index]  = carry_generate[index] | (carry_propagate[index] & carry_generate[((index >> level) << level) - 1]);
          carry_propagate[index] = carry_propagate[index] & carry_propagate[((index >> level) << level) - 1];
        end
      end
    end
    return half ^ {carry_generate[30:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // L1: horizontal lerps, even and odd row
  // --------------------------------------------------------------------------
  // left*256 + fu*(right - left) is summed as left plus, for every bit i of
  // fu, (fu[i] ? right : left) << i, which needs no subtraction.
  // Both lerps carry an extra 128 in free low bits of rows 6 and 7. The
  // vertical lerp weighs its rows by 256 in total, so the 128 becomes the
  // rounding constant 32768 there.
  logic [8:0][31:0] even_rows;
  logic [8:0][31:0] odd_rows;
  logic [1:0][31:0] even_pair;
  logic [1:0][31:0] odd_pair;
  logic [23:0]      even_lerp;
  logic [23:0]      odd_lerp;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      even_rows[index] = 32'(fu[index] ? taps[1] : taps[0]) << index;
      odd_rows[index]  = 32'(fu[index] ? taps[3] : taps[2]) << index;
    end
    even_rows[8]    = 32'(taps[0]);
    odd_rows[8]     = 32'(taps[2]);
    even_rows[6][5] = 1'b1;
    even_rows[7][5] = 1'b1;
    even_rows[7][6] = 1'b1;
    odd_rows[6][5]  = 1'b1;
    odd_rows[7][5]  = 1'b1;
    odd_rows[7][6]  = 1'b1;
  end

  assign even_pair = reduce_nine(even_rows);
  assign odd_pair  = reduce_nine(odd_rows);
  assign even_lerp = 24'(add_prefix(even_pair[0], even_pair[1]));
  assign odd_lerp  = 24'(add_prefix(odd_pair[0], odd_pair[1]));

  // L1 registers
  logic [23:0] l1_even;
  logic [23:0] l1_odd;
  logic [7:0]  l1_pick_odd;
  logic        l1_top_odd;
  logic [6:0]  l1_weight;

  always_ff @(posedge clk) begin
    l1_even     <= even_lerp;
    l1_odd      <= odd_lerp;
    l1_pick_odd <= fv ^ {8{top_odd}};
    l1_top_odd  <= top_odd;
    l1_weight   <= weight;
  end

  // --------------------------------------------------------------------------
  // L2: vertical lerp and rounding to 16 bits
  // --------------------------------------------------------------------------
  // top*256 + fv*(bottom - top) is summed as top plus, for every bit i of
  // fv, (fv[i] ? bottom : top) << i. Bit i of pick_odd says whether that
  // row is the odd one.
  logic [8:0][31:0] vertical_rows;
  logic [1:0][31:0] vertical_pair;
  logic [31:0]      rounded;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      vertical_rows[index] = 32'(l1_pick_odd[index] ? l1_odd : l1_even) << index;
    end
    vertical_rows[8] = 32'(l1_top_odd ? l1_odd : l1_even);
  end

  assign vertical_pair = reduce_nine(vertical_rows);
  assign rounded       = add_prefix(vertical_pair[0], vertical_pair[1]);

  // L2 registers
  logic [15:0] l2_value;
  logic [6:0]  l2_weight;

  always_ff @(posedge clk) begin
    l2_value  <= rounded[31:16];
    l2_weight <= l1_weight;
  end

  // --------------------------------------------------------------------------
  // L3: edge weight, rounding and saturation
  // --------------------------------------------------------------------------
  // The rounding constant 32 sits in the free bit 5 of row 6.
  logic [8:0][31:0] weight_rows;
  logic [1:0][31:0] weight_pair;
  logic [22:0]      scaled;

  always_comb begin
    weight_rows = '0;
    for (int index = 0; index < 7; index++) begin
      weight_rows[index] = 32'(l2_value & {16{l2_weight[index]}}) << index;
    end
    weight_rows[6][5] = 1'b1;
  end

  assign weight_pair = reduce_nine(weight_rows);
  assign scaled      = 23'(add_prefix(weight_pair[0], weight_pair[1]));

  always_ff @(posedge clk) begin
    if (scaled[22]) begin
      pixel <= 16'hFFFF;
    end else begin
      pixel <= scaled[21:6];
    end
  end

endmodule
