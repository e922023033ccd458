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
  // Carry-save arithmetic
  // --------------------------------------------------------------------------
  // Sums stay in carry-save form from the first lerp to L4. Apart from the
  // 16-bit rounding carry, the only carry-propagate adder is the one in
  // front of the saturation. The lerp rows are unsigned and their totals fit
  // in 32 bits, so no carry is lost out of bit 31. The weight rows are
  // summed modulo 2^24, which holds the weighted pixel exactly.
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

  function automatic logic [1:0][31:0] reduce_eighteen(input logic [17:0][31:0] rows);
    logic [11:0][31:0] first;
    logic [7:0][31:0]  second;
    logic [5:0][31:0]  third;
    logic [3:0][31:0]  fourth;
    logic [2:0][31:0]  fifth;
    for (int index = 0; index < 6; index++) begin
      first[2*index +: 2] = compress(rows[3*index], rows[3*index+1], rows[3*index+2]);
    end
    for (int index = 0; index < 4; index++) begin
      second[2*index +: 2] = compress(first[3*index], first[3*index+1], first[3*index+2]);
    end
    third[1:0]  = compress(second[0], second[1], second[2]);
    third[3:2]  = compress(second[3], second[4], second[5]);
    third[5:4]  = second[7:6];
    fourth[1:0] = compress(third[0], third[1], third[2]);
    fourth[3:2] = compress(third[3], third[4], third[5]);
    fifth[1:0]  = compress(fourth[0], fourth[1], fourth[2]);
    fifth[2]    = fourth[3];
    return compress(fifth[0], fifth[1], fifth[2]);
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

  // L1 registers
  logic [1:0][23:0] l1_even;
  logic [1:0][23:0] l1_odd;
  logic [7:0]       l1_sum_pick_odd;
  logic [7:0]       l1_carry_pick_odd;
  logic             l1_sum_top_odd;
  logic             l1_carry_top_odd;
  logic [6:0]       l1_weight;

  always_ff @(posedge clk) begin
    l1_even[0] <= even_pair[0][23:0];
    l1_even[1] <= even_pair[1][23:0];
    l1_odd[0]  <= odd_pair[0][23:0];
    l1_odd[1]  <= odd_pair[1][23:0];
    l1_weight  <= weight;
  end

  // Every lane keeps two copies of its row selects, one for the sum rows
  // and one for the carry rows. Without keep, synthesis merges them into one
  // register whose bits drive the row multiplexers of all lanes.
  (* keep *)
  always_ff @(posedge clk) begin
    l1_sum_pick_odd <= fv ^ {8{top_odd}};
    l1_sum_top_odd  <= top_odd;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    l1_carry_pick_odd <= fv ^ {8{top_odd}};
    l1_carry_top_odd  <= top_odd;
  end

  // --------------------------------------------------------------------------
  // L2: vertical lerp
  // --------------------------------------------------------------------------
  // top*256 + fv*(bottom - top), both in carry-save form, is summed as top
  // plus, for every bit i of fv, (fv[i] ? bottom : top) << i. Bit i of
  // pick_odd says whether that row is the odd one.
  logic [17:0][31:0] vertical_rows;
  logic [1:0][31:0]  vertical_pair;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      vertical_rows[2*index]   = 32'(l1_sum_pick_odd[index] ? l1_odd[0] : l1_even[0]) << index;
      vertical_rows[2*index+1] = 32'(l1_carry_pick_odd[index] ? l1_odd[1] : l1_even[1]) << index;
    end
    vertical_rows[16] = 32'(l1_sum_top_odd ? l1_odd[0] : l1_even[0]);
    vertical_rows[17] = 32'(l1_carry_top_odd ? l1_odd[1] : l1_even[1]);
  end

  assign vertical_pair = reduce_eighteen(vertical_rows);

  // L2 registers
  logic [1:0][31:0] l2_sum;
  logic [6:0]       l2_weight;

  always_ff @(posedge clk) begin
    l2_sum    <= vertical_pair;
    l2_weight <= l1_weight;
  end

  // Booth digits of the weight, weight = sum of d[k]*4^k with d[k] in -2..2.
  // The top digit sees a zero bit 7 and is never negative.
  logic [3:0] digit_one;
  logic [3:0] digit_two;
  logic [2:0] digit_negative;

  always_comb begin
    for (int digit = 0; digit < 3; digit++) begin
      logic high;
      logic middle;
      logic low;
      high                  = l1_weight[2*digit+1];
      middle                = l1_weight[2*digit];
      low                   = (digit == 0) ? 1'b0 : l1_weight[2*digit-1];
      digit_one[digit]      = middle ^ low;
      digit_two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
      digit_negative[digit] = high & ~(middle & low);
    end
    digit_one[3] = l1_weight[6] ^ l1_weight[5];
    digit_two[3] = l1_weight[6] & l1_weight[5];
  end

  // One digit copy for each half's rows, kept apart to halve their fanout
  logic [1:0][3:0] l2_one;
  logic [1:0][3:0] l2_two;
  logic [1:0][2:0] l2_negative;

  (* keep *)
  always_ff @(posedge clk) begin
    l2_one[0]      <= digit_one;
    l2_two[0]      <= digit_two;
    l2_negative[0] <= digit_negative;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    l2_one[1]      <= digit_one;
    l2_two[1]      <= digit_two;
    l2_negative[1] <= digit_negative;
  end

  // --------------------------------------------------------------------------
  // L3: rounding and edge weight
  // --------------------------------------------------------------------------
  // The rounded value is the sum of the two upper halves plus the carry out
  // of the lower halves. Each upper half is multiplied by the weight in four
  // Booth rows. The carry is known late, so the carry times the weight
  // enters only the last 3:2 level.
  // A negative row is the inverted magnitude with an inverted sign bit, and
  // its +1 sits in a free low bit of the next row. The removed sign weights
  // and the rounding constant 32 sum to 0xAC0020 modulo 2^24, which is set
  // in free bits of rows 0 and 3.
  logic [31:0]      low_total;
  logic             round_carry;
  logic [7:0][31:0] booth_rows;
  logic [5:0][31:0] booth_first;
  logic [3:0][31:0] booth_second;
  logic [2:0][31:0] booth_third;
  logic [1:0][31:0] booth_fourth;
  logic [31:0]      carry_row;
  logic [1:0][31:0] booth_pair;

  assign low_total   = add_prefix(32'(l2_sum[0][15:0]), 32'(l2_sum[1][15:0]));
  assign round_carry = low_total[16];

  always_comb begin
    booth_rows = '0;
    for (int half = 0; half < 2; half++) begin
      logic [16:0]      operand;
      logic [3:0][16:0] magnitude;
      logic [2:0]       negative;
      operand  = 17'(l2_sum[half][31:16]);
      negative = l2_negative[half];
      for (int digit = 0; digit < 4; digit++) begin
        magnitude[digit] = (operand & {17{l2_one[half][digit]}}) | ((operand << 1) & {17{l2_two[half][digit]}});
      end
      for (int digit = 0; digit < 3; digit++) begin
        booth_rows[4*half+digit] = 32'({~negative[digit], magnitude[digit] ^ {17{negative[digit]}}}) << (2 * digit);
      end
      booth_rows[4*half+3] = 32'(magnitude[3]) << 6;
      for (int digit = 0; digit < 3; digit++) begin
        booth_rows[4*half+digit+1][2*digit] = negative[digit];
      end
    end
    booth_rows[0][18] = 1'b1;
    booth_rows[0][19] = 1'b1;
    booth_rows[0][21] = 1'b1;
    booth_rows[0][23] = 1'b1;
    booth_rows[3][5]  = 1'b1;
  end

  always_comb begin
    booth_first[1:0]  = compress(booth_rows[0], booth_rows[1], booth_rows[2]);
    booth_first[3:2]  = compress(booth_rows[3], booth_rows[4], booth_rows[5]);
    booth_first[5:4]  = booth_rows[7:6];
    booth_second[1:0] = compress(booth_first[0], booth_first[1], booth_first[2]);
    booth_second[3:2] = compress(booth_first[3], booth_first[4], booth_first[5]);
    booth_third[1:0]  = compress(booth_second[0], booth_second[1], booth_second[2]);
    booth_third[2]    = booth_second[3];
  end

  assign booth_fourth = compress(booth_third[0], booth_third[1], booth_third[2]);
  assign carry_row    = 32'(l2_weight & {7{round_carry}});
  assign booth_pair   = compress(booth_fourth[0], booth_fourth[1], carry_row);

  // L3 registers
  logic [1:0][22:0] l3_pair;

  always_ff @(posedge clk) begin
    l3_pair[0] <= booth_pair[0][22:0];
    l3_pair[1] <= booth_pair[1][22:0];
  end

  // --------------------------------------------------------------------------
  // L4: final add and saturation
  // --------------------------------------------------------------------------
  logic [22:0] scaled;

  assign scaled = 23'(add_prefix(32'(l3_pair[0]), 32'(l3_pair[1])));

  always_ff @(posedge clk) begin
    if (scaled[22]) begin
      pixel <= 16'hFFFF;
    end else begin
      pixel <= scaled[21:6];
    end
  end

endmodule
