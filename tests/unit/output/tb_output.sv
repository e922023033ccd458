// ============================================================================
// tb_output.sv : transposer and egress against the lab row order
// ============================================================================
`timescale 1ns / 1ps

module tb_output;
  import ga_pkg::*;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  int unsigned seed;
  int unsigned random_state;
  int          scenario_count;
  int          start_errors;

  // per scenario
  string       scenario_name;
  int          tile_total;
  int          gap_percent;
  int          ready_percent;
  int          ready_hold;
  int          ready_hold_until;
  bit          early_announce;
  bit          stop_enable;
  int          stop_rate;
  bit          measure_rate;
  int          frame_base;

  // --------------------------------------------------------------------------
  // Clock and resets
  // --------------------------------------------------------------------------
  logic clk       = 1'b0;
  logic rst_first = 1'b1;
  logic rst       = 1'b1;

  always #0.5 clk = ~clk;

  // rst follows rst_first by one cycle, as the reset synchronizer does
  always @(posedge clk) begin
    rst <= rst_first;
  end

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------
  logic         g0_valid;
  logic         issue_credit;
  logic         l3_valid;
  logic [127:0] l3_data;
  logic [7:0]   l3_tp_address;
  logic         l3_tile_last;
  logic         tile_valid;
  logic [21:0]  tile_frame;
  logic [7:0]   tile_row_base;
  logic         stop;
  logic         transposer_idle;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [31:0]  beat_user;
  logic         beat_last;
  logic         egress_credit;
  logic         quiet;
  logic [127:0] m_axis_tdata;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;

  ga_transposer u_transposer (
    .clk           (clk),
    .rst           (rst),
    .issue_valid   (g0_valid),
    .issue_credit  (issue_credit),
    .l3_valid      (l3_valid),
    .l3_data       (l3_data),
    .l3_tp_address (l3_tp_address),
    .l3_tile_last  (l3_tile_last),
    .tile_valid    (tile_valid),
    .tile_frame    (tile_frame),
    .tile_row_base (tile_row_base),
    .stop          (stop),
    .idle          (transposer_idle),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .egress_credit (egress_credit)
  );

  ga_egress u_egress (
    .clk             (clk),
    .rst_first       (rst_first),
    .rst             (rst),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .egress_credit   (egress_credit),
    .stop            (stop),
    .transposer_idle (transposer_idle),
    .quiet           (quiet),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Reference pattern
  // --------------------------------------------------------------------------
  // Tile row n of a run: band pass n / 4, tile row n % 4, eight bands a frame.
  function automatic logic [21:0] frame_of(int tile);
    return 22'(frame_base + tile / 32);
  endfunction

  function automatic logic [7:0] base_of(int tile);
    return 8'(64 * (tile % 4) + 8 * ((tile / 4) % 8));
  endfunction

  // unique within a frame
  function automatic logic [15:0] pixel_of(logic [21:0] frame, logic [7:0] row, logic [7:0] column);
    logic [15:0] mix;
    mix = frame[15:0] * 16'h9E37 ^ {10'd0, frame[21:16]};
    return {row, column} ^ mix;
  endfunction

  function automatic logic [127:0] beat_of(logic [21:0] frame, logic [7:0] row, int column_group);
    logic [127:0] word;
    for (int pixel = 0; pixel < 8; pixel++) begin
      word[16*pixel +: 16] = pixel_of(frame, row, 8'(8 * column_group + pixel));
    end
    return word;
  endfunction

  // --------------------------------------------------------------------------
  // Sequencer model
  // --------------------------------------------------------------------------
  // Per tile row: modules j = 0..3, rows r = 0..6, groups g = 0..7, then the
  // seam rows r = 7 for j = 0..3.
  int          issue_tile;
  int          issue_group;
  int          announced;
  int          announce_group;
  int          issue_stalls;
  int          issue_count;

  logic [127:0] g0_data;
  logic [7:0]   g0_tp_address;
  logic         g0_tile_last;

  always @(posedge clk) begin
    int  module_column;
    int  row;
    int  group;
    bit  want;

    tile_valid <= 1'b0;
    g0_valid   <= 1'b0;

    if (rst) begin
      issue_tile     = 0;
      issue_group    = 0;
      announced      = 0;
      announce_group = 0;
    end else if (issue_tile < tile_total) begin
      want = $urandom_range(99) >= gap_percent;

      if (want && !issue_credit) begin
        issue_stalls++;
      end

      if (want && issue_credit) begin
        if (issue_group < 224) begin
          module_column = issue_group / 56;
          row           = (issue_group % 56) / 8;
        end else begin
          module_column = (issue_group - 224) / 8;
          row           = 7;
        end
        group = issue_group % 8;

        g0_valid      <= 1'b1;
        g0_tp_address <= {3'(row), 2'(module_column), 3'(group)};
        g0_tile_last  <= issue_group == 255;
        g0_data       <= beat_of(frame_of(issue_tile), base_of(issue_tile) + 8'(row), 8 * module_column + group);
        issue_count++;

        // announce no later than the first issue, or early during the previous row
        if (announced == issue_tile) begin
          tile_valid    <= 1'b1;
          tile_frame    <= frame_of(issue_tile);
          tile_row_base <= base_of(issue_tile);
          announced     = announced + 1;
        end else if (early_announce && issue_group == announce_group && announced == issue_tile + 1 &&
                     announced < tile_total) begin
          tile_valid    <= 1'b1;
          tile_frame    <= frame_of(announced);
          tile_row_base <= base_of(announced);
          announced     = announced + 1;
        end

        issue_group = issue_group + 1;
        if (issue_group == 256) begin
          issue_group    = 0;
          issue_tile     = issue_tile + 1;
          announce_group = $urandom_range(255);
        end
      end
    end
  end

  // G0 to L3, seven cycles
  logic [7:1]        stage_valid;
  logic [7:1][127:0] stage_data;
  logic [7:1][7:0]   stage_address;
  logic [7:1]        stage_last;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], g0_valid};
    end
    stage_data    <= {stage_data[6:1], g0_data};
    stage_address <= {stage_address[6:1], g0_tp_address};
    stage_last    <= {stage_last[6:1], g0_tile_last};
  end

  assign l3_valid      = stage_valid[7];
  assign l3_data       = stage_data[7];
  assign l3_tp_address = stage_address[7];
  assign l3_tile_last  = stage_last[7];

  // --------------------------------------------------------------------------
  // Ready and stop drivers
  // --------------------------------------------------------------------------
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle < ready_hold_until) begin
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= $urandom_range(99) < ready_percent;
    end
  end

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  int  errors;
  int  received;
  int  first_transfer;
  int  last_transfer;
  int  bubbles;
  bit  reset_before;
  int  stop_raised_at;
  int  stop_wait;
  int  quiet_seen;
  int  quiet_hold;
  int  quiet_received;
  int  stop_count;
  int  handovers;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s cycle %0d: %s", scenario_name, cycle, message);
    end
  endtask

  always @(posedge clk) begin
    int          tile;
    int          row;
    int          column_group;
    logic [21:0] frame;
    logic [7:0]  lab_row;
    logic [31:0] user;

    // no valid in the cycle after any reset cycle
    if (reset_before && m_axis_tvalid) begin
      fail("m_axis_tvalid high after a reset cycle");
    end
    reset_before <= rst_first | rst;

    if (rst) begin
      received       = 0;
      first_transfer = -1;
      last_transfer  = -1;
    end else begin
      if (m_axis_tvalid && m_axis_tready) begin
        tile         = received / 256;
        row          = (received / 32) % 8;
        column_group = received % 32;
        frame        = frame_of(tile);
        lab_row      = base_of(tile) + 8'(row);
        user         = {2'b00, frame, lab_row};
        if (received >= 256 * tile_total) begin
          fail("beat past the end of the run");
        end else begin
          if (m_axis_tuser !== user) begin
            fail($sformatf("beat %0d tuser %h, expected %h", received, m_axis_tuser, user));
          end
          if (m_axis_tlast !== (column_group == 31)) begin
            fail($sformatf("beat %0d tlast %b", received, m_axis_tlast));
          end
          if (m_axis_tdata !== beat_of(frame, lab_row, column_group)) begin
            fail($sformatf("beat %0d (row %0d, group %0d) tdata %h, expected %h", received, lab_row,
                           column_group, m_axis_tdata, beat_of(frame, lab_row, column_group)));
          end
        end
        if (first_transfer < 0) begin
          first_transfer = cycle;
        end
        last_transfer = cycle;
        received      = received + 1;
      end else if (first_transfer >= 0 && received < 256 * tile_total && m_axis_tready) begin
        bubbles++;
      end
    end

    // stop and quiet, modelled on the rate switch
    if (quiet && !stop) begin
      fail("quiet without stop");
    end
    if (!rst && stop_enable) begin
      if (!stop) begin
        if ($urandom_range(stop_rate - 1) == 0) begin
          stop           <= 1'b1;
          stop_raised_at = received;
          stop_wait      = 0;
          quiet_seen     = 0;
          quiet_hold     = $urandom_range(1, 12);
          stop_count++;
        end
      end else if (quiet) begin
        if (quiet_seen == 0) begin
          if (received % 32 != 0) begin
            fail($sformatf("quiet inside a lab row at beat %0d", received));
          end
          if (received - stop_raised_at > 35) begin
            fail($sformatf("%0d beats between stop and quiet", received - stop_raised_at));
          end
          quiet_received = received;
        end else if (received != quiet_received) begin
          fail("beat while quiet");
        end
        quiet_seen++;
        if (quiet_seen >= quiet_hold) begin
          stop <= 1'b0;
        end
      end else begin
        if (quiet_seen > 0) begin
          fail("quiet fell while stopped");
        end
        stop_wait++;
        if (stop_wait > 4000) begin
          fail("no quiet within 4000 cycles of stop");
          stop <= 1'b0;
        end
      end
    end else if (rst) begin
      stop <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Internal checks
  // --------------------------------------------------------------------------
  // The first write of a waiting half lands in the cycle after its last read.
  bit expect_write;
  bit expect_half;

  always @(posedge clk) begin
    if (rst) begin
      expect_write <= 1'b0;
    end else begin
      if (expect_write) begin
        if (!(u_transposer.write_go && u_transposer.write_half == expect_half)) begin
          fail("waiting half not written right after its last read");
        end
        handovers++;
      end
      expect_write <= u_transposer.read_go && u_transposer.read_address == 8'hFF &&
                      u_transposer.head_valid && u_transposer.write_half == u_transposer.read_half;
      expect_half  <= u_transposer.read_half;

      if (l3_valid && |(u_transposer.push_pointer & u_transposer.queue_valid)) begin
        fail("result queue overflow");
      end
      if (beat_valid && u_egress.queue_count == 2'd2 && m_axis_tvalid && !m_axis_tready) begin
        fail("output queue overflow");
      end
      if (u_transposer.read_go && u_transposer.write_go && u_transposer.read_half == u_transposer.write_half) begin
        fail("one half written and read in one cycle");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------
  // stimulus changes at the falling edge
  task automatic reset_core();
    @(negedge clk);
    rst_first = 1'b1;
    repeat (4) @(negedge clk);
    rst_first = 1'b0;
    @(negedge clk);
  endtask

  task automatic configure(string name, int tiles, int gaps, int ready, int hold, bit early, bit stops,
                           bit rate);
    scenario_name    = name;
    tile_total       = tiles;
    gap_percent      = gaps;
    ready_percent    = ready;
    ready_hold       = hold;
    ready_hold_until = cycle + hold;
    early_announce   = early;
    stop_enable      = stops;
    stop_rate        = 400;
    measure_rate     = rate;
    frame_base       = 32'h003F_FFFE - scenario_count;
    issue_stalls     = 0;
    issue_count      = 0;
    bubbles          = 0;
    stop_count       = 0;
    handovers        = 0;
    start_errors     = errors;
  endtask

  task automatic finish_scenario();
    int limit;
    limit = 0;
    while (received < 256 * tile_total && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    repeat (40) @(posedge clk);
    if (received != 256 * tile_total) begin
      fail($sformatf("%0d of %0d beats received", received, 256 * tile_total));
    end
    if (measure_rate) begin
      if (bubbles != 0) begin
        fail($sformatf("%0d cycles without a beat between the first and the last", bubbles));
      end
      if (last_transfer - first_transfer + 1 != 256 * tile_total) begin
        fail($sformatf("%0d beats took %0d cycles", 256 * tile_total, last_transfer - first_transfer + 1));
      end
      if (ready_hold == 0 && issue_stalls != 0) begin
        fail($sformatf("%0d issue stalls with ready high", issue_stalls));
      end
      if (ready_hold != 0 && handovers == 0) begin
        fail("no half waited at its turnaround");
      end
    end
    $display("%s %-12s tiles %0d beats %0d cycles %0d bubbles %0d issue_stalls %0d stops %0d handovers %0d",
             errors == start_errors ? "PASS" : "FAIL", scenario_name, tile_total, received,
             last_transfer - first_transfer + 1, bubbles, issue_stalls, stop_count, handovers);
    scenario_count++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = seed;
    void'($urandom(random_state));
    errors         = 0;
    scenario_count = 0;
    cycle          = 0;
    stop           = 1'b0;
    tile_total     = 0;
    ready_percent  = 100;

    // steady state, ready always high, two frames
    configure("steady", 64, 0, 100, 0, 1'b0, 1'b0, 1'b1);
    reset_core();
    finish_scenario();

    // tile rows announced during the previous row
    configure("early", 64, 0, 100, 0, 1'b1, 1'b0, 1'b1);
    reset_core();
    finish_scenario();

    // ready held low first, so every half waits at its turnaround once
    configure("turnaround", 32, 0, 100, 1500, 1'b1, 1'b0, 1'b1);
    reset_core();
    finish_scenario();

    // random ready and issue gaps
    configure("backpressure", 32, 10, 60, 0, 1'b1, 1'b0, 1'b0);
    reset_core();
    finish_scenario();

    configure("sparse", 16, 50, 25, 0, 1'b1, 1'b0, 1'b0);
    reset_core();
    finish_scenario();

    // stop and quiet, ready high and random
    configure("stop", 32, 0, 100, 0, 1'b0, 1'b1, 1'b0);
    reset_core();
    finish_scenario();

    configure("stop_random", 32, 5, 70, 0, 1'b1, 1'b1, 1'b0);
    reset_core();
    finish_scenario();

    // reset in mid-traffic, then a run from the first cycle after it
    configure("reset_mid", 16, 0, 80, 0, 1'b1, 1'b0, 1'b0);
    reset_core();
    repeat ($urandom_range(1500, 2500)) @(posedge clk);
    @(negedge clk);
    rst_first = 1'b1;
    repeat (2) @(negedge clk);
    frame_base = frame_base - 100;
    repeat (2) @(negedge clk);
    rst_first = 1'b0;
    @(negedge clk);
    finish_scenario();

    configure("after_reset", 16, 0, 100, 0, 1'b0, 1'b0, 1'b1);
    reset_core();
    finish_scenario();

    if (errors != 0) begin
      $fatal(1, "RESULT FAIL seed %0d errors %0d", seed, errors);
    end
    $display("RESULT PASS seed %0d", seed);
    $finish;
  end

endmodule
