// ============================================================================
// ga_gather.sv : window read and 32-tap select into tap registers
// ============================================================================
module ga_gather
  import ga_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        g0_valid,
  input  logic [LANES-1:0][21:0]      g0_u,
  input  logic [7:0]                  g0_fv,
  input  logic [LANES-1:0][6:0]       g0_weight,
  input  logic                        g0_top_odd,
  input  logic                        g0_slot,
  input  logic [3:0]                  g0_module,
  input  logic [1:0]                  g0_even_row,
  input  logic [1:0]                  g0_even_source,
  input  logic [1:0]                  g0_odd_row,
  input  logic [1:0]                  g0_odd_source,
  input  logic                        g0_step_negative,
  input  logic [7:0]                  g0_tp_address,
  input  logic                        g0_tile_last,

  output logic [7:0]                  read_enable,
  output logic [7:0][7:0]             read_address,
  input  logic [7:0][127:0]           read_data,

  output logic                        g3_valid,
  output logic [LANES-1:0][3:0][15:0] g3_taps,
  output logic [LANES-1:0][7:0]       g3_fu,
  output logic [7:0]                  g3_fv,
  output logic                        g3_top_odd,
  output logic [LANES-1:0][6:0]       g3_weight,
  output logic [7:0]                  g3_tp_address,
  output logic                        g3_tile_last
);

  // --------------------------------------------------------------------------
  // G0 to G1: window, bank addresses and column selects
  // --------------------------------------------------------------------------

  // Column selects
  // A select bit is {group parity, pixel}, the low four bits of the column.
  // The right column is the left one plus one, clamped at 63.
  logic [LANES-1:0][5:0]  column;
  logic [LANES-1:0][15:0] left_select;
  logic [LANES-1:0][15:0] right_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column[lane]       = g0_u[lane][21:16];
      left_select[lane]  = 16'd1 << column[lane][3:0];
      right_select[lane] = {left_select[lane][14:0], left_select[lane][15]};
      if (&column[lane]) begin
        right_select[lane] = left_select[lane];
      end
    end
  end

  // Window
  // Group K holds the smallest column and group K+1 is read only when a
  // right column reaches it. Group 7 has no K+1, because the right column is
  // clamped into it. The even group bank reads whichever of K and K+1 is
  // even, the odd group bank the other.
  logic [5:0] last_column;
  logic [2:0] window_group;
  logic       window_wide;
  logic [1:0] group_needed;
  logic [1:0] even_group_address;
  logic [1:0] odd_group_address;

  assign window_group       = g0_step_negative ? column[LANES-1][5:3] : column[0][5:3];
  assign last_column        = g0_step_negative ? column[0] : column[LANES-1];
  assign window_wide        = (last_column[5:3] != window_group) | ((&last_column[2:0]) & ~(&window_group));
  assign group_needed[0]    = ~window_group[0] | window_wide;
  assign group_needed[1]    = window_group[0] | window_wide;
  assign even_group_address = window_group[2:1] + {1'b0, window_group[0]};
  assign odd_group_address  = window_group[2:1];

  // Row banks
  logic [1:0]      row_active;
  logic [1:0]      row_slot;
  logic [1:0][1:0] row_address;

  assign row_active[0]  = g0_valid & (g0_even_source != SOURCE_ZERO);
  assign row_active[1]  = g0_valid & (g0_odd_source != SOURCE_ZERO);
  assign row_slot[0]    = g0_slot ^ (g0_even_source == SOURCE_OTHER);
  assign row_slot[1]    = g0_slot ^ (g0_odd_source == SOURCE_OTHER);
  assign row_address[0] = g0_even_row;
  assign row_address[1] = g0_odd_row;

  logic [7:0]      next_enable;
  logic [7:0][7:0] next_address;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_enable[bank] = row_active[bank[1]] & (row_slot[bank[1]] == bank[2]) & group_needed[bank[0]];
      if (bank[0]) begin
        next_address[bank] = {g0_module, row_address[bank[1]], odd_group_address};
      end else begin
        next_address[bank] = {g0_module, row_address[bank[1]], even_group_address};
      end
    end
  end

  // G1 registers
  logic                        g1_valid;
  logic                        g1_tile_last;
  logic [LANES-1:0][15:0]      g1_left_select;
  logic [LANES-1:0][15:0]      g1_right_select;
  logic [LANES-1:0][7:0]       g1_fu;
  logic [7:0]                  g1_fv;
  logic                        g1_top_odd;
  logic [LANES-1:0][6:0]       g1_weight;
  logic [7:0]                  g1_tp_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      g1_valid     <= 1'b0;
      g1_tile_last <= 1'b0;
      read_enable  <= '0;
    end else begin
      g1_valid     <= g0_valid;
      g1_tile_last <= g0_valid & g0_tile_last;
      read_enable  <= next_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_address    <= next_address;
    g1_left_select  <= left_select;
    g1_right_select <= right_select;
    g1_fv           <= g0_fv;
    g1_top_odd      <= g0_top_odd;
    g1_weight       <= g0_weight;
    g1_tp_address   <= g0_tp_address;
    for (int lane = 0; lane < LANES; lane++) begin
      g1_fu[lane] <= g0_u[lane][15:8];
    end
  end

  // --------------------------------------------------------------------------
  // G1 to G2: selects registered beside the banks
  // --------------------------------------------------------------------------
  // Bank select is the read enable one cycle on, so a bank that was not read
  // (zero source, or a group that no lane needs) contributes nothing. Each
  // tap keeps its own select register, so that the even and odd taps' select
  // registers can be placed beside their own bank pairs.
  logic                        g2_valid;
  logic                        g2_tile_last;
  logic [7:0][15:0]            g2_bank_select;
  logic [LANES-1:0][3:0][15:0] g2_tap_select;
  logic [LANES-1:0][7:0]       g2_fu;
  logic [7:0]                  g2_fv;
  logic                        g2_top_odd;
  logic [LANES-1:0][6:0]       g2_weight;
  logic [7:0]                  g2_tp_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      g2_valid     <= 1'b0;
      g2_tile_last <= 1'b0;
    end else begin
      g2_valid     <= g1_valid;
      g2_tile_last <= g1_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    g2_fu          <= g1_fu;
    g2_fv          <= g1_fv;
    g2_top_odd     <= g1_top_odd;
    g2_weight      <= g1_weight;
    g2_tp_address  <= g1_tp_address;
  end

  // Each bank's select is held in sixteen copies, one for each bit of the
  // 16-bit pixel words, so that a copy drives the eight slot-select gates
  // of one bit slice. A single register drove all 128 slot-select gates of
  // its bank through a buffer tree spread over the tap-select region (run
  // R5's worst setup path at the slow corner, from g2_bank_select[1] to
  // g3_taps[205], -31.3 ps over 85 endpoints). Without keep, synthesis
  // merges the copies again.
  (* keep *)
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        g2_bank_select[bank][bit_index] <= read_enable[bank];
      end
    end
  end

  // Taps 0 and 2, and taps 1 and 3, take equal selects. Without keep,
  // synthesis merges each pair into one register that drives the tap
  // multiplexers of both bank pairs (run R4's worst setup path at the slow
  // corner, from g2_tap_select to g3_taps, crossed the core that way).
  (* keep *)
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      g2_tap_select[lane][0] <= g1_left_select[lane];
      g2_tap_select[lane][1] <= g1_right_select[lane];
      g2_tap_select[lane][2] <= g1_left_select[lane];
      g2_tap_select[lane][3] <= g1_right_select[lane];
    end
  end

  // --------------------------------------------------------------------------
  // G2 to G3: one-hot AND-OR from rd_out into the tap registers
  // --------------------------------------------------------------------------
  // Only AND-OR logic follows the macros here, at most five gates with the
  // buffers. The 32:1 select of a tap is factored into the slot select of its
  // bank pair and a 16:1 select over group parity and pixel.

  // Slot select, one per bank pair in the channel between the two slots,
  // each bit gated by the bank selects' copies of that bit
  logic [3:0][127:0] channel;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int source = 0; source < 8; source++) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          channel[pair][source * 16 + bit_index] =
            (g2_bank_select[pair][bit_index]     & read_data[pair][source * 16 + bit_index]) |
            (g2_bank_select[pair + 4][bit_index] & read_data[pair + 4][source * 16 + bit_index]);
        end
      end
    end
  end

  // Tap select, tap = {row parity, right}
  logic [LANES-1:0][3:0][15:0] tap_value;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int tap = 0; tap < 4; tap++) begin
        tap_value[lane][tap] = '0;
        for (int source = 0; source < 16; source++) begin
          tap_value[lane][tap] = tap_value[lane][tap] | ({16{g2_tap_select[lane][tap][source]}} & channel[(tap / 2) * 2 + source / 8][(source % 8) * 16 +: 16]);
        end
      end
    end
  end

  // G3 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      g3_valid     <= 1'b0;
      g3_tile_last <= 1'b0;
    end else begin
      g3_valid     <= g2_valid;
      g3_tile_last <= g2_tile_last;
    end
  end

  always_ff @(posedge clk) begin
    g3_taps       <= tap_value;
    g3_fu         <= g2_fu;
    g3_fv         <= g2_fv;
    g3_top_odd    <= g2_top_odd;
    g3_weight     <= g2_weight;
    g3_tp_address <= g2_tp_address;
  end

endmodule
