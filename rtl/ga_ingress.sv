// ============================================================================
// ga_ingress.sv : ingress stream port, packet check and bank write
// ============================================================================
module ga_ingress
  import ga_pkg::*;
(
  input  logic         clk,
  input  logic         rst_first,
  input  logic         rst,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         stop,
  output logic         quiet,

  output logic         lookup_valid,
  output logic [24:0]  lookup_tag,
  output logic [3:0]   lookup_module,
  output logic [2:0]   lookup_row,
  input  logic [2:0]   lookup_result,
  input  logic         lookup_slot,

  output logic         packet_end,
  output logic         packet_good,
  output logic [2:0]   packet_result,
  output logic         packet_slot,
  output logic [24:0]  packet_tag,
  output logic [3:0]   packet_module,
  output logic [2:0]   packet_row,

  output logic         row_written,
  output logic         row_written_slot,
  output logic [3:0]   row_written_module,
  output logic [2:0]   row_written_row,
  output logic         waiting,

  output logic         write_valid,
  output logic         write_slot,
  output logic         write_parity,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_ready
);

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------
  localparam int         DEPTH        = 4;
  localparam logic [1:0] STARTUP_LAST = 2'd2;

  logic                    ready;
  logic                    ready_next;
  logic                    accept;
  logic                    pop;
  logic [DEPTH-1:0][255:0] buffer_data;
  logic [DEPTH-1:0][31:0]  buffer_user;
  logic [DEPTH-1:0]        buffer_last;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [2:0]              buffer_count;
  logic                    boundary;
  logic                    boundary_next;
  logic [1:0]              startup;

  assign s_axis_tready = ready;
  assign accept        = s_axis_tvalid & ready;

  // Buffer entries
  always_ff @(posedge clk) begin
    if (accept) begin
      buffer_data[write_pointer] <= s_axis_tdata;
      buffer_user[write_pointer] <= s_axis_tuser;
      buffer_last[write_pointer] <= s_axis_tlast;
    end
  end

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      buffer_count <= buffer_count + {2'b00, accept} - {2'b00, pop};
    end
  end

  // Packet boundary at the port
  assign boundary_next = accept ? s_axis_tlast : boundary;

  always_ff @(posedge clk) begin
    if (rst)
      boundary <= 1'b1;
    else
      boundary <= boundary_next;
  end

  // Ready rises three cycles after the release of rst
  always_ff @(posedge clk) begin
    if (rst)
      startup <= '0;
    else if (startup != STARTUP_LAST)
      startup <= startup + 2'd1;
  end

  // Ready is a flop, so the fill bound counts the beat that can still arrive
  // in the cycle after it falls. The bound leaves out the pop of this cycle to
  // keep the long lookup path away from the port flop.
  assign ready_next = (startup == STARTUP_LAST)
                    & !(stop & boundary_next)
                    & ((buffer_count + {2'b00, ready}) <= 3'd3);

  // rst_first clears ready one cycle before rst reaches the logic behind it.
  always_ff @(posedge clk) begin
    if (rst_first | rst)
      ready <= 1'b0;
    else
      ready <= ready_next;
  end

  assign quiet = stop & boundary & !ready;

  // --------------------------------------------------------------------------
  // Head stage
  // --------------------------------------------------------------------------
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_user;
  logic         head_last;
  logic         head_advance;
  logic         head_free;

  assign head_free = !head_valid | head_advance;
  assign pop       = (buffer_count != 3'd0) & head_free;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data <= buffer_data[read_pointer];
      head_user <= buffer_user[read_pointer];
      head_last <= buffer_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= (buffer_count != 3'd0);
  end

  // --------------------------------------------------------------------------
  // Packet check
  // --------------------------------------------------------------------------
  logic        first;
  logic [2:0]  beats;
  logic [31:0] header;
  logic        broken;
  logic [2:0]  kept_result;
  logic        kept_slot;

  logic [31:0] packet_user;
  logic [2:0]  index;
  logic [2:0]  result;
  logic        slot;
  logic        user_changed;
  logic        length_bad;
  logic        bad;
  logic        stored;
  logic        write_beat;
  logic        hold_wait;
  logic        hold_write;
  logic        write_load;

  assign packet_user  = first ? head_user : header;
  assign index        = first ? 3'd0 : beats;
  assign result       = first ? lookup_result : kept_result;
  assign slot         = first ? lookup_slot : kept_slot;
  assign user_changed = !first & (head_user != header);
  assign length_bad   = head_last ? (index != 3'd3) : (index >= 3'd3);
  assign bad          = broken | user_changed | length_bad;
  assign stored       = (result == RESULT_HELD) | (result == RESULT_NEW);
  assign write_beat   = stored & !bad;

  // A third-band packet waits here at beat 0. A one-beat packet is already
  // known bad, so it passes and is counted instead of waiting.
  assign hold_wait    = first & !head_last & (lookup_result == RESULT_WAIT);
  assign hold_write   = write_beat & write_valid & !write_ready;
  assign head_advance = head_valid & !hold_wait & !hold_write;
  assign write_load   = head_advance & write_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      first  <= 1'b1;
      beats  <= '0;
      broken <= 1'b0;
    end else if (head_advance) begin
      first  <= head_last;
      broken <= !head_last & bad;
      if (head_last)
        beats <= '0;
      else if (index != 3'd4)
        beats <= index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance & first) begin
      header      <= head_user;
      kept_result <= lookup_result;
      kept_slot   <= lookup_slot;
    end
  end

  // Tracker lookup at beat 0
  assign lookup_valid  = head_valid & first;
  assign lookup_tag    = {head_user[31:10], head_user[5:3]};
  assign lookup_module = head_user[9:6];
  assign lookup_row    = head_user[2:0];
  assign waiting       = head_valid & hold_wait;

  // Packet end at the last beat
  assign packet_end    = head_advance & head_last;
  assign packet_good   = !bad;
  assign packet_result = result;
  assign packet_slot   = slot;
  assign packet_tag    = {packet_user[31:10], packet_user[5:3]};
  assign packet_module = packet_user[9:6];
  assign packet_row    = packet_user[2:0];

  // --------------------------------------------------------------------------
  // Bank write
  // --------------------------------------------------------------------------
  // Row ownership relies on this single write register: a later packet cannot
  // reach its last beat before the earlier claimed row has been written.
  logic write_claim;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else if (write_load)
      write_valid <= 1'b1;
    else if (write_ready)
      write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_slot    <= slot;
      write_parity  <= packet_user[0];
      write_address <= {packet_user[9:6], packet_user[2:1], index[1:0]};
      write_data    <= head_data;
      write_claim   <= head_last;
    end
  end

  assign row_written        = write_valid & write_ready & write_claim;
  assign row_written_slot   = write_slot;
  assign row_written_module = write_address[7:4];
  assign row_written_row    = {write_address[3:2], write_parity};

endmodule
