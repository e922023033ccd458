// ============================================================================
// ga_row_tracker.sv : band slots, row masks and release rules
// ============================================================================
module ga_row_tracker
  import ga_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              lookup_valid,
  input  logic [24:0]       lookup_tag,
  input  logic [3:0]        lookup_module,
  input  logic [2:0]        lookup_row,
  output logic [2:0]        lookup_result,
  output logic              lookup_slot,

  input  logic              packet_end,
  input  logic              packet_good,
  input  logic [2:0]        packet_result,
  input  logic              packet_slot,
  input  logic [24:0]       packet_tag,
  input  logic [3:0]        packet_module,
  input  logic [2:0]        packet_row,

  input  logic              row_written,
  input  logic              row_written_slot,
  input  logic [3:0]        row_written_module,
  input  logic [2:0]        row_written_row,
  input  logic              waiting,

  input  logic [23:0]       timeout,
  input  logic              flush,

  output logic [1:0]        slot_held,
  output logic [1:0][24:0]  slot_tag,
  output logic [1:0][127:0] slot_mask,
  output logic [1:0]        slot_ready,
  output logic [1:0]        slot_released,
  output logic [1:0]        slot_flushed,
  output logic              older_slot,

  input  logic              pass_done,
  input  logic              pass_slot,
  input  logic              seam_missing,

  output logic              event_bad,
  output logic              event_late,
  output logic [1:0]        event_release,
  output logic              event_seam_missing,
  output logic              third_waiting
);

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------
  logic [1:0]        held;
  logic [1:0][24:0]  tag;
  logic [1:0][127:0] mask;
  logic [1:0]        released;
  logic [1:0]        flushed;
  logic              older;
  logic [24:0]       newest;
  logic              newest_valid;
  logic [1:0]        complete;

  // A claimed row whose last beat is not yet in the bank
  logic              pending_valid;
  logic              pending_slot;
  logic [6:0]        pending_index;

  // Completion is registered. A mask is clear when its slot is allocated, so
  // the delay only postpones a pass start or a release by one cycle.
  always_ff @(posedge clk) begin
    complete[0] <= &mask[0];
    complete[1] <= &mask[1];
  end

  // --------------------------------------------------------------------------
  // Lookup
  // --------------------------------------------------------------------------
  // Row claims are looked up for both slots beside the tag match.
  logic [1:0] lookup_match;
  logic [1:0] lookup_claimed;
  logic       lookup_hit_slot;
  logic [6:0] lookup_index;
  logic       lookup_pending;
  logic       lookup_stale;

  assign lookup_index      = {lookup_module, lookup_row};
  assign lookup_pending    = pending_valid & (pending_index == lookup_index);
  assign lookup_match[0]   = held[0] & (tag[0] == lookup_tag);
  assign lookup_match[1]   = held[1] & (tag[1] == lookup_tag);
  assign lookup_claimed[0] = mask[0][lookup_index] | (lookup_pending & !pending_slot);
  assign lookup_claimed[1] = mask[1][lookup_index] | (lookup_pending & pending_slot);
  assign lookup_hit_slot   = lookup_match[1];

  // Order against newest. A tag is later when the difference is 1 .. 2^24-1.
  logic [24:0] lookup_difference;

  ga_adder #(.WIDTH(25), .CUT(1'b0)) u_lookup_order (
    .a        (lookup_tag),
    .b        (~newest),
    .carry_in (1'b1),
    .sum      (lookup_difference)
  );

  assign lookup_stale = newest_valid & (lookup_difference[24] | (lookup_tag == newest));

  // A released band takes no more rows. lookup_valid only qualifies the
  // result for the ingress.
  always_comb begin
    lookup_slot = 1'b0;
    if (|lookup_match) begin
      lookup_slot = lookup_hit_slot;
      if (released[lookup_hit_slot])
        lookup_result = RESULT_LATE;
      else if (lookup_claimed[lookup_hit_slot])
        lookup_result = RESULT_DUP;
      else
        lookup_result = RESULT_HELD;
    end else if (lookup_stale) begin
      lookup_result = RESULT_LATE;
    end else if (!held[0]) begin
      lookup_result = RESULT_NEW;
    end else if (!held[1]) begin
      lookup_slot   = 1'b1;
      lookup_result = RESULT_NEW;
    end else begin
      lookup_result = RESULT_WAIT;
    end
  end

  // --------------------------------------------------------------------------
  // Packet end
  // --------------------------------------------------------------------------
  // The result was taken at beat 0 and is checked again here, because the
  // band can be released or freed, or newest can pass the tag, while the
  // packet streams.
  // packet_tag holds the header from the cycle after beat 0, so the order
  // against newest is taken from a register. A declaration in the last or in
  // this cycle moves newest to the declared band, which equality covers.
  logic [24:0] following_tag;
  logic        packet_later;
  logic        moved_last;
  logic        declared_now;
  logic        end_good;
  logic        held_valid;
  logic        new_valid;
  logic        freed_now;
  logic        claim;
  logic        allocate;
  logic [6:0]  packet_index;

  logic [24:0] pass_tag;

  logic [24:0] packet_difference;

  ga_adder #(.WIDTH(25), .CUT(1'b0)) u_packet_order (
    .a        (packet_tag),
    .b        (~newest),
    .carry_in (1'b1),
    .sum      (packet_difference)
  );

  always_ff @(posedge clk) begin
    pass_tag      <= tag[pass_slot];
    following_tag <= {pass_tag[24:3], pass_tag[2:0] + 3'd1};
    packet_later  <= !newest_valid | (!packet_difference[24] & (packet_tag != newest));
  end

  assign declared_now = seam_missing & (packet_tag == following_tag);
  assign end_good     = packet_end & packet_good;
  assign packet_index = {packet_module, packet_row};
  assign freed_now    = pass_done & (pass_slot == packet_slot);
  assign held_valid   = held[packet_slot] & !released[packet_slot] & !freed_now;
  assign new_valid    = !held[packet_slot] & packet_later & !declared_now
                      & !(moved_last & (packet_tag == newest));
  assign allocate     = end_good & (packet_result == RESULT_NEW) & new_valid;
  assign claim        = allocate | (end_good & (packet_result == RESULT_HELD) & held_valid);

  // --------------------------------------------------------------------------
  // Row written
  // --------------------------------------------------------------------------
  logic       pending_hit;
  logic       mask_set;
  logic [1:0] release_now;

  assign pending_hit = row_written & pending_valid
                     & (row_written_slot == pending_slot)
                     & ({row_written_module, row_written_row} == pending_index);
  // A released band's mask no longer changes, so a row whose last beat lands
  // at or after the release edge stays missing (rule P6). The sequencer sees
  // a mask bit a cycle later than the release, so a bit set at that edge
  // would turn a seam row from zero to data between two of its groups.
  assign mask_set    = pending_hit & held[pending_slot] & !released[pending_slot]
                     & !flush & !release_now[pending_slot];

  // --------------------------------------------------------------------------
  // Timeout and flush
  // --------------------------------------------------------------------------
  logic        waiting_delayed;
  logic [23:0] wait_left;
  logic        wait_at_one;
  logic        wait_at_zero;
  logic        wait_reload;
  logic        timeout_fire;
  logic [1:0]  incomplete;
  logic [1:0]  timeout_release;

  assign incomplete[0] = held[0] & !complete[0] & !released[0];
  assign incomplete[1] = held[1] & !complete[1] & !released[1];

  // Down-counter, loaded with TIMEOUT whenever no packet waits and after
  // every release. A new TIMEOUT value applies from the next load. Its
  // compares with one and zero are made a cycle ahead, on the next value.
  assign timeout_fire = waiting_delayed & wait_at_one;
  assign wait_reload  = !waiting_delayed | timeout_fire;

  // Oldest incomplete band first
  always_comb begin
    timeout_release = 2'b00;
    if (timeout_fire) begin
      if (incomplete[older])
        timeout_release[older] = 1'b1;
      else if (incomplete[!older])
        timeout_release[!older] = 1'b1;
    end
  end

  assign release_now = flush ? incomplete : timeout_release;

  // A loaded zero never fires and never counts. A count from two or more
  // reaches one and fires before it could reach zero.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_delayed <= 1'b0;
      wait_left       <= '0;
      wait_at_one     <= 1'b0;
      wait_at_zero    <= 1'b1;
    end else begin
      waiting_delayed <= waiting;
      if (wait_reload) begin
        wait_left    <= timeout;
        wait_at_one  <= (timeout == 24'd1);
        wait_at_zero <= (timeout == 24'd0);
      end else if (!wait_at_zero) begin
        wait_left   <= wait_left - 24'd1;
        wait_at_one <= (wait_left == 24'd2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Newest tag
  // --------------------------------------------------------------------------
  // newest is never earlier than a held band, so the band after the pass is
  // later than newest only when newest is the pass band itself. An allocation
  // in the same cycle is already later than that band. following_tag is
  // valid here because no seam group issues in the first cycles of a pass,
  // nor in the drain cycles that select the finished slot. Band 7 has no
  // seam, so the band field of following_tag never carries into the frame.
  logic missing_moves_newest;

  assign missing_moves_newest = seam_missing & (newest == tag[pass_slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
      moved_last   <= 1'b0;
    end else begin
      moved_last <= missing_moves_newest & !allocate;
      if (allocate) begin
        newest_valid <= 1'b1;
        newest       <= packet_tag;
      end else if (missing_moves_newest) begin
        newest <= following_tag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      held     <= 2'b00;
      released <= 2'b00;
      flushed  <= 2'b00;
      older    <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (pass_done & (pass_slot == 1'(s))) begin
          held[s]     <= 1'b0;
          released[s] <= 1'b0;
          flushed[s]  <= 1'b0;
        end else if (allocate & (packet_slot == 1'(s))) begin
          held[s]     <= 1'b1;
          released[s] <= 1'b0;
          flushed[s]  <= 1'b0;
        end else if (held[s]) begin
          if (flush | release_now[s])
            released[s] <= 1'b1;
          if (flush)
            flushed[s] <= 1'b1;
        end
      end
      if (allocate)
        older <= (held[!packet_slot] & !(pass_done & (pass_slot != packet_slot))) ? !packet_slot : packet_slot;
      else if (pass_done)
        older <= !pass_slot;
    end
  end

  // A mask is cleared when its slot is freed, so allocation touches no mask.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (allocate & (packet_slot == 1'(s)))
        tag[s] <= packet_tag;
      if (rst | (pass_done & (pass_slot == 1'(s))))
        mask[s] <= '0;
      else if (mask_set & (pending_slot == 1'(s)))
        mask[s][pending_index] <= 1'b1;
    end
  end

  // Pending claim
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (claim) begin
      pending_valid <= 1'b1;
      pending_slot  <= packet_slot;
      pending_index <= packet_index;
    end else if (pending_hit | (pass_done & (pass_slot == pending_slot))) begin
      pending_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign slot_held     = held;
  assign slot_tag      = tag;
  assign slot_mask     = mask;
  assign slot_ready[0] = held[0] & (complete[0] | released[0]);
  assign slot_ready[1] = held[1] & (complete[1] | released[1]);
  assign slot_released = released;
  assign slot_flushed  = flushed;
  assign older_slot    = older;
  assign third_waiting = waiting_delayed;

  // Counter events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_bad          <= 1'b0;
      event_late         <= 1'b0;
      event_release      <= 2'd0;
      event_seam_missing <= 1'b0;
    end else begin
      event_bad          <= packet_end & !packet_good;
      event_late         <= end_good & !claim;
      event_release      <= {1'b0, release_now[0]} + {1'b0, release_now[1]};
      event_seam_missing <= seam_missing;
    end
  end

endmodule
