// ============================================================================
// tb_frontend.sv : unit testbench of ingress, row tracker, sequencer
// ============================================================================
`timescale 1ns/1ps
module tb_frontend;
  import ga_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk = 1'b0;
  always #5 clk = !clk;

  // The two reset flops stand in for the core reset synchronizer.
  logic reset_request = 1'b1;
  logic rst_first     = 1'b1;
  logic rst           = 1'b1;

  always @(posedge clk) begin
    rst_first <= reset_request;
    rst       <= rst_first;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Units under test
  // ==========================================================================
  logic [255:0]      s_axis_tdata;
  logic [31:0]       s_axis_tuser;
  logic              s_axis_tvalid;
  logic              s_axis_tlast;
  logic              s_axis_tready;
  logic              stop;
  logic              quiet;
  logic              lookup_valid;
  logic [24:0]       lookup_tag;
  logic [3:0]        lookup_module;
  logic [2:0]        lookup_row;
  logic [2:0]        lookup_result;
  logic              lookup_slot;
  logic              packet_end;
  logic              packet_good;
  logic [2:0]        packet_result;
  logic              packet_slot;
  logic [24:0]       packet_tag;
  logic [3:0]        packet_module;
  logic [2:0]        packet_row;
  logic              row_written;
  logic              row_written_slot;
  logic [3:0]        row_written_module;
  logic [2:0]        row_written_row;
  logic              waiting;
  logic              write_valid;
  logic              write_slot;
  logic              write_parity;
  logic [7:0]        write_address;
  logic [255:0]      write_data;
  logic              write_ready;

  logic [23:0]       timeout;
  logic              flush;
  logic [1:0]        slot_held;
  logic [1:0][24:0]  slot_tag;
  logic [1:0][127:0] slot_mask;
  logic [1:0]        slot_ready;
  logic [1:0]        slot_released;
  logic [1:0]        slot_flushed;
  logic              older_slot;
  logic              pass_done;
  logic              pass_slot;
  logic              seam_missing;
  logic              event_bad;
  logic              event_late;
  logic [1:0]        event_release;
  logic              event_seam_missing;
  logic              third_waiting;

  logic              pass_active;
  logic              at_frame_boundary;
  logic              commit_busy;
  logic              geometry_read;
  logic [5:0]        geometry_address;
  logic [27:0]       geometry_data;
  logic              issue_credit;
  logic              g0_valid;
  logic [7:0][21:0]  g0_u;
  logic [7:0]        g0_fv;
  logic [7:0][6:0]   g0_weight;
  logic              g0_top_odd;
  logic              g0_slot;
  logic [3:0]        g0_module;
  logic [1:0]        g0_even_row;
  logic [1:0]        g0_even_source;
  logic [1:0]        g0_odd_row;
  logic [1:0]        g0_odd_source;
  logic              g0_step_negative;
  logic [7:0]        g0_tp_address;
  logic              g0_tile_last;
  logic              tile_valid;
  logic [21:0]       tile_frame;
  logic [7:0]        tile_row_base;

  ga_ingress u_ingress (
    .clk                (clk),
    .rst_first          (rst_first),
    .rst                (rst),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .stop               (stop),
    .quiet              (quiet),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_module      (lookup_module),
    .lookup_row         (lookup_row),
    .lookup_result      (lookup_result),
    .lookup_slot        (lookup_slot),
    .slot_released      (slot_released),
    .packet_end         (packet_end),
    .packet_good        (packet_good),
    .packet_result      (packet_result),
    .packet_slot        (packet_slot),
    .packet_tag         (packet_tag),
    .packet_module      (packet_module),
    .packet_row         (packet_row),
    .row_written        (row_written),
    .row_written_slot   (row_written_slot),
    .row_written_module (row_written_module),
    .row_written_row    (row_written_row),
    .waiting            (waiting),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_parity       (write_parity),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_ready        (write_ready)
  );

  ga_row_tracker u_row_tracker (
    .clk                (clk),
    .rst                (rst),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_module      (lookup_module),
    .lookup_row         (lookup_row),
    .lookup_result      (lookup_result),
    .lookup_slot        (lookup_slot),
    .packet_end         (packet_end),
    .packet_good        (packet_good),
    .packet_result      (packet_result),
    .packet_slot        (packet_slot),
    .packet_tag         (packet_tag),
    .packet_module      (packet_module),
    .packet_row         (packet_row),
    .row_written        (row_written),
    .row_written_slot   (row_written_slot),
    .row_written_module (row_written_module),
    .row_written_row    (row_written_row),
    .waiting            (waiting),
    .timeout            (timeout),
    .flush              (flush),
    .slot_held          (slot_held),
    .slot_tag           (slot_tag),
    .slot_mask          (slot_mask),
    .slot_ready         (slot_ready),
    .slot_released      (slot_released),
    .slot_flushed       (slot_flushed),
    .older_slot         (older_slot),
    .pass_done          (pass_done),
    .pass_slot          (pass_slot),
    .seam_missing       (seam_missing),
    .event_bad          (event_bad),
    .event_late         (event_late),
    .event_release      (event_release),
    .event_seam_missing (event_seam_missing),
    .third_waiting      (third_waiting)
  );

  ga_sequencer u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .slot_held         (slot_held),
    .slot_tag          (slot_tag),
    .slot_mask         (slot_mask),
    .slot_ready        (slot_ready),
    .slot_released     (slot_released),
    .slot_flushed      (slot_flushed),
    .older_slot        (older_slot),
    .pass_done         (pass_done),
    .pass_slot         (pass_slot),
    .seam_missing      (seam_missing),
    .pass_active       (pass_active),
    .at_frame_boundary (at_frame_boundary),
    .commit_busy       (commit_busy),
    .geometry_read     (geometry_read),
    .geometry_address  (geometry_address),
    .geometry_data     (geometry_data),
    .issue_credit      (issue_credit),
    .g0_valid          (g0_valid),
    .g0_u              (g0_u),
    .g0_fv             (g0_fv),
    .g0_weight         (g0_weight),
    .g0_top_odd        (g0_top_odd),
    .g0_slot           (g0_slot),
    .g0_module         (g0_module),
    .g0_even_row       (g0_even_row),
    .g0_even_source    (g0_even_source),
    .g0_odd_row        (g0_odd_row),
    .g0_odd_source     (g0_odd_source),
    .g0_step_negative  (g0_step_negative),
    .g0_tp_address     (g0_tp_address),
    .g0_tile_last      (g0_tile_last),
    .tile_valid        (tile_valid),
    .tile_frame        (tile_frame),
    .tile_row_base     (tile_row_base)
  );

  // ==========================================================================
  // Reference data
  // ==========================================================================
  function automatic logic [24:0] make_tag(input int frame, input int band);
    /*verilator no_inline_task*/
    return {frame[21:0], band[2:0]};
  endfunction

  function automatic logic [15:0] pixel(input logic [24:0] tag, input int module_number,
                                        input int row, input int column, input bit corrupt);
    /*verilator no_inline_task*/
    logic [31:0] value;
    value = {7'd0, tag} * 32'd40503 + module_number * 977 + row * 131 + column * 7 + 32'h5a5a;
    value = value ^ (value >> 13);
    return corrupt ? ~value[15:0] : value[15:0];
  endfunction

  function automatic bit later(input logic [24:0] a, input logic [24:0] b);
    /*verilator no_inline_task*/
    logic [24:0] difference;
    difference = a - b;
    return !difference[24] && (difference != 25'd0);
  endfunction

  // ==========================================================================
  // Stream source
  // ==========================================================================
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  user;
    logic         last;
    logic         counted;
    logic [31:0]  key;
  } beat_t;

  typedef struct {
    int frame;
    int band;
    int module_number;
    int row;
    int beats;
    int last_beat;
    int change_beat;
    logic [31:0] change_user;
    bit accepted;
    bit corrupt;
  } request_t;

  request_t request_queue[$];
  beat_t    source_queue[$];
  bit       source_gaps      = 1'b0;
  bit       source_accepted  = 1'b0;
  int       accepted_beats   = 0;
  bit       port_boundary    = 1'b1;
  int       delivered[logic [31:0]];

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
  end

  // Requests become beats here, once, to keep the scenario code small.
  always @(negedge clk) begin
    while (request_queue.size() > 0) begin
      request_t    request;
      beat_t       beat;
      logic [24:0] tag;
      request = request_queue.pop_front();
      tag     = make_tag(request.frame, request.band);
      for (int k = 0; k < request.beats; k++) begin
        beat.user = {request.frame[21:0], request.module_number[3:0], request.band[2:0], request.row[2:0]};
        if (k == request.change_beat)
          beat.user = request.change_user;
        for (int i = 0; i < 16; i++)
          beat.data[16*i +: 16] = pixel(tag, request.module_number, request.row, 16*(k % 4) + i, request.corrupt);
        beat.last    = (k == request.last_beat);
        beat.counted = request.accepted && (k == request.beats - 1);
        beat.key     = {tag, request.module_number[3:0], request.row[2:0]};
        source_queue.push_back(beat);
      end
    end

    // A presented beat is held until it is taken, as the stream protocol asks.
    if (!s_axis_tvalid | source_accepted) begin
      if ((source_queue.size() > 0) && !(source_gaps && ($urandom_range(0, 3) == 0))) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata  = source_queue[0].data;
        s_axis_tuser  = source_queue[0].user;
        s_axis_tlast  = source_queue[0].last;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
    source_accepted = 1'b0;
  end

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (rst)
        fail("beat accepted while the logic behind the port is in reset");
      if (source_queue[0].counted)
        delivered[source_queue[0].key] = cycle;
      port_boundary = source_queue[0].last;
      void'(source_queue.pop_front());
      source_accepted = 1'b1;
      accepted_beats++;
    end
  end

  // Packet request: beats, tlast position, tuser change and expected outcome
  task automatic push_packet(input int frame, input int band, input int module_number,
                             input int row, input int beats, input int last_beat,
                             input int change_beat, input bit accepted, input bit corrupt);
    request_t request;
    request.frame         = frame;
    request.band          = band;
    request.module_number = module_number;
    request.row           = row;
    request.beats         = beats;
    request.last_beat     = last_beat;
    request.change_beat   = change_beat;
    request.change_user   = {frame[21:0], module_number[3:0], band[2:0], row[2:0]} ^ 32'd1;
    request.accepted      = accepted;
    request.corrupt       = corrupt;
    request_queue.push_back(request);
  endtask

  // A packet whose beat 1 carries the tuser of another row
  task automatic changed_packet(input int frame, input int band, input int module_number, input int row,
                                input int other_band, input int other_module, input int other_row);
    push_packet(frame, band, module_number, row, 4, 3, 1, 1'b0, 1'b1);
    request_queue[request_queue.size() - 1].change_user =
      {frame[21:0], other_module[3:0], other_band[2:0], other_row[2:0]};
  endtask

  task automatic good(input int frame, input int band, input int module_number, input int row);
    push_packet(frame, band, module_number, row, 4, 3, -1, 1'b1, 1'b0);
  endtask

  // A good packet that the tracker must drop
  task automatic dropped(input int frame, input int band, input int module_number, input int row);
    push_packet(frame, band, module_number, row, 4, 3, -1, 1'b0, 1'b1);
  endtask

  // Whole band, rows in order, modules in a random order within each row
  task automatic band_packets(input int frame, input int band, input int skip_module, input int skip_row);
    int order[$];
    for (int row = 0; row < 8; row++) begin
      order.delete();
      for (int m = 0; m < 16; m++)
        order.push_back(m);
      order.shuffle();
      for (int m = 0; m < 16; m++)
        if (!((order[m] == skip_module) && (row == skip_row)))
          good(frame, band, order[m], row);
    end
  endtask

  // ==========================================================================
  // Event counters
  // ==========================================================================
  int count_bad;
  int count_late;
  int count_release;
  int count_seam;
  int count_pass_done;

  always @(posedge clk) begin
    if (!rst) begin
      count_bad       += int'(event_bad);
      count_late      += int'(event_late);
      count_release   += int'(event_release);
      count_seam      += int'(event_seam_missing);
      count_pass_done += int'(pass_done);
    end
  end

  task automatic clear_counts();
    count_bad       = 0;
    count_late      = 0;
    count_release   = 0;
    count_seam      = 0;
    count_pass_done = 0;
  endtask

  task automatic expect_counts(input string name, input int bad, input int late,
                               input int released, input int seam);
    if ((count_bad != bad) || (count_late != late) || (count_release != released) || (count_seam != seam))
      fail($sformatf("%s: events bad %0d late %0d release %0d seam %0d, expected %0d %0d %0d %0d",
                     name, count_bad, count_late, count_release, count_seam, bad, late, released, seam));
  endtask

  // ==========================================================================
  // Geometry table and commit logic stand-in
  // ==========================================================================
  logic [27:0] table_words [64];
  logic [27:0] version_words [4][64];
  int          table_version   = 0;
  int          fetch_versions[$];
  bit          commit_request  = 1'b0;
  int          commit_module   = 0;
  logic [27:0] commit_words [4];
  int          commit_state    = 0;
  int          commit_cycle    = -1;

  always @(posedge clk) begin
    if (geometry_read) begin
      if (commit_busy)
        fail("geometry read while commit_busy is high");
      geometry_data <= table_words[geometry_address];
      if (geometry_address == 6'd0)
        fetch_versions.push_back(table_version);
    end
  end

  // Commit reaction of one cycle, then four writes
  always @(posedge clk) begin
    case (commit_state)
      0: begin
        if (commit_request && at_frame_boundary && !rst) begin
          commit_busy  <= 1'b1;
          commit_state <= 1;
        end
      end
      1, 2, 3, 4: begin
        table_words[4*commit_module + commit_state - 1] = commit_words[commit_state - 1];
        if (commit_state == 4) begin
          commit_busy    <= 1'b0;
          commit_request <= 1'b0;
          table_version++;
          version_words[table_version] = table_words;
          commit_cycle = cycle;
        end
        commit_state <= (commit_state == 4) ? 0 : commit_state + 1;
      end
      default: commit_state <= 0;
    endcase
  end

  task automatic make_record(input int m, input int variant, output logic [27:0] words [4]);
    /*verilator no_inline_task*/
    logic [21:0] u0;
    logic [27:0] step;
    logic [6:0]  left;
    logic [6:0]  right;
    logic [6:0]  top;
    logic [6:0]  bottom;
    case ((m + variant) % 4)
      0: begin u0 = 22'd0;                  step = 28'd65536;             end
      1: begin u0 = 22'(63*65536 + 32768);  step = -28'sd65536;           end
      2: begin u0 = 22'(5*65536 + 4660);    step = 28'd40000;             end
      default: begin u0 = 22'(60*65536);   step = -28'sd30000;           end
    endcase
    left   = 7'((m * 7 + variant * 3) % 64 + 1);
    right  = 7'((m * 11 + 5) % 64 + 2);
    top    = 7'((m * 5 + 30 + variant) % 64 + 3);
    bottom = 7'((m * 13 + 9) % 64);
    words[0] = {6'd0, u0};
    words[1] = {20'd0, 8'((m * 37 + variant * 91 + 3) % 256)};
    words[2] = step;
    words[3] = {bottom, top, right, left};
  endtask

  task automatic load_table(input int variant);
    logic [27:0] words [4];
    for (int m = 0; m < 16; m++) begin
      make_record(m, variant, words);
      for (int w = 0; w < 4; w++)
        table_words[4*m + w] = words[w];
    end
    table_version = 0;
    version_words[0] = table_words;
  endtask

  // ==========================================================================
  // Bank stand-in with the read cycle of the gather
  // ==========================================================================
  logic [127:0] bank [8][256];
  logic [7:0]   read_enable;
  bit           read_valid;
  bit           read_even;
  bit           read_even_slot;
  int           read_even_row;
  logic [24:0]  read_even_tag;
  bit           read_odd;
  int           read_odd_row;
  logic [24:0]  read_odd_tag;
  bit           read_slot;
  int           read_module;
  int           read_checks = 0;

  assign write_ready = !(read_enable[{write_slot, write_parity, 1'b0}] | read_enable[{write_slot, write_parity, 1'b1}]);

  function automatic bit row_matches(input int slot, input int module_number, input int row,
                                     input logic [24:0] tag);
    for (int g = 0; g < 8; g++) begin
      logic [127:0] word;
      word = bank[slot*4 + (row % 2)*2 + (g % 2)][{module_number[3:0], 2'(row / 2), 2'(g / 2)}];
      for (int i = 0; i < 8; i++)
        if (word[16*i +: 16] !== pixel(tag, module_number, row, 8*g + i, 1'b0))
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // Bank reads take place at the edge that ends the cycle after G0.
  always @(posedge clk) begin
    if (read_valid) begin
      read_checks++;
      if (read_even && !row_matches(int'(read_even_slot), read_module, read_even_row, read_even_tag))
        fail($sformatf("even row read before it is in the bank: tag %h module %0d row %0d",
                       read_even_tag, read_module, read_even_row));
      if (read_odd && !row_matches(int'(read_slot), read_module, read_odd_row, read_odd_tag))
        fail($sformatf("odd row read before it is in the bank: tag %h module %0d row %0d",
                       read_odd_tag, read_module, read_odd_row));
    end
    if (write_valid && write_ready) begin
      logic [6:0] index;
      index = {write_address[7:4], write_address[3:2], write_parity};
      if (slot_held[write_slot] && slot_mask[write_slot][index])
        fail("write into a row whose mask bit is set");
      if (slot_released[write_slot])
        fail("write into a released band");
      if ((u_sequencer.running && (u_sequencer.current_slot == write_slot))
          || (u_sequencer.drain_pending && (u_sequencer.done_slot == write_slot)))
        fail("write into a slot while its pass reads it");
      bank[{write_slot, write_parity, 1'b0}][write_address] = write_data[127:0];
      bank[{write_slot, write_parity, 1'b1}][write_address] = write_data[255:128];
    end
  end

  // ==========================================================================
  // Group checker
  // ==========================================================================
  int          pass_count       = 0;
  int          pass_issue       = 0;
  logic [24:0] pass_tag;
  int          pass_version;
  bit          pass_missing;
  logic [24:0] last_pass_tag;
  bit          last_pass_valid  = 1'b0;
  int          last_issue_cycle = 0;
  int          pass_end_cycle   = 0;
  int          issue_total      = 0;
  int          zero_rows        = 0;
  int          seam_zero_groups = 0;
  int          pass_tags[$];
  int          pass_versions[$];
  int          idle_cycles      = 0;
  bit          measure          = 1'b0;

  function automatic bit zero_allowed(input logic [24:0] tag, input int module_number, input int row);
    logic [31:0] key;
    key = {tag, module_number[3:0], row[2:0]};
    if (!delivered.exists(key))
      return 1'b1;
    return (cycle - delivered[key]) < 16;
  endfunction

  always @(posedge clk) begin
    read_valid <= 1'b0;
    read_enable <= '0;
    if (rst) begin
      pass_issue = 0;
    end else if (g0_valid) begin
      int          n;
      int          t;
      int          j;
      int          r;
      int          g;
      int          w;
      int          m;
      int          b;
      logic [21:0] u0;
      logic [27:0] step;
      logic [7:0]  v0;
      logic [27:0] weights;
      int          even_row;
      int          odd_row;

      issue_total++;
      if (measure && (last_issue_cycle != 0))
        idle_cycles += cycle - last_issue_cycle - 1;
      last_issue_cycle = cycle;

      n = pass_issue;
      if (n == 0) begin
        if (!tile_valid)
          fail("first group of a pass without tile_valid");
        pass_tag     = {tile_frame, tile_row_base[5:3]};
        pass_missing = 1'b0;
        if (tile_row_base[7:6] != 2'd0)
          fail("pass does not start at tile row 0");
        if (last_pass_valid && !later(pass_tag, last_pass_tag))
          fail($sformatf("pass order: %h after %h", pass_tag, last_pass_tag));
        if (fetch_versions.size() == 0) begin
          fail("pass without a module 0 fetch");
          pass_version = 0;
        end else begin
          pass_version = fetch_versions.pop_front();
        end
        pass_tags.push_back(int'(pass_tag));
        pass_versions.push_back(pass_version);
      end
      b = int'(pass_tag[2:0]);
      t = n / 256;
      w = n % 256;
      if (w < 224) begin
        j = w / 56;
        r = (w % 56) / 8;
      end else begin
        j = (w - 224) / 8;
        r = 7;
      end
      g = w % 8;
      m = 4*t + j;

      if ((w == 0) != tile_valid)
        fail($sformatf("tile_valid %0d at group %0d", tile_valid, n));
      if (tile_valid && ((tile_frame != pass_tag[24:3]) || (tile_row_base != 8'(64*t + 8*b))))
        fail("tile metadata");

      u0      = version_words[pass_version][4*m][21:0];
      v0      = version_words[pass_version][4*m + 1][7:0];
      step    = version_words[pass_version][4*m + 2];
      weights = version_words[pass_version][4*m + 3];

      if (g0_module != 4'(m))
        fail($sformatf("group %0d module %0d, expected %0d", n, g0_module, m));
      if (g0_tp_address != {3'(r), 2'(j), 3'(g)})
        fail($sformatf("group %0d transposer address", n));
      if (g0_tile_last != ((r == 7) && (j == 3) && (g == 7)))
        fail("tile_last");
      if (g0_top_odd != 1'(r % 2))
        fail("top_odd");
      if (g0_step_negative != step[27])
        fail("step sign");
      if (g0_fv != (((b == 7) && (r == 7)) ? 8'd0 : v0))
        fail($sformatf("group %0d fv", n));

      for (int k = 0; k < 8; k++) begin
        int          x;
        int          y;
        logic [21:0] u;
        logic [6:0]  weight;
        logic [6:0]  column_edge;
        logic [6:0]  row_edge;
        bit          at_column_edge;
        bit          at_row_edge;
        x = 8*g + k;
        y = 8*b + r;
        u = 22'(u0 + 22'(signed'(step) * x));
        at_column_edge = (x == 0) || (x == 63);
        at_row_edge    = (y == 0) || (y == 63);
        column_edge    = (x == 0) ? weights[6:0] : weights[13:7];
        row_edge       = (y == 0) ? weights[20:14] : weights[27:21];
        if (at_column_edge && at_row_edge)
          weight = (column_edge < row_edge) ? column_edge : row_edge;
        else if (at_column_edge)
          weight = column_edge;
        else if (at_row_edge)
          weight = row_edge;
        else
          weight = 7'd64;
        if (g0_u[k] != u)
          fail($sformatf("group %0d lane %0d u %h, expected %h", n, k, g0_u[k], u));
        if (g0_weight[k] != weight)
          fail($sformatf("group %0d lane %0d weight %0d, expected %0d", n, k, g0_weight[k], weight));
      end

      // Rows and sources
      if (r < 7) begin
        even_row = (r % 2 == 0) ? r : r + 1;
        odd_row  = (r % 2 == 0) ? r + 1 : r;
      end else begin
        even_row = 0;
        odd_row  = 7;
      end
      if ((g0_even_row != 2'(even_row / 2)) || (g0_odd_row != 2'(odd_row / 2)))
        fail($sformatf("group %0d row addresses", n));

      if (g0_odd_source == SOURCE_ZERO) begin
        zero_rows++;
        if (!slot_released[g0_slot] || !zero_allowed(pass_tag, m, odd_row))
          fail($sformatf("odd row read as zero: module %0d row %0d", m, odd_row));
      end else if (g0_odd_source != SOURCE_CURRENT) begin
        fail("odd source");
      end

      if (r < 7) begin
        if (g0_even_source == SOURCE_ZERO) begin
          zero_rows++;
          if (!slot_released[g0_slot] || !zero_allowed(pass_tag, m, even_row))
            fail($sformatf("even row read as zero: module %0d row %0d", m, even_row));
        end else if (g0_even_source != SOURCE_CURRENT) begin
          fail("even source");
        end
      end else if (b == 7) begin
        if (g0_even_source != SOURCE_ZERO)
          fail("band 7 row 63 reads a second row");
      end else begin
        if (seam_missing)
          fail("seam_missing seen after the issue cycle");
        if (g0_even_source == SOURCE_ZERO) begin
          seam_zero_groups++;
          if (!(pass_missing || slot_released[!g0_slot]) || !zero_allowed(pass_tag + 25'd1, m, 0))
            fail($sformatf("seam row read as zero: module %0d", m));
        end else if (g0_even_source != SOURCE_OTHER) begin
          fail("seam source");
        end
      end

      // Bank reads one cycle later
      read_valid     <= 1'b1;
      read_slot      <= g0_slot;
      read_module    <= m;
      read_even      <= (g0_even_source != SOURCE_ZERO);
      read_even_slot <= (g0_even_source == SOURCE_OTHER) ? !g0_slot : g0_slot;
      read_even_row  <= even_row;
      read_even_tag  <= (g0_even_source == SOURCE_OTHER) ? pass_tag + 25'd1 : pass_tag;
      read_odd       <= (g0_odd_source != SOURCE_ZERO);
      read_odd_row   <= odd_row;
      read_odd_tag   <= pass_tag;
      if (g0_even_source != SOURCE_ZERO) begin
        read_enable[{(g0_even_source == SOURCE_OTHER) ? !g0_slot : g0_slot, 2'b00}] <= 1'b1;
        read_enable[{(g0_even_source == SOURCE_OTHER) ? !g0_slot : g0_slot, 2'b01}] <= 1'b1;
      end
      if (g0_odd_source != SOURCE_ZERO) begin
        read_enable[{g0_slot, 2'b10}] <= 1'b1;
        read_enable[{g0_slot, 2'b11}] <= 1'b1;
      end

      pass_issue = n + 1;
      if (pass_issue == 1024) begin
        pass_end_cycle  = cycle;
        pass_issue      = 0;
        pass_count++;
        last_pass_tag   = pass_tag;
        last_pass_valid = 1'b1;
      end
    end
  end

  // The seam declaration comes with the issue and marks the pass.
  always @(posedge clk) begin
    if (!rst && seam_missing) begin
      if (pass_missing)
        fail("second seam_missing in one pass");
      pass_missing = 1'b1;
    end
  end

  // pass_done in the third cycle after the last issue, which the group
  // checker books one cycle late
  always @(posedge clk) begin
    if (!rst && pass_done && (cycle - pass_end_cycle != 2))
      fail($sformatf("pass_done %0d cycles after the last issue", cycle - pass_end_cycle + 1));
  end

  // ==========================================================================
  // Port rules
  // ==========================================================================
  int  ready_low_after_reset = -1;
  bit  counting_startup      = 1'b0;

  always @(posedge clk) begin
    if (rst && s_axis_tready)
      fail("tready high while rst is high");
    if (rst) begin
      counting_startup      = 1'b1;
      ready_low_after_reset = 0;
    end else if (counting_startup) begin
      if (s_axis_tready)
        counting_startup = 1'b0;
      else
        ready_low_after_reset++;
    end
    if (quiet && !(stop && port_boundary && !s_axis_tready))
      fail("quiet without stop, boundary and tready low");
  end

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================
  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    reset_request = 1'b1;
    cycles(4);
    @(negedge clk);
    request_queue.delete();
    source_queue.delete();
    s_axis_tvalid = 1'b0;
    port_boundary = 1'b1;
    delivered.delete();
    fetch_versions.delete();
    pass_issue      = 0;
    pass_count      = 0;
    accepted_beats  = 0;
    last_pass_valid = 1'b0;
    last_issue_cycle = 0;
    measure         = 1'b0;
    reset_request   = 1'b0;
    while (rst_first || rst)
      @(negedge clk);
    clear_counts();
  endtask

  task automatic wait_drained(input string name, input int limit);
    int waited;
    waited = 0;
    while ((request_queue.size() > 0) || (source_queue.size() > 0) || s_axis_tvalid || u_ingress.head_valid || write_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: ingress not drained after %0d cycles", name, limit));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_passes(input string name, input int passes, input int limit);
    int waited;
    waited = 0;
    while (pass_count < passes) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d passes after %0d cycles", name, pass_count, passes, limit));
        return;
      end
    end
  endtask

  task automatic pulse_flush();
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
  endtask

  int wait_cycles = 0;
  always @(posedge clk)
    if (!rst && waiting)
      wait_cycles++;

  task automatic summary(input string name);
    $display("   %-16s bad %0d late %0d release %0d seam_missing %0d passes %0d zero_rows %0d seam_zero %0d wait_cycles %0d",
             name, count_bad, count_late, count_release, count_seam, pass_count, zero_rows, seam_zero_groups, wait_cycles);
    zero_rows        = 0;
    seam_zero_groups = 0;
    wait_cycles      = 0;
  endtask

  task automatic expect_mask(input string name, input int slot, input int index, input bit value);
    if (slot_mask[slot][index] !== value)
      fail($sformatf("%s: slot %0d mask bit %0d is %0b", name, slot, index, slot_mask[slot][index]));
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic scenario_classification();
    int frame;
    frame = 100;
    $display("-- classification");
    reset_all();
    good(frame, 0, 0, 0);
    dropped(frame, 0, 0, 0);                                  // duplicate right behind
    push_packet(frame, 0, 1, 0, 3, 2, -1, 1'b0, 1'b1);        // tlast on beat 2
    push_packet(frame, 0, 1, 0, 1, 0, -1, 1'b0, 1'b1);        // one beat
    push_packet(frame, 0, 1, 0, 5, 4, -1, 1'b0, 1'b1);        // no tlast on beat 3
    push_packet(frame, 0, 2, 0, 4, 3, 2, 1'b0, 1'b1);         // tuser change on beat 2
    good(frame, 0, 1, 0);
    good(frame, 1, 0, 0);
    dropped(frame - 1, 7, 0, 0);                              // earlier band, not held
    dropped(frame, 0, 0, 0);                                  // duplicate later
    good(frame, 0, 3, 5);
    dropped(frame, 1, 0, 0);                                  // duplicate in slot 1
    wait_drained("classification", 400);
    summary("classification");
    expect_counts("classification", 4, 4, 0, 0);
    if (slot_held != 2'b11 || slot_tag[0] != make_tag(frame, 0) || slot_tag[1] != make_tag(frame, 1))
      fail("classification: slots");
    expect_mask("classification", 0, 0, 1'b1);
    expect_mask("classification", 0, 8, 1'b1);
    expect_mask("classification", 0, 16, 1'b0);
    expect_mask("classification", 0, 29, 1'b1);
    expect_mask("classification", 1, 0, 1'b1);
    if ($countones(slot_mask[0]) != 3 || $countones(slot_mask[1]) != 1)
      fail("classification: extra mask bits");
    if (!row_matches(0, 0, 0, make_tag(frame, 0)) || !row_matches(0, 1, 0, make_tag(frame, 0)))
      fail("classification: bank rows");
  endtask

  task automatic scenario_timeout();
    int frame;
    int waited;
    frame = 200;
    $display("-- third-band wait and timeout");
    reset_all();
    timeout = 24'd300;
    band_packets(frame, 0, 5, 3);                             // band 0 misses module 5 row 3
    band_packets(frame, 1, 2, 0);                             // band 1 misses module 2 row 0
    changed_packet(frame, 2, 4, 0, 1, 2, 0);                  // beat 1 names the row band 1 misses
    good(frame, 2, 0, 0);
    good(frame, 2, 1, 0);
    waited = 0;
    while (!waiting && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (!waiting)
      fail("timeout: third-band packet never waits");
    cycles(10);
    if (s_axis_tready)
      fail("timeout: tready still high while the head waits");
    if (source_queue.size() != 3)
      fail($sformatf("timeout: %0d beats left, expected 3", source_queue.size()));
    if (pass_active)
      fail("timeout: pass started on an incomplete band");
    // The first release frees band 0; its seam at module 2 waits for band 1.
    waited = 0;
    while (count_release == 0 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (waited < 280 || waited > 300)
      fail($sformatf("timeout: release after %0d cycles", waited));
    if (!slot_released[0] || slot_released[1])
      fail("timeout: oldest incomplete band is not the one released");
    wait_passes("timeout", 1, 4000);
    if (count_release != 2)
      fail($sformatf("timeout: %0d releases, expected 2", count_release));
    wait_drained("timeout", 2000);
    if (slot_tag[0] != make_tag(frame, 2) || !slot_held[0])
      fail("timeout: band 2 did not take the freed slot");
    // Band 1 runs now and waits at its seam for band 2 row 0.
    cycles(400);
    if (pass_issue != 240)
      fail($sformatf("timeout: band 1 pass at group %0d, expected a seam wait at 240", pass_issue));
    for (int m = 2; m < 16; m++)
      good(frame, 2, m, 0);
    wait_passes("timeout", 2, 3000);
    pulse_flush();
    wait_passes("timeout", 3, 3000);
    cycles(8);
    summary("timeout");
    expect_counts("timeout", 1, 0, 3, 1);
  endtask

  task automatic scenario_flush();
    int frame;
    frame = 300;
    $display("-- flush");
    reset_all();
    timeout = 24'd4096;
    for (int m = 0; m < 16; m++)
      good(frame, 3, m, 2);
    wait_drained("flush", 500);
    if (pass_active)
      fail("flush: pass before flush");
    // flush while a row of the band streams: the row is dropped
    dropped(frame, 3, 0, 5);
    while (accepted_beats != 66)
      @(negedge clk);
    pulse_flush();
    cycles(2);
    if (!slot_flushed[0] || !slot_released[0])
      fail("flush: slot not released and flushed");
    // a row of the released band is late
    dropped(frame, 3, 1, 6);
    wait_passes("flush", 1, 3000);
    if (u_row_tracker.pending_valid)
      fail("flush: claim left after the pass");
    // newest is now band 4, so band 4 is late and band 5 is new
    dropped(frame, 4, 0, 0);
    good(frame, 5, 0, 0);
    wait_drained("flush", 500);
    cycles(8);
    summary("flush");
    expect_counts("flush", 0, 3, 1, 1);
    if (!slot_held[0] || slot_tag[0] != make_tag(frame, 5) || slot_held[1])
      fail("flush: band 5 not allocated alone");
    // A complete band flushed counts no release
    reset_all();
    band_packets(frame + 1, 7, -1, -1);
    wait_drained("flush", 1000);
    pulse_flush();
    wait_passes("flush", 1, 3000);
    cycles(8);
    summary("flush complete");
    expect_counts("flush complete band", 0, 0, 0, 0);
  endtask

  task automatic scenario_seam();
    int frame;
    frame = 400;
    $display("-- seam wait and missing band");
    reset_all();
    band_packets(frame, 0, -1, -1);
    wait_drained("seam", 1000);
    cycles(300);
    if (pass_issue != 224)
      fail($sformatf("seam: pass at group %0d, expected a wait at 224", pass_issue));
    good(frame, 1, 0, 0);
    wait_drained("seam", 100);
    cycles(20);
    if (pass_issue != 232)
      fail($sformatf("seam: pass at group %0d, expected 232 after module 0 row 0", pass_issue));
    band_packets(frame, 1, 0, 0);
    wait_passes("seam", 1, 3000);
    if (count_seam != 0)
      fail("seam: band 1 declared missing");
    // band 1 waits at its seam, then a flush declares band 2 missing
    cycles(400);
    pulse_flush();
    wait_passes("seam", 2, 3000);
    cycles(8);
    summary("seam wait");
    expect_counts("seam wait", 0, 0, 0, 1);

    // other slot holds band 2, so band 1 is missing at band 0's seams
    reset_all();
    band_packets(frame + 1, 0, -1, -1);
    good(frame + 1, 2, 0, 0);
    wait_passes("missing band", 1, 4000);
    dropped(frame + 1, 1, 0, 0);
    wait_drained("missing band", 500);
    cycles(8);
    expect_counts("missing band", 0, 1, 0, 1);
    if (seam_zero_groups != 128)
      fail($sformatf("missing band: %0d seam groups read zero, expected 128", seam_zero_groups));
    summary("missing band");
  endtask

  task automatic scenario_throughput(input int frames, input bit random_credit, input bit with_commit);
    int frame;
    int expected_passes;
    frame = 500 + (random_credit ? 100 : 0);
    $display("-- row-major stream, %0d frames, random credit %0d, commit %0d", frames, random_credit, with_commit);
    reset_all();
    timeout     = 24'd4096;
    source_gaps = random_credit;
    pass_tags.delete();
    pass_versions.delete();
    for (int f = 0; f < frames; f++)
      for (int b = 0; b < 8; b++)
        band_packets(frame + f, b, -1, -1);
    expected_passes = 8 * frames;
    wait_passes("throughput", 1, 4000);
    measure     = !random_credit;
    idle_cycles = 0;
    if (with_commit) begin
      logic [27:0] words [4];
      make_record(6, 1, words);
      commit_words  = words;
      commit_module = 6;
      @(negedge clk);
      commit_request = 1'b1;
    end
    wait_passes("throughput", expected_passes, 1100 * expected_passes + 2000);
    measure     = 1'b0;
    source_gaps = 1'b0;
    cycles(8);
    summary("stream");
    expect_counts("throughput", 0, 0, 0, 0);
    if (!random_credit) begin
      $display("   passes %0d, idle cycles between first and last issue %0d", pass_count, idle_cycles);
      if (idle_cycles != 0)
        fail($sformatf("throughput: %0d idle cycles in steady state", idle_cycles));
    end
    if (with_commit) begin
      for (int p = 0; p < pass_tags.size(); p++) begin
        int expected_version;
        expected_version = (p >= 8) ? 1 : 0;
        if (pass_versions[p] != expected_version)
          fail($sformatf("commit: pass %0d used table version %0d", p, pass_versions[p]));
      end
      if (commit_request)
        fail("commit: never taken");
    end
  endtask

  task automatic scenario_stop();
    int frame;
    int taken;
    frame = 700;
    $display("-- stop and quiet");
    reset_all();
    timeout = 24'd200;

    // stop in the middle of a packet
    good(frame, 0, 0, 0);
    good(frame, 0, 1, 0);
    good(frame, 0, 2, 0);
    while (accepted_beats % 4 != 2)
      @(negedge clk);
    stop = 1'b1;
    taken = accepted_beats;
    cycles(20);
    if (accepted_beats != taken - (taken % 4) + 4)
      fail($sformatf("stop: %0d beats taken after stop, expected the rest of one packet", accepted_beats - taken));
    if (!quiet)
      fail("stop: not quiet at the packet boundary");
    @(negedge clk);
    stop = 1'b0;
    wait_drained("stop", 200);

    // stop between packets
    cycles(5);
    @(negedge clk);
    stop = 1'b1;
    cycles(3);
    good(frame, 0, 3, 0);
    cycles(20);
    if (source_queue.size() != 4 || !quiet)
      fail("stop: beats taken after stop between packets");
    @(negedge clk);
    stop = 1'b0;
    wait_drained("stop", 200);

    // stop while a third-band packet waits with the port inside the next packet
    reset_all();
    for (int m = 0; m < 16; m++)
      good(frame + 1, 0, m, 0);
    for (int m = 0; m < 16; m++)
      good(frame + 1, 1, m, 0);
    good(frame + 1, 2, 0, 0);
    good(frame + 1, 2, 1, 0);
    good(frame + 1, 2, 2, 0);
    while (!waiting)
      @(negedge clk);
    cycles(10);
    stop = 1'b1;
    if (port_boundary)
      fail("stop: port expected inside a packet behind the waiting one");
    cycles(10);
    if (quiet)
      fail("stop: quiet inside a packet");
    while (!quiet)
      @(negedge clk);
    if (source_queue.size() != 4)
      fail($sformatf("stop: %0d beats left at quiet, expected one packet", source_queue.size()));
    cycles(10);
    @(negedge clk);
    stop = 1'b0;
    wait_drained("stop", 4000);
    summary("stop");
  endtask

  task automatic scenario_reset();
    int frame;
    frame = 800;
    $display("-- reset in mid-traffic");
    reset_all();
    cycles(6);
    if (ready_low_after_reset != 3)
      fail($sformatf("reset: tready low for %0d cycles after release, expected 3", ready_low_after_reset));
    band_packets(frame, 0, -1, -1);
    while (accepted_beats % 4 != 1 || accepted_beats < 40)
      @(negedge clk);
    // core reset with the source still driving the rest of its packet
    reset_request = 1'b1;
    cycles(6);
    @(negedge clk);
    reset_request = 1'b0;
    cycles(2);
    while (rst)
      @(negedge clk);
    clear_counts();
    $display("   cut packet: %0d beats of it left", source_queue.size() % 4);
    delivered.delete();
    wait_drained("reset", 2000);
    cycles(8);
    if (ready_low_after_reset != 3)
      fail($sformatf("reset: tready low for %0d cycles after release, expected 3", ready_low_after_reset));
    if (count_bad != 1)
      fail($sformatf("reset: %0d bad packets after reset, expected the cut packet only", count_bad));
    if (slot_held != 2'b01 || slot_tag[0] != make_tag(frame, 0))
      fail("reset: band 0 not allocated again");
    summary("reset");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    stop         = 1'b0;
    flush        = 1'b0;
    timeout      = 24'd4096;
    issue_credit = 1'b1;
    commit_busy  = 1'b0;
    for (int s = 0; s < 8; s++)
      for (int a = 0; a < 256; a++)
        bank[s][a] = '0;
    load_table(0);

    scenario_classification();
    scenario_timeout();
    scenario_flush();
    scenario_seam();
    scenario_stop();
    scenario_reset();
    scenario_throughput(2, 1'b0, 1'b1);
    scenario_throughput(1, 1'b1, 1'b0);

    $display("groups checked %0d, bank reads checked %0d", issue_total, read_checks);
    if (errors == 0)
      $display("PASS tb_frontend");
    else
      $display("FAIL tb_frontend: %0d errors", errors);
    $finish;
  end

  // Random credit for the second stream run
  always @(negedge clk)
    issue_credit = source_gaps ? ($urandom_range(0, 3) != 0) : 1'b1;

  // Watchdog
  initial begin
    #(10 * 200000);
    $display("FAIL tb_frontend: watchdog");
    $finish;
  end

endmodule
