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
  input  logic [1:0]   slot_released,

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
  localparam int         DEPTH        = 3;
  localparam logic [1:0] LAST_ENTRY   = 2'd2;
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
  logic [1:0]              buffer_count;
  logic                    boundary;
  logic                    boundary_next;
  logic [1:0]              startup;

  assign s_axis_tready = ready;
  assign accept        = s_axis_tvalid & ready;

  // While ready is high the entry under the write pointer is free, so it
  // takes the pins on every such cycle. The enables then come from flops
  // only, and the pins drive nothing but data inputs.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (ready & (write_pointer == 2'(e))) begin
        buffer_data[e] <= s_axis_tdata;
        buffer_user[e] <= s_axis_tuser;
        buffer_last[e] <= s_axis_tlast;
      end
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
        write_pointer <= (write_pointer == LAST_ENTRY) ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= (read_pointer == LAST_ENTRY) ? 2'd0 : read_pointer + 2'd1;
      buffer_count <= buffer_count + {1'b0, accept} - {1'b0, pop};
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
  // in the cycle after it falls. The bound leaves out the pop of this cycle
  // to keep the stall path away from the port flop.
  assign ready_next = (startup == STARTUP_LAST)
                    & !(stop & boundary_next)
                    & (({1'b0, buffer_count} + {2'b00, ready}) <= 3'(DEPTH - 1));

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
  logic         head_changed;
  logic         head_advance;
  logic         head_free;
  logic [31:0]  pop_user;
  logic         pop_changed;
  logic         write_valid_stage;
  logic         write_wait;
  logic         wait_checked;
  logic         write_store;
  logic         write_claim;
  logic         write_free;

  logic        first;
  logic [31:0] header;

  assign head_advance = head_valid & write_free;
  assign head_free    = !head_valid | head_advance;
  assign pop          = (buffer_count != 2'd0) & head_free;

  // The tuser compare against the packet header is made as the beat enters
  // the head, so the packet check at the head starts from registers. The
  // header is loaded from the head in the cycle that beat 0 leaves it.
  assign pop_user    = buffer_user[read_pointer];
  assign pop_changed = (head_advance & first) ? (pop_user != head_user) : (pop_user != header);

  always_ff @(posedge clk) begin
    if (pop) begin
      head_data    <= buffer_data[read_pointer];
      head_user    <= pop_user;
      head_last    <= buffer_last[read_pointer];
      head_changed <= pop_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= (buffer_count != 2'd0);
  end

  // --------------------------------------------------------------------------
  // Packet check
  // --------------------------------------------------------------------------
  logic [2:0]  beats;
  logic        broken;
  logic [2:0]  kept_result;
  logic        kept_slot;

  logic [3:0]  place_module;
  logic [2:0]  place_row;
  logic [2:0]  index;
  logic [2:0]  result;
  logic        slot;
  logic        user_changed;
  logic        length_bad;
  logic        bad;
  logic        stored;

  // Lookup result of the cycle before
  logic [2:0]  found_result;
  logic        found_slot;
  logic        found_stored;

  // Beat 0 in the write stage for its first cycle
  logic        write_fresh;

  assign place_module = first ? head_user[9:6] : header[9:6];
  assign place_row    = first ? head_user[2:0] : header[2:0];
  assign index        = first ? 3'd0 : beats;
  assign result       = write_fresh ? found_result : kept_result;
  assign slot         = write_fresh ? found_slot : kept_slot;
  assign user_changed = !first & head_changed;
  assign length_bad   = head_last ? (index != 3'd3) : (index >= 3'd3);
  assign bad          = broken | user_changed | length_bad;
  assign stored       = (result == RESULT_HELD) | (result == RESULT_NEW);
  assign found_stored = (found_result == RESULT_HELD) | (found_result == RESULT_NEW);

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

  // The lookup is registered before use. Beat 0 takes the lookup of the cycle
  // in which it left the head, in its first cycle in the write stage, and a
  // waiting packet repeats it there. The packet ahead ended in an earlier
  // cycle, so the result already sees its allocation and row claim.
  logic        wait_over;

  always_ff @(posedge clk) begin
    found_result <= lookup_result;
    found_slot   <= lookup_slot;
  end

  assign wait_over = write_valid_stage & write_wait & wait_checked & (found_result != RESULT_WAIT);

  // Header and the result kept for the later beats
  always_ff @(posedge clk) begin
    if (head_advance & first)
      header <= head_user;
  end

  always_ff @(posedge clk) begin
    if (write_fresh | wait_over) begin
      kept_result <= found_result;
      kept_slot   <= found_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------
  // Beat 0 of a third-band packet waits here and repeats its lookup. Row
  // ownership relies on this single stage after the packet check: a later
  // packet cannot reach its last beat before an earlier claimed row has been
  // written.
  // A beat for a released band is dropped here, so no write reaches a band
  // that is released or in its pass.
  logic write_slot_stage;
  logic write_bad;
  logic write_wait_allowed;
  logic fresh_wait;
  logic fresh_store;
  logic wait_now;
  logic store_now;
  logic slot_now;
  logic write_drop;

  assign fresh_wait  = write_wait_allowed & (found_result == RESULT_WAIT);
  assign fresh_store = found_stored & !write_bad;
  assign wait_now    = write_fresh ? fresh_wait : write_wait;
  assign store_now   = write_fresh ? fresh_store : write_store;
  assign slot_now    = write_fresh ? found_slot : write_slot_stage;

  assign write_drop = slot_released[slot_now];
  assign write_free = !write_valid_stage | (!wait_now & (!store_now | write_drop | write_ready));

  // wait_checked marks a registered result taken from the write stage itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_stage <= 1'b0;
      write_fresh       <= 1'b0;
      write_wait        <= 1'b0;
      wait_checked      <= 1'b0;
    end else begin
      write_fresh <= head_advance & first;
      if (head_advance) begin
        write_valid_stage <= 1'b1;
        write_wait        <= 1'b0;
        wait_checked      <= 1'b0;
      end else if (write_free) begin
        write_valid_stage <= 1'b0;
      end else if (wait_over) begin
        write_wait <= 1'b0;
      end else begin
        write_wait   <= wait_now;
        wait_checked <= wait_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_advance) begin
      write_store        <= stored & !bad;
      write_slot_stage   <= slot;
      write_bad          <= bad;
      write_wait_allowed <= first & !head_last;
      write_parity       <= place_row[0];
      write_address      <= {place_module, place_row[2:1], index[1:0]};
      write_data         <= head_data;
      write_claim        <= head_last & !bad;
    end else if (wait_over) begin
      write_store      <= found_stored & !(head_valid & user_changed);
      write_slot_stage <= found_slot;
    end else if (write_fresh) begin
      write_store      <= fresh_store;
      write_slot_stage <= found_slot;
    end
  end

  assign write_valid = write_valid_stage & !wait_now & store_now & !write_drop;
  assign waiting     = write_valid_stage & wait_now;

  // --------------------------------------------------------------------------
  // Tracker interface
  // --------------------------------------------------------------------------
  // Lookup from the head. While beat 0 waits in the write stage, the head
  // still holds its tuser or holds beat 1 of the same packet. A beat 1 with
  // another tuser makes the packet bad, and beat 0 is then not stored.
  assign lookup_valid  = waiting | (head_valid & first);
  assign lookup_tag    = {head_user[31:10], head_user[5:3]};
  assign lookup_module = head_user[9:6];
  assign lookup_row    = head_user[2:0];

  // Packet end at the last beat. The packet fields hold the header from the
  // cycle after beat 0, and the kept result from the cycle after that. A
  // packet shorter than four beats is bad and needs neither. Everything but
  // the advance itself comes from registers, so the tracker can prepare its
  // update and gate it with packet_end alone.
  assign packet_end    = head_advance & head_last;
  assign packet_good   = !bad;
  assign packet_result = kept_result;
  assign packet_slot   = kept_slot;
  assign packet_tag    = {header[31:10], header[5:3]};
  assign packet_module = header[9:6];
  assign packet_row    = header[2:0];

  assign write_slot         = slot_now;
  assign row_written        = write_valid & write_ready & write_claim;
  assign row_written_slot   = slot_now;
  assign row_written_module = write_address[7:4];
  assign row_written_row    = {write_address[3:2], write_parity};

endmodule
