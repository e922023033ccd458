// ============================================================================
// ga_transposer.sv : ping-pong transposer banks with result queue
// ============================================================================
module ga_transposer
  import ga_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        issue_valid,
  output logic                        issue_credit,

  input  logic                        l3_valid,
  input  logic [LANES*PIXEL_BITS-1:0] l3_data,
  input  logic [7:0]                  l3_tp_address,
  input  logic                        l3_tile_last,

  input  logic                        tile_valid,
  input  logic [FRAME_BITS-1:0]       tile_frame,
  input  logic [7:0]                  tile_row_base,

  input  logic                        stop,
  output logic                        idle,

  output logic                        beat_valid,
  output logic [LANES*PIXEL_BITS-1:0] beat_data,
  output logic [31:0]                 beat_user,
  output logic                        beat_last,
  input  logic                        egress_credit
);

  localparam int GROUP_BITS   = LANES * PIXEL_BITS;
  localparam int BANK_BITS    = GROUP_BITS / 2;
  localparam int CREDIT_BITS  = 4;

  // Ten entries cover the credit loop. An entry written to a bank in cycle n
  // shows as a credit in n + 1, the sequencer loads G0 at the end of n + 1,
  // the result leaves L4 in n + 9 and can be written from the queue in n + 10.
  // With fewer entries issue stalls once in every loop.
  localparam int RESULT_DEPTH = 10;

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------
  logic [RESULT_DEPTH-1:0]                 queue_valid;
  logic [RESULT_DEPTH-1:0]                 push_pointer;
  logic [RESULT_DEPTH-1:0]                 pop_pointer;
  logic [RESULT_DEPTH-1:0][GROUP_BITS-1:0] queue_data;
  logic [RESULT_DEPTH-1:0][7:0]            queue_address;
  logic [RESULT_DEPTH-1:0]                 queue_last;

  logic                  head_valid;
  logic [GROUP_BITS-1:0] head_data;
  logic [7:0]            head_address;
  logic                  head_last;
  logic                  write_go;

  // head select, pointers are one-hot
  always_comb begin
    head_valid   = 1'b0;
    head_data    = '0;
    head_address = '0;
    head_last    = 1'b0;
    for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
      head_valid   = head_valid   | (pop_pointer[entry] & queue_valid[entry]);
      head_data    = head_data    | (queue_data[entry]    & {GROUP_BITS{pop_pointer[entry]}});
      head_address = head_address | (queue_address[entry] & {8{pop_pointer[entry]}});
      head_last    = head_last    | (pop_pointer[entry] & queue_last[entry]);
    end
  end

  // entry storage
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
      if (l3_valid && push_pointer[entry]) begin
        queue_data[entry]    <= l3_data;
        queue_address[entry] <= l3_tp_address;
        queue_last[entry]    <= l3_tile_last;
      end
    end
  end

  // entry flags and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid  <= '0;
      push_pointer <= RESULT_DEPTH'(1);
      pop_pointer  <= RESULT_DEPTH'(1);
    end else begin
      for (int entry = 0; entry < RESULT_DEPTH; entry++) begin
        if (write_go && pop_pointer[entry]) begin
          queue_valid[entry] <= 1'b0;
        end
        if (l3_valid && push_pointer[entry]) begin
          queue_valid[entry] <= 1'b1;
        end
      end

      if (l3_valid) begin
        push_pointer <= {push_pointer[RESULT_DEPTH-2:0], push_pointer[RESULT_DEPTH-1]};
      end

      if (write_go) begin
        pop_pointer <= {pop_pointer[RESULT_DEPTH-2:0], pop_pointer[RESULT_DEPTH-1]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue credits
  // --------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] credit_count;
  logic [CREDIT_BITS-1:0] credit_count_next;
  logic                   credit_one;
  logic                   credit_two;

  // issue_credit in cycle n allows one G0 load at the end of n. A group in G0
  // has already taken a credit that the counter shows only in n + 1, so the
  // next load needs a second one.
  assign issue_credit = credit_two | (credit_one & ~issue_valid);

  always_comb begin
    credit_count_next = credit_count;
    if (write_go) begin
      credit_count_next = credit_count_next + CREDIT_BITS'(1);
    end
    if (issue_valid) begin
      credit_count_next = credit_count_next - CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= CREDIT_BITS'(RESULT_DEPTH);
      credit_one   <= 1'b1;
      credit_two   <= 1'b1;
    end else begin
      credit_count <= credit_count_next;
      credit_one   <= credit_count_next >= CREDIT_BITS'(1);
      credit_two   <= credit_count_next >= CREDIT_BITS'(2);
    end
  end

  // --------------------------------------------------------------------------
  // Half ownership
  // --------------------------------------------------------------------------
  // read_owner[h] = 1 gives half h to the read side, 0 to the write side
  logic [1:0] read_owner;
  logic       write_half;
  logic       write_started;
  logic       read_half;
  logic [7:0] read_address;
  logic       row_start;
  logic       read_go;

  assign write_go  = head_valid & ~read_owner[write_half];
  assign row_start = read_address[4:0] == 5'd0;
  assign read_go   = read_owner[read_half] & egress_credit & ~(row_start & stop);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_owner    <= 2'b00;
      write_half    <= 1'b0;
      write_started <= 1'b0;
      read_half     <= 1'b0;
      read_address  <= 8'd0;
    end else begin
      // write side, hands the half over after its last group
      if (write_go) begin
        write_started <= ~head_last;
        if (head_last) begin
          read_owner[write_half] <= 1'b1;
          write_half             <= ~write_half;
        end
      end

      // read side, hands the half back after row 7, group 31
      if (read_go) begin
        read_address <= read_address + 8'd1;
        if (read_address == 8'hFF) begin
          read_owner[read_half] <= 1'b0;
          read_half             <= ~read_half;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile metadata
  // --------------------------------------------------------------------------
  // Two pending entries, because a tile row may announce itself before the
  // previous one has made its first write.
  logic [1:0][FRAME_BITS-1:0] pending_frame;
  logic [1:0][4:0]            pending_base;
  logic                       pending_push;
  logic                       pending_pop;
  logic [1:0][FRAME_BITS-1:0] half_frame;
  logic [1:0][4:0]            half_base;
  logic                       first_write;

  assign first_write = write_go & ~write_started;

  // row base is a multiple of eight
  always_ff @(posedge clk) begin
    if (tile_valid) begin
      pending_frame[pending_push] <= tile_frame;
      pending_base[pending_push]  <= tile_row_base[7:3];
    end
    if (first_write) begin
      half_frame[write_half] <= pending_frame[pending_pop];
      half_base[write_half]  <= pending_base[pending_pop];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_push <= 1'b0;
      pending_pop  <= 1'b0;
    end else begin
      if (tile_valid) begin
        pending_push <= ~pending_push;
      end
      if (first_write) begin
        pending_pop <= ~pending_pop;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [1:0]                bank_enable;
  logic [1:0]                bank_write;
  logic [1:0][7:0]           bank_address;
  logic [3:0][BANK_BITS-1:0] bank_read_data;

  assign bank_enable[0]  = (write_go & ~write_half) | (read_go & ~read_half);
  assign bank_enable[1]  = (write_go &  write_half) | (read_go &  read_half);
  assign bank_write      = ~read_owner;
  assign bank_address[0] = read_owner[0] ? read_address : head_address;
  assign bank_address[1] = read_owner[1] ? read_address : head_address;

  ga_sram_256x64 u_tp_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (head_data[BANK_BITS-1:0]),
    .read_data  (bank_read_data[0])
  );

  ga_sram_256x64 u_tp_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (head_data[GROUP_BITS-1:BANK_BITS]),
    .read_data  (bank_read_data[1])
  );

  ga_sram_256x64 u_tp_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (head_data[BANK_BITS-1:0]),
    .read_data  (bank_read_data[2])
  );

  ga_sram_256x64 u_tp_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (head_data[GROUP_BITS-1:BANK_BITS]),
    .read_data  (bank_read_data[3])
  );

  // --------------------------------------------------------------------------
  // Beats to the egress
  // --------------------------------------------------------------------------
  logic beat_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= read_go;
      if (read_go) begin
        beat_last <= read_address[4:0] == 5'd31;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      beat_half <= read_half;
      beat_user <= {2'b00, half_frame[read_half], half_base[read_half], read_address[7:5]};
    end
  end

  assign beat_data = beat_half ? {bank_read_data[3], bank_read_data[2]} : {bank_read_data[1], bank_read_data[0]};

  assign idle = row_start & ~beat_valid;

endmodule
