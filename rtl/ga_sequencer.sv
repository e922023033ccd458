// ============================================================================
// ga_sequencer.sv : band pass order, geometry fetch and group issue
// ============================================================================
module ga_sequencer
  import ga_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [1:0]        slot_held,
  input  logic [1:0][24:0]  slot_tag,
  input  logic [1:0][127:0] slot_mask,
  input  logic [1:0]        slot_ready,
  input  logic [1:0]        slot_released,
  input  logic [1:0]        slot_flushed,
  input  logic              older_slot,

  output logic              pass_done,
  output logic              pass_slot,
  output logic              seam_missing,

  output logic              pass_active,
  output logic              at_frame_boundary,
  input  logic              commit_busy,

  output logic              geometry_read,
  output logic [5:0]        geometry_address,
  input  logic [27:0]       geometry_data,

  input  logic              issue_credit,

  output logic              g0_valid,
  output logic [7:0][21:0]  g0_u,
  output logic [7:0]        g0_fv,
  output logic [7:0][6:0]   g0_weight,
  output logic              g0_top_odd,
  output logic              g0_slot,
  output logic [3:0]        g0_module,
  output logic [1:0]        g0_even_row,
  output logic [1:0]        g0_even_source,
  output logic [1:0]        g0_odd_row,
  output logic [1:0]        g0_odd_source,
  output logic              g0_step_negative,
  output logic [7:0]        g0_tp_address,
  output logic              g0_tile_last,

  output logic              tile_valid,
  output logic [21:0]       tile_frame,
  output logic [7:0]        tile_row_base
);

  localparam logic [6:0] UNITY          = 7'd64;
  localparam logic [2:0] BOUNDARY_HOLD  = 3'd4;

  // --------------------------------------------------------------------------
  // Pass state
  // --------------------------------------------------------------------------
  logic        running;
  logic        current_slot;
  logic [2:0]  band;
  logic [21:0] frame;
  logic [24:0] following_tag;
  logic        missing_declared;
  logic [1:0]  tile;
  logic        seam_section;
  logic [1:0]  column;
  logic [2:0]  row;
  logic [2:0]  group;
  logic        drain_pending;
  logic [1:0]  drain_count;
  logic        done_slot;

  logic        next_slot;
  logic        start_ready;
  logic        start_idle;
  logic        start_chain;
  logic        issue;
  logic        group_last;
  logic        module_last;
  logic        tile_last;
  logic        pass_last;
  logic [1:0]  load_index;
  logic        load_final;
  logic [3:0]  module_index;

  // --------------------------------------------------------------------------
  // Geometry records of one tile row
  // --------------------------------------------------------------------------
  logic [3:0][21:0] record_u0;
  logic [3:0][7:0]  record_v0;
  logic [3:0][17:0] record_step;
  logic [3:0][27:0] record_weight;
  logic [3:0]       record_full;

  // --------------------------------------------------------------------------
  // Geometry fetch
  // --------------------------------------------------------------------------
  // Records are fetched in module order 0 to 15, each into the register of
  // its tile column once the seam rows of the previous tile row have taken
  // it. Module 0 starts the geometry of a new pass.
  logic [3:0] fetch_module;
  logic [1:0] fetch_word;
  logic       fetch_pass_start;
  logic       fetch_open;
  logic       return_valid;
  logic [1:0] return_index;
  logic [1:0] return_word;

  logic       target_slot;
  logic       target_held;
  logic       target_band_zero;
  logic       boundary_raw;
  logic [2:0] boundary_count;
  logic       boundary_claim;
  logic       claim_want;
  logic       boundary_next;
  logic       boundary_delayed;
  logic       boundary_delayed_more;

  assign fetch_pass_start = (fetch_module == 4'd0) & (fetch_word == 2'd0);
  assign target_slot      = (running | drain_pending) ? !current_slot : older_slot;
  assign target_held      = slot_held[target_slot];
  assign target_band_zero = (slot_tag[target_slot][2:0] == 3'd0);

  // Frame boundary: the next fetch starts a band-0 pass, or nothing is held
  assign boundary_raw = fetch_pass_start
                      & (target_held ? target_band_zero
                                     : (!running & !drain_pending & !slot_held[0] & !slot_held[1]));

  // The boundary is held high for a few cycles before the band-0 fetch is
  // claimed, so that a pending commit can start.
  assign claim_want    = fetch_pass_start & !record_full[0] & target_held
                       & (!target_band_zero | (boundary_count == BOUNDARY_HOLD));
  assign boundary_next = boundary_raw & !boundary_claim & !claim_want;

  // A fetch waits for three cycles of low boundary, which covers the commit
  // logic's reaction time before commit_busy rises.
  assign fetch_open    = !record_full[fetch_module[1:0]] & (!fetch_pass_start | boundary_claim);
  assign geometry_read = fetch_open & !commit_busy
                       & !at_frame_boundary & !boundary_delayed & !boundary_delayed_more;
  assign geometry_address = {fetch_module, fetch_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_module          <= '0;
      fetch_word            <= '0;
      boundary_count        <= '0;
      boundary_claim        <= 1'b0;
      at_frame_boundary     <= 1'b0;
      boundary_delayed      <= 1'b0;
      boundary_delayed_more <= 1'b0;
      return_valid          <= 1'b0;
    end else begin
      if (geometry_read) begin
        fetch_word <= fetch_word + 2'd1;
        if (fetch_word == 2'd3)
          fetch_module <= fetch_module + 4'd1;
      end
      if (!boundary_raw)
        boundary_count <= '0;
      else if (boundary_count != BOUNDARY_HOLD)
        boundary_count <= boundary_count + 3'd1;
      if (geometry_read & fetch_pass_start)
        boundary_claim <= 1'b0;
      else if (claim_want)
        boundary_claim <= 1'b1;
      at_frame_boundary     <= boundary_next;
      boundary_delayed      <= at_frame_boundary;
      boundary_delayed_more <= boundary_delayed;
      return_valid          <= geometry_read;
    end
  end

  always_ff @(posedge clk) begin
    if (geometry_read) begin
      return_index <= fetch_module[1:0];
      return_word  <= fetch_word;
    end
  end

  // Record capture
  always_ff @(posedge clk) begin
    if (return_valid) begin
      case (return_word)
        2'd0:    record_u0[return_index]     <= geometry_data[21:0];
        2'd1:    record_v0[return_index]     <= geometry_data[7:0];
        2'd2:    record_step[return_index]   <= geometry_data[17:0];
        default: record_weight[return_index] <= geometry_data;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_full <= '0;
    end else begin
      if (return_valid & (return_word == 2'd3))
        record_full[return_index] <= 1'b1;
      if (issue & module_last & load_final)
        record_full[load_index] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Module parameters
  // --------------------------------------------------------------------------
  // The next module's record is registered, and its parameters derived from
  // it into stage registers, so the record select and the lane offset adders
  // stay off the issue path. The next module index is stable for at least
  // eight groups before it is loaded.
  logic [21:0]      load_step;
  logic [27:0]      load_weight;
  logic [7:0][21:0] load_offset;
  logic [6:0]       load_left;
  logic [6:0]       load_right;
  logic [6:0]       load_top;
  logic [6:0]       load_bottom;

  logic             stage_valid;
  logic [1:0]       stage_index;
  logic [21:0]      stage_u0;
  logic [7:0]       stage_v0;
  logic [21:0]      stage_step8;
  logic [7:0][21:0] stage_offset;
  logic             stage_negative;
  logic [6:0]       stage_left;
  logic [6:0]       stage_right;
  logic [6:0]       stage_top;
  logic [6:0]       stage_bottom;
  logic [6:0]       stage_left_top;
  logic [6:0]       stage_left_bottom;
  logic [6:0]       stage_right_top;
  logic [6:0]       stage_right_bottom;
  logic             stage_ready;

  logic [21:0]      module_u0;
  logic [7:0]       module_v0;
  logic [21:0]      module_step8;
  logic [7:0][21:0] module_offset;
  logic             module_negative;
  logic [6:0]       module_left;
  logic [6:0]       module_right;
  logic [6:0]       module_top;
  logic [6:0]       module_bottom;
  logic [6:0]       module_left_top;
  logic [6:0]       module_left_bottom;
  logic [6:0]       module_right_top;
  logic [6:0]       module_right_bottom;
  logic [21:0]      row_u;

  // Next record, then its parameters a cycle later
  logic [1:0]  raw_index;
  logic        raw_valid;
  logic [21:0] raw_u0;
  logic [7:0]  raw_v0;
  logic [17:0] raw_step;
  logic [27:0] raw_weight;

  always_ff @(posedge clk) begin
    raw_index  <= load_index;
    raw_u0     <= record_u0[load_index];
    raw_v0     <= record_v0[load_index];
    raw_step   <= record_step[load_index];
    raw_weight <= record_weight[load_index];
  end

  // u stays inside 0 .. 2^22-1 by the record's range rule, so modulo 2^22
  // arithmetic on the step gives exact lane coordinates.
  assign load_step   = {{4{raw_step[17]}}, raw_step};
  assign load_weight = raw_weight;
  assign load_left   = load_weight[6:0];
  assign load_right  = load_weight[13:7];
  assign load_top    = load_weight[20:14];
  assign load_bottom = load_weight[27:21];

  // Lane offsets s*k
  logic [21:0] step_twice;
  logic [21:0] step_four;
  logic [21:0] step_eight;

  assign step_twice = load_step << 1;
  assign step_four  = load_step << 2;
  assign step_eight = load_step << 3;

  assign load_offset[0] = 22'd0;
  assign load_offset[1] = load_step;
  assign load_offset[2] = step_twice;
  assign load_offset[4] = step_four;

  ga_adder #(.WIDTH(22)) u_offset_three (
    .a        (load_step),
    .b        (step_twice),
    .carry_in (1'b0),
    .sum      (load_offset[3])
  );

  ga_adder #(.WIDTH(22)) u_offset_five (
    .a        (load_step),
    .b        (step_four),
    .carry_in (1'b0),
    .sum      (load_offset[5])
  );

  ga_adder #(.WIDTH(22)) u_offset_six (
    .a        (step_twice),
    .b        (step_four),
    .carry_in (1'b0),
    .sum      (load_offset[6])
  );

  // 8s - s as 8s + ~s + 1
  ga_adder #(.WIDTH(22)) u_offset_seven (
    .a        (step_eight),
    .b        (~load_step),
    .carry_in (1'b1),
    .sum      (load_offset[7])
  );

  always_ff @(posedge clk) begin
    stage_index        <= raw_index;
    stage_u0           <= raw_u0;
    stage_v0           <= raw_v0;
    stage_step8        <= step_eight;
    stage_offset       <= load_offset;
    stage_negative     <= raw_step[17];
    stage_left         <= load_left;
    stage_right        <= load_right;
    stage_top          <= load_top;
    stage_bottom       <= load_bottom;
    stage_left_top     <= (load_left < load_top) ? load_left : load_top;
    stage_left_bottom  <= (load_left < load_bottom) ? load_left : load_bottom;
    stage_right_top    <= (load_right < load_top) ? load_right : load_top;
    stage_right_bottom <= (load_right < load_bottom) ? load_right : load_bottom;
  end

  // A record emptied at a module change is not staged again until refilled.
  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid   <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      raw_valid   <= record_full[load_index] & !(issue & module_last & load_final);
      stage_valid <= raw_valid & (raw_index == load_index);
    end
  end

  assign stage_ready = stage_valid & (stage_index == load_index);

  logic load_module;

  assign load_module = start_idle | start_chain | (issue & module_last & !pass_last);

  always_ff @(posedge clk) begin
    if (load_module) begin
      module_u0           <= stage_u0;
      module_v0           <= stage_v0;
      module_step8        <= stage_step8;
      module_offset       <= stage_offset;
      module_negative     <= stage_negative;
      module_left         <= stage_left;
      module_right        <= stage_right;
      module_top          <= stage_top;
      module_bottom       <= stage_bottom;
      module_left_top     <= stage_left_top;
      module_left_bottom  <= stage_left_bottom;
      module_right_top    <= stage_right_top;
      module_right_bottom <= stage_right_bottom;
    end
  end

  // u of lane 0 for the next group
  logic [21:0] row_u_step;

  ga_adder #(.WIDTH(22)) u_row_step (
    .a        (row_u),
    .b        (module_step8),
    .carry_in (1'b0),
    .sum      (row_u_step)
  );

  always_ff @(posedge clk) begin
    if (load_module)
      row_u <= stage_u0;
    else if (issue & group_last)
      row_u <= module_u0;
    else if (issue)
      row_u <= row_u_step;
  end

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  assign group_last   = (group == 3'd7);
  assign module_last  = group_last & (seam_section | (row == 3'd6));
  assign tile_last    = group_last & seam_section & (column == 2'd3);
  assign pass_last    = tile_last & (tile == 2'd3);
  assign load_index   = running ? (column + 2'd1) : 2'd0;
  assign load_final   = seam_section ? (column != 2'd3) : (column == 2'd3);
  assign module_index = {tile, column};

  // The next pass takes the other slot while the current one runs or drains.
  assign next_slot   = (running | drain_pending) ? !current_slot : older_slot;
  assign start_ready = slot_held[next_slot] & slot_ready[next_slot] & stage_ready;
  assign start_idle  = !running & start_ready;
  assign start_chain = issue & pass_last & start_ready;

  // --------------------------------------------------------------------------
  // Seam rule
  // --------------------------------------------------------------------------
  // The tag comparison is registered. A slot allocated in the last cycle has
  // no valid comparison yet, so its seam groups wait one more cycle.
  logic [1:0] following_match;
  logic [1:0] held_delayed;
  logic       other_slot;
  logic       other_known;
  logic       other_following;
  logic       other_later;
  logic       other_empty;
  logic       other_row_set;
  logic       seam_group;
  logic       seam_wait;
  logic       seam_zero;
  logic       seam_declare;

  // Valid from the fourth cycle of a pass, long before its first seam group
  logic [24:0] current_tag;

  // Band 7 has no seam, so the band field never carries into the frame.
  always_ff @(posedge clk) begin
    current_tag        <= slot_tag[current_slot];
    following_tag      <= {current_tag[24:3], current_tag[2:0] + 3'd1};
    following_match[0] <= (slot_tag[0] == following_tag);
    following_match[1] <= (slot_tag[1] == following_tag);
  end

  always_ff @(posedge clk) begin
    if (rst)
      held_delayed <= 2'b00;
    else
      held_delayed <= slot_held;
  end

  // Row 0 of the other slot for the tile row's four modules. A bit seen one
  // cycle late only delays a seam group by that cycle.
  logic [3:0] seam_row_set;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      seam_row_set[j] <= slot_mask[other_slot][{tile, 2'(j), 3'd0}];
  end

  assign other_slot      = !current_slot;
  assign other_known     = slot_held[other_slot] & held_delayed[other_slot]
                         & !(drain_pending & (done_slot == other_slot));
  assign other_following = other_known & following_match[other_slot];
  assign other_later     = other_known & !following_match[other_slot];
  assign other_empty     = !slot_held[other_slot] | (drain_pending & (done_slot == other_slot));
  assign other_row_set   = seam_row_set[column];
  assign seam_group      = running & seam_section & (band != 3'd7);

  always_comb begin
    seam_wait    = 1'b0;
    seam_zero    = 1'b0;
    seam_declare = 1'b0;
    if (seam_group) begin
      if (missing_declared) begin
        seam_zero = 1'b1;
      end else if (other_following) begin
        if (!other_row_set) begin
          seam_zero = slot_released[other_slot];
          seam_wait = !slot_released[other_slot];
        end
      end else if (other_later | (other_empty & slot_flushed[current_slot])) begin
        seam_zero    = 1'b1;
        seam_declare = 1'b1;
      end else begin
        seam_wait = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------
  assign issue = running & issue_credit & !seam_wait
               & (!module_last | pass_last | stage_ready);

  // The declaration is an event of the seam check and does not wait for
  // credit. The group itself may issue later and then reads zero.
  assign seam_missing = seam_declare;

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      current_slot  <= 1'b0;
      drain_pending <= 1'b0;
      drain_count   <= '0;
      done_slot     <= 1'b0;
    end else begin
      if (start_idle | start_chain) begin
        running          <= 1'b1;
        current_slot     <= next_slot;
        band             <= slot_tag[next_slot][2:0];
        frame            <= slot_tag[next_slot][24:3];
        missing_declared <= 1'b0;
        tile             <= '0;
        seam_section     <= 1'b0;
        column           <= '0;
        row              <= '0;
        group            <= '0;
      end else if (issue) begin
        if (pass_last)
          running <= 1'b0;
        group <= group + 3'd1;
        if (group_last) begin
          if (!seam_section) begin
            if (row != 3'd6) begin
              row <= row + 3'd1;
            end else if (column != 2'd3) begin
              column <= column + 2'd1;
              row    <= '0;
            end else begin
              seam_section <= 1'b1;
              column       <= '0;
              row          <= 3'd7;
            end
          end else if (column != 2'd3) begin
            column <= column + 2'd1;
          end else begin
            seam_section <= 1'b0;
            column       <= '0;
            row          <= '0;
            tile         <= tile + 2'd1;
          end
        end
      end

      if (seam_declare & !(start_idle | start_chain))
        missing_declared <= 1'b1;

      // Bank reads of the last group are over three cycles after its issue.
      if (issue & pass_last) begin
        drain_pending <= 1'b1;
        drain_count   <= '0;
        done_slot     <= current_slot;
      end else if (drain_pending) begin
        drain_count <= drain_count + 2'd1;
        if (drain_count == 2'd2)
          drain_pending <= 1'b0;
      end
    end
  end

  assign pass_done   = drain_pending & (drain_count == 2'd2);
  // No seam group issues within three cycles of a pass start, so the drain
  // window alone selects the slot.
  assign pass_slot   = drain_pending ? done_slot : current_slot;
  assign pass_active = running | drain_pending;

  // --------------------------------------------------------------------------
  // Group bundle
  // --------------------------------------------------------------------------
  logic             top_set;
  logic             bottom_set;
  logic [2:0]       bottom_row;
  logic             edge_top;
  logic             edge_bottom;
  logic             edge_left;
  logic             edge_right;
  logic [6:0]       row_weight;
  logic [7:0][6:0]  lane_weight;
  logic [1:0]       even_row;
  logic [1:0]       even_source;
  logic [1:0]       odd_row;
  logic [1:0]       odd_source;

  assign bottom_row = row + 3'd1;
  assign top_set    = slot_mask[current_slot][{module_index, row}];
  assign bottom_set = slot_mask[current_slot][{module_index, bottom_row}];

  // Edge weights, corners take the smaller
  assign edge_top    = (band == 3'd0) & (row == 3'd0);
  assign edge_bottom = (band == 3'd7) & (row == 3'd7);
  assign edge_left   = (group == 3'd0);
  assign edge_right  = (group == 3'd7);
  assign row_weight  = edge_top ? module_top : (edge_bottom ? module_bottom : UNITY);

  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_weight[k] = row_weight;
    if (edge_left)
      lane_weight[0] = edge_top ? module_left_top : (edge_bottom ? module_left_bottom : module_left);
    if (edge_right)
      lane_weight[LANES-1] = edge_top ? module_right_top : (edge_bottom ? module_right_bottom : module_right);
  end

  // Row addresses and sources
  always_comb begin
    if (seam_section) begin
      odd_row     = 2'd3;
      odd_source  = top_set ? SOURCE_CURRENT : SOURCE_ZERO;
      even_row    = 2'd0;
      even_source = (!seam_group | seam_zero) ? SOURCE_ZERO : SOURCE_OTHER;
    end else if (row[0]) begin
      odd_row     = row[2:1];
      odd_source  = top_set ? SOURCE_CURRENT : SOURCE_ZERO;
      even_row    = bottom_row[2:1];
      even_source = bottom_set ? SOURCE_CURRENT : SOURCE_ZERO;
    end else begin
      even_row    = row[2:1];
      even_source = top_set ? SOURCE_CURRENT : SOURCE_ZERO;
      odd_row     = bottom_row[2:1];
      odd_source  = bottom_set ? SOURCE_CURRENT : SOURCE_ZERO;
    end
  end

  logic tile_first;

  assign tile_first = !seam_section & (column == 2'd0) & (row == 3'd0) & (group == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      g0_valid   <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      g0_valid   <= issue;
      tile_valid <= issue & tile_first;
    end
  end


  // Lane coordinates
  logic [LANES-1:0][21:0] lane_u;

  assign lane_u[0] = row_u;

  for (genvar k = 1; k < LANES; k++) begin : g_lane_u
    ga_adder #(.WIDTH(22)) u_lane_u (
      .a        (row_u),
      .b        (module_offset[k]),
      .carry_in (1'b0),
      .sum      (lane_u[k])
    );
  end

  // The bundle registers load every cycle and count only with g0_valid.
  always_ff @(posedge clk) begin
    g0_u             <= lane_u;
    g0_fv            <= edge_bottom ? 8'd0 : module_v0;
    g0_weight        <= lane_weight;
    g0_top_odd       <= row[0];
    g0_slot          <= current_slot;
    g0_module        <= module_index;
    g0_even_row      <= even_row;
    g0_even_source   <= even_source;
    g0_odd_row       <= odd_row;
    g0_odd_source    <= odd_source;
    g0_step_negative <= module_negative;
    g0_tp_address    <= {row, column, group};
    g0_tile_last     <= tile_last;
    tile_frame       <= frame;
    tile_row_base    <= {tile, band, 3'b000};
  end

endmodule
