// =============================================================================
// geo_assembler_tb.sv : self-checking top-level testbench of geo_assembler
// =============================================================================

`timescale 1ns/1ps

module geo_assembler_tb;

  // ---------------------------------------------------------------------------
  // Sizes and timing
  // ---------------------------------------------------------------------------

  localparam int  IMAGE_WORDS     = 8192;
  localparam int  SOURCE_WORDS    = 32768;
  localparam int  CONTROL_WORDS   = 4096;
  localparam int  EXPECTED_BEATS  = 131072;
  localparam int  EXPECTED_ROWS   = EXPECTED_BEATS / 32;
  localparam int  CHOICE_WORDS    = 8192;
  localparam int  MAX_CHOICES     = 64;
  localparam int  MAX_SEGMENTS    = 64;
  localparam int  MAX_PHASES      = 8;

  localparam real CLK_LO_PERIOD   = 1.600;
  localparam real PCLK_PERIOD     = 10.0;
  localparam real SAMPLE_DELAY    = 0.050;
  localparam real APB_DRIVE_DELAY = 1.0;
  localparam real APB_SAMPLE_TIME = 4.0;
  localparam int  APB_WAIT_LIMIT  = 400;
  localparam real IDLE_LIMIT_NS   = 100000.0;
  localparam real TIME_LIMIT_NS   = 2000000.0;
  localparam real WAIT_LIMIT_NS   = 200000.0;
  localparam int  SWITCH_MARGIN   = 8;

  // source commands
  localparam logic [3:0] SRC_PACKET = 4'd1;
  localparam logic [3:0] SRC_BEAT   = 4'd2;
  localparam logic [3:0] SRC_GAP    = 4'd3;
  localparam logic [3:0] SRC_SYNC   = 4'd4;
  localparam logic [3:0] SRC_END    = 4'd5;
  localparam logic [3:0] SRC_REPEAT = 4'd6;

  // control commands
  localparam logic [7:0] OP_APB         = 8'h01;
  localparam logic [7:0] OP_POLL        = 8'h02;
  localparam logic [7:0] OP_RETRY       = 8'h03;
  localparam logic [7:0] OP_ABORT       = 8'h04;
  localparam logic [7:0] OP_CHOICE_READ = 8'h05;
  localparam logic [7:0] OP_RESET_READ  = 8'h06;
  localparam logic [7:0] OP_WAIT_PCLK   = 8'h10;
  localparam logic [7:0] OP_WAIT_TICKS  = 8'h11;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h12;
  localparam logic [7:0] OP_SETTLE      = 8'h13;
  localparam logic [7:0] OP_WAIT_SYNC   = 8'h14;
  localparam logic [7:0] OP_RELEASE     = 8'h15;
  localparam logic [7:0] OP_WAIT_BEATS  = 8'h16;
  localparam logic [7:0] OP_WAIT_STALL  = 8'h17;
  localparam logic [7:0] OP_RATE        = 8'h20;
  localparam logic [7:0] OP_WAIT_RATE   = 8'h21;
  localparam logic [7:0] OP_RESET_CORE  = 8'h22;
  localparam logic [7:0] OP_RESET_APB   = 8'h23;
  localparam logic [7:0] OP_READY       = 8'h24;
  localparam logic [7:0] OP_GAPS        = 8'h25;
  localparam logic [7:0] OP_MEASURE     = 8'h26;
  localparam logic [7:0] OP_CHECK_IRQ   = 8'h27;
  localparam logic [7:0] OP_SPREAD      = 8'h28;
  localparam logic [7:0] OP_RESET_TALLY = 8'h29;
  localparam logic [7:0] OP_END         = 8'h30;

  localparam logic [1:0] ERROR_NONE = 2'd0;
  localparam logic [1:0] ERROR_YES  = 2'd1;
  localparam logic [1:0] ERROR_FREE = 2'd2;

  // race lines
  localparam logic [3:0] CHOICE_DECLARE = 4'd1;
  localparam logic [3:0] CHOICE_BEAT    = 4'd2;
  localparam logic [3:0] CHOICE_SEGMENT = 4'd3;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic         clk_hi;
  logic         clk_lo;
  logic         rst_n;
  logic         rate_sel;
  logic         rate_ack;

  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [31:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;

  logic         pclk;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  geo_assembler dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .rst_n         (rst_n),
    .rate_sel      (rate_sel),
    .rate_ack      (rate_ack),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and expected data
  // ---------------------------------------------------------------------------

  logic [79:0]  source_memory   [SOURCE_WORDS];
  logic [159:0] control_memory  [CONTROL_WORDS];
  logic [255:0] image_memory    [IMAGE_WORDS];
  logic [127:0] expected_memory [EXPECTED_BEATS];
  logic [31:0]  row_memory      [EXPECTED_ROWS];
  logic [199:0] choice_memory   [CHOICE_WORDS];

  // race outcomes
  int           choice_count;
  int           choice_kind     [MAX_CHOICES];
  logic [7:0]   choice_allowed  [MAX_CHOICES];
  int           beat_choice     [EXPECTED_BEATS];
  logic [7:0]   beat_mask       [EXPECTED_BEATS];
  logic [127:0] beat_other      [EXPECTED_BEATS];
  int           segment_count;
  int           segment_first   [MAX_SEGMENTS];
  int           segment_beats   [MAX_SEGMENTS];
  int           segment_choice  [MAX_SEGMENTS];
  logic [7:0]   segment_present [MAX_SEGMENTS];

  string test_name;
  string source_case;
  string image_case;
  string expected_case;
  real   clk_hi_period;
  bit    files_loaded;

  int    total_beats;
  int    phase_start [MAX_PHASES];
  int    phase_count;
  int    phase_number;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  longint tick_count;
  real    last_progress;

  // reset tracking
  real    reset_change_time;
  int     reset_low_ticks;
  int     reset_high_ticks;
  bit     first_release_seen;

  // source
  int          source_pc;
  int          source_beat;
  int          source_gap;
  bit          source_offer;
  bit          source_done;
  bit          source_next_first;
  int          source_sync_reached;
  int          source_release;
  int          source_gap_percent;
  longint      source_beats;
  int          source_stall_ticks;
  int          source_longest_stall;
  int          source_reset_offers;
  int          source_repeat;
  logic        ready_seen;

  // sink
  int          sink_index;
  int          sink_limit;
  int          ready_mode;
  int          ready_percent;
  int          ready_hold;
  logic        out_valid_seen;
  logic [127:0] out_data_seen;
  logic [31:0] out_user_seen;
  logic        out_last_seen;
  int          measure_first;
  int          measure_last;
  longint      measure_first_tick;
  longint      measure_last_tick;

  // rate switch
  bit          switch_armed;
  bit          switch_cancelled;
  bit          switch_target;
  int          switch_ticks;
  bit          switch_in_quiet;
  longint      switch_quiet_tick;
  real         switch_quiet_time;
  real         switch_last_beat_time;
  real         switch_old_period;

  // apb
  bit          apb_aligned;
  bit          free_refused [4];

  // reads cut by a core reset
  int          cut_reads;
  int          cut_served;
  int          cut_refused;
  int          cut_wrong;

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.3f ns)", message, $realtime);
    $error("%s", message);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Run table
  // ---------------------------------------------------------------------------

  function automatic bit select_test(input string name);
    source_case   = name;
    image_case    = "workload";
    expected_case = name;
    case (name)
      "workload_full",
      "workload_reduced",
      "rate_switch",
      "reset_apb",
      "backpressure": begin
        source_case   = "workload";
        expected_case = "workload";
      end
      "interleave": begin
        expected_case = "workload";
      end
      "geometry": begin
        image_case = "geometry";
      end
      "reset_core",
      "drop_timeout_flush",
      "bad_packets",
      "apb_errors",
      "seam_commit": begin
      end
      default: begin
        return 0;
      end
    endcase
    return 1;
  endfunction

  task automatic load_files();
    string directory;

    for (int index = 0; index < SOURCE_WORDS; index++)
      source_memory[index] = '0;
    for (int index = 0; index < CONTROL_WORDS; index++)
      control_memory[index] = '0;
    for (int index = 0; index < IMAGE_WORDS; index++)
      image_memory[index] = '0;
    for (int index = 0; index < EXPECTED_BEATS; index++)
      expected_memory[index] = '0;
    for (int index = 0; index < EXPECTED_ROWS; index++)
      row_memory[index] = '1;
    for (int index = 0; index < CHOICE_WORDS; index++)
      choice_memory[index] = '0;
    for (int index = 0; index < EXPECTED_BEATS; index++)
      beat_choice[index] = -1;

    directory = "tests/cases/";
    $readmemh({directory, test_name, "/control.hex"}, control_memory);
    $readmemh({directory, source_case, "/source.hex"}, source_memory);
    $readmemh({directory, image_case, "/image.hex"}, image_memory);
    $readmemh({directory, expected_case, "/expected.hex"}, expected_memory);
    $readmemh({directory, expected_case, "/rows.hex"}, row_memory);
    $readmemh({directory, expected_case, "/choices.hex"}, choice_memory);
    load_choices();

    // totals and phase starts from the control stream
    total_beats = -1;
    phase_count = 0;
    for (int index = 0; index < CONTROL_WORDS; index++) begin
      if (control_memory[index][159:152] == OP_END && total_beats < 0)
        total_beats = int'(control_memory[index][135:104]);
      if (control_memory[index][159:152] == OP_RESET_CORE && control_memory[index][104] == 1'b0
          && phase_count < MAX_PHASES) begin
        phase_start[phase_count] = int'(control_memory[index][103:72]);
        phase_count++;
      end
    end

    // a file that did not load leaves its memory at the fill value
    if (control_memory[0][159:152] == 8'h00)
      fail({"control file not loaded for ", test_name});
    if (source_memory[0][79:76] == 4'h0)
      fail({"source file not loaded for ", source_case});
    if (total_beats <= 0 || total_beats > EXPECTED_BEATS)
      fail("control stream has no END with a valid beat count");
    if (row_memory[(total_beats - 1) / 32][31:30] != 2'b00)
      fail({"expected rows not loaded for ", expected_case});
    if (image_memory[0] == '0 && image_memory[1] == '0)
      fail({"image not loaded for ", image_case});
    files_loaded = 1;
  endtask

  task automatic load_choices();
    logic [199:0] line;
    int           ident;
    int           index;

    choice_count  = 0;
    segment_count = 0;
    for (int number = 0; number < CHOICE_WORDS; number++) begin
      line  = choice_memory[number];
      ident = int'(line[195:188]);
      index = int'(line[179:156]);
      case (line[199:196])
        4'd0: begin
        end
        CHOICE_DECLARE: begin
          if (ident != choice_count || ident >= MAX_CHOICES || line[155:132] > 8)
            fail($sformatf("race %0d declared out of order", ident));
          choice_kind[ident]    = index;
          choice_allowed[ident] = 8'((1 << int'(line[155:132])) - 1);
          choice_count++;
        end
        CHOICE_BEAT: begin
          if (ident >= choice_count || index >= EXPECTED_BEATS)
            fail($sformatf("outcome beat %0d of race %0d out of range", index, ident));
          beat_choice[index] = ident;
          beat_mask[index]   = line[187:180];
          beat_other[index]  = line[127:0];
        end
        CHOICE_SEGMENT: begin
          if (ident >= choice_count || segment_count >= MAX_SEGMENTS)
            fail($sformatf("rows of race %0d out of range", ident));
          segment_first[segment_count]   = index;
          segment_beats[segment_count]   = int'(line[155:132]);
          segment_choice[segment_count]  = ident;
          segment_present[segment_count] = line[187:180];
          segment_count++;
        end
        default: begin
          fail($sformatf("unknown race line %h", line));
        end
      endcase
    end
  endtask

  function automatic string race_name(input int kind);
    case (kind)
      1:       return "flush across the last beats of a seam row";
      2:       return "first packet of the next band against the first seam";
      default: return "race";
    endcase
  endfunction

  // An observation keeps the outcomes that agree with it. An outcome set that
  // becomes empty means that the block mixed two outcomes.
  task automatic narrow_choice(input int ident, input logic [7:0] agreeing, input string what);
    logic [7:0] left;
    left = choice_allowed[ident] & agreeing;
    if (left == 8'h00)
      fail($sformatf("%s fits no single outcome of race %0d (%s), outcomes left %b, this fits %b",
                     what, ident, race_name(choice_kind[ident]), choice_allowed[ident], agreeing));
    choice_allowed[ident] = left;
  endtask

  // rows of an outcome that did not happen are skipped once the outcome is known
  task automatic skip_absent_rows();
    bit moved;
    int ident;
    do begin
      moved = 0;
      for (int number = 0; number < segment_count; number++) begin
        ident = segment_choice[number];
        if (sink_index == segment_first[number]) begin
          if ((choice_allowed[ident] & segment_present[number]) == 8'h00) begin
            sink_index = segment_first[number] + segment_beats[number];
            moved = 1;
          end else if ((choice_allowed[ident] & ~segment_present[number]) != 8'h00) begin
            fail($sformatf("race %0d is undecided where its lab rows begin (beat %0d)", ident,
                           sink_index));
          end
        end
      end
    end while (moved);
  endtask

  task automatic check_beat_data(input int index, input logic [127:0] data, output bit agrees);
    int         ident;
    logic [7:0] agreeing;
    ident = beat_choice[index];
    if (ident < 0) begin
      agrees = data === expected_memory[index];
    end else begin
      agreeing = 8'h00;
      if (data === expected_memory[index])
        agreeing |= ~beat_mask[index];
      if (data === beat_other[index])
        agreeing |= beat_mask[index];
      agrees = agreeing != 8'h00;
      if (agrees)
        narrow_choice(ident, agreeing, $sformatf("egress beat %0d", index));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin : clock_hi_generator
    real high_time;
    real low_time;
    clk_hi = 1'b0;
    clk_hi_period = 0.941;
    void'($value$plusargs("period_ns=%f", clk_hi_period));

    // the phases are split on the 1 ps grid so that the period stays exact
    high_time = $floor(clk_hi_period * 500.0) / 1000.0;
    low_time  = clk_hi_period - high_time;
    forever begin
      #(low_time);
      clk_hi = 1'b1;
      #(high_time);
      clk_hi = 1'b0;
    end
  end

  initial begin : clock_lo_generator
    clk_lo = 1'b0;
    #0.230;
    forever begin
      #(CLK_LO_PERIOD / 2.0);
      clk_lo = ~clk_lo;
    end
  end

  initial begin : pclk_generator
    pclk = 1'b0;
    #0.370;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock ticks
  // ---------------------------------------------------------------------------

  // The bench acts just after each edge of the clock that rate_ack names. During a
  // rate switch both ports are quiet, so a tick on the old clock does no harm.

  always @(posedge clk_hi) begin
    #(SAMPLE_DELAY);
    if (files_loaded && rate_ack == 1'b0)
      core_tick();
  end

  always @(posedge clk_lo) begin
    #(SAMPLE_DELAY);
    if (files_loaded && rate_ack == 1'b1)
      core_tick();
  end

  task automatic core_tick();
    bit          ingress_handshake;
    bit          egress_handshake;
    bit          beat_presented;
    logic [79:0] command;
    int          expected_row;
    logic [31:0] expected_user;
    logic        expected_last;
    real         bound;
    real         latency;
    real         quiet_time;
    bit          reset_at_edge;
    bit          data_matches;

    tick_count++;

    // rst_n moves on the pclk grid, so it may have changed after the edge itself
    if (rst_n)
      reset_at_edge = reset_change_time > $realtime - SAMPLE_DELAY;
    else
      reset_at_edge = reset_change_time <= $realtime - SAMPLE_DELAY;

    ingress_handshake = s_axis_tvalid && ready_seen;
    egress_handshake  = out_valid_seen && m_axis_tready && first_release_seen;
    if (ingress_handshake || egress_handshake)
      last_progress = $realtime;

    // core reset rules
    if (reset_at_edge) begin
      reset_low_ticks++;
      reset_high_ticks = 0;
      if (ingress_handshake)
        fail("s_axis handshake while rst_n is low");
      if (reset_low_ticks >= (first_release_seen ? 4 : 16)) begin
        if (s_axis_tready)
          fail($sformatf("s_axis_tready high %0d core_clk edges into a core reset", reset_low_ticks));
        if (m_axis_tvalid)
          fail($sformatf("m_axis_tvalid high %0d core_clk edges into a core reset", reset_low_ticks));
      end
    end else begin
      if (reset_low_ticks > 0 && first_release_seen) begin
        if (sink_index > sink_limit)
          fail("more beats than the expected stream before the core reset");
        if (phase_number < phase_count) begin
          sink_index = phase_start[phase_number];
          phase_number++;
        end
        sink_limit = (phase_number < phase_count) ? phase_start[phase_number] : total_beats;
      end
      if (reset_low_ticks > 0) begin
        first_release_seen = 1;
        reset_high_ticks = 0;
      end
      reset_low_ticks = 0;
      if (reset_high_ticks < 1000)
        reset_high_ticks++;
      if (reset_high_ticks <= 5 && s_axis_tready)
        fail($sformatf("s_axis_tready high %0d core_clk edges after rst_n rose", reset_high_ticks));
    end
    if (first_release_seen && scan_out != 16'h0000)
      fail($sformatf("scan_out is %h with test_mode low", scan_out));

    // egress beat check
    if (egress_handshake) begin
      if (sink_index >= sink_limit)
        fail($sformatf("egress beat %0d beyond the %0d expected", sink_index, sink_limit));
      expected_row  = sink_index / 32;
      expected_user = row_memory[expected_row];
      expected_last = (sink_index % 32) == 31;
      check_beat_data(sink_index, out_data_seen, data_matches);
      if (!data_matches || out_user_seen !== expected_user || out_last_seen !== expected_last)
        fail($sformatf("egress beat %0d (lab row %0d beat %0d): expected data %h tuser %h tlast %0d, got data %h tuser %h tlast %0d",
                       sink_index, expected_user[7:0], sink_index % 32, expected_memory[sink_index],
                       expected_user, expected_last, out_data_seen, out_user_seen, out_last_seen));
      if (sink_index == measure_first)
        measure_first_tick = tick_count;
      if (sink_index == measure_last)
        measure_last_tick = tick_count;
      if (switch_armed)
        switch_last_beat_time = $realtime;
      sink_index++;
      skip_absent_rows();
    end

    // egress holds a beat that was not taken
    if (out_valid_seen && !m_axis_tready && rst_n && reset_high_ticks > 4) begin
      if (!m_axis_tvalid || m_axis_tdata !== out_data_seen || m_axis_tuser !== out_user_seen
          || m_axis_tlast !== out_last_seen)
        fail($sformatf("egress beat %0d changed while m_axis_tready was low", sink_index));
    end
    beat_presented = m_axis_tvalid && (!out_valid_seen || egress_handshake);

    // source
    if (ingress_handshake) begin
      if (switch_armed && source_next_first && switch_ticks > SWITCH_MARGIN)
        fail("ingress took a new packet after a rate_sel change");
      source_beats++;
      source_next_first = s_axis_tlast;
      source_offer = 0;
    end
    if (!source_offer && !source_done) begin
      if (source_gap > 0) begin
        source_gap--;
      end else if (source_gap_percent > 0 && ($urandom % 100) < source_gap_percent) begin
        source_gap = $urandom % 3;
      end else begin
        while (!source_offer && source_gap == 0 && !source_done) begin
          command = source_memory[source_pc];
          case (command[79:76])
            SRC_PACKET: begin
              s_axis_tdata = image_memory[int'(command[21:0]) * 4 + source_beat];
              s_axis_tuser = command[71:40];
              s_axis_tlast = source_beat == 3;
              source_offer = 1;
              source_beat++;
              if (source_beat == 4) begin
                source_beat = 0;
                source_pc++;
              end
            end
            SRC_BEAT: begin
              s_axis_tdata = image_memory[int'(command[23:0])];
              s_axis_tuser = command[71:40];
              s_axis_tlast = command[72];
              source_offer = 1;
              if (source_repeat > 1) begin
                source_repeat--;
              end else begin
                source_repeat = 0;
                source_pc++;
              end
            end
            SRC_REPEAT: begin
              source_repeat = int'(command[31:0]);
              source_pc++;
            end
            SRC_GAP: begin
              source_gap = int'(command[31:0]);
              source_pc++;
            end
            SRC_SYNC: begin
              source_sync_reached = int'(command[31:0]);
              if (source_release >= int'(command[31:0]))
                source_pc++;
              else
                break;
            end
            SRC_END: begin
              source_done = 1;
            end
            default: begin
              fail($sformatf("unknown source command %h at %0d", command, source_pc));
            end
          endcase
        end
      end
    end
    s_axis_tvalid = source_offer;
    if (source_offer && !s_axis_tready)
      source_stall_ticks++;
    else
      source_stall_ticks = 0;
    if (source_stall_ticks > source_longest_stall)
      source_longest_stall = source_stall_ticks;
    if (source_offer && !rst_n)
      source_reset_offers++;
    ready_seen = s_axis_tready;

    // rate switch rules
    if (switch_cancelled && rate_ack != rate_sel)
      fail("rate_ack changed after the rate switch was cancelled");
    if (switch_armed) begin
      switch_ticks++;
      if (!switch_in_quiet && switch_ticks >= 4 && source_next_first) begin
        switch_in_quiet = 1;
        switch_quiet_tick = tick_count;
        switch_quiet_time = $realtime;
      end
      if (beat_presented && (sink_index % 32) == 0 && switch_in_quiet
          && tick_count > switch_quiet_tick + longint'(SWITCH_MARGIN))
        fail("egress started a lab row after ingress stopped for a rate switch");
      if (rate_ack == switch_target) begin
        quiet_time = switch_quiet_time;
        if (switch_last_beat_time > quiet_time)
          quiet_time = switch_last_beat_time;
        latency = $realtime - quiet_time;
        bound = 8.0 * CLK_LO_PERIOD + 8.0 * switch_old_period
                + 4.0 * (switch_target ? CLK_LO_PERIOD : clk_hi_period);
        $display("BENCH rate switch to rate %0d: rate_ack %0.2f ns after the ports went quiet",
                 switch_target, latency);
        if (!switch_in_quiet || latency > bound)
          fail($sformatf("rate switch took %0.2f ns after the ports went quiet, bound %0.2f ns",
                         latency, bound));
        switch_armed = 0;
      end
    end

    // egress ready
    case (ready_mode)
      1: begin
        if (ready_hold > 0) begin
          ready_hold--;
          m_axis_tready = 1'b0;
        end else if (($urandom % 1500) == 0) begin
          ready_hold = 100 + ($urandom % 300);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = ($urandom % 100) < ready_percent;
        end
      end
      default: m_axis_tready = 1'b1;
    endcase

    out_valid_seen = m_axis_tvalid;
    out_data_seen  = m_axis_tdata;
    out_user_seen  = m_axis_tuser;
    out_last_seen  = m_axis_tlast;
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  task automatic apb_align();
    if (!apb_aligned) begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    apb_aligned = 1;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input int abort_cycles, output logic [31:0] read_data,
                            output logic error, output int waits);
    bit aborted;
    apb_align();
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    penable   = 1'b1;
    waits     = 0;
    aborted   = 0;
    read_data = 32'h0;
    error     = 1'b0;
    forever begin
      #(APB_SAMPLE_TIME);
      if (pready) begin
        read_data = prdata;
        error     = pslverr;
        break;
      end
      if (abort_cycles > 0 && waits + 1 >= abort_cycles) begin
        aborted = 1;
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to %h has no pready after %0d cycles", address, waits));
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
    end
    if (aborted)
      presetn = 1'b0;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    last_progress = $realtime;
  endtask

`ifndef GA_BENCH_NO_RESET_READ
  // The read's setup phase starts at the pclk edge taken here, and rst_n falls
  // fall_ns after that edge. Whatever the phase, the read must end with PSLVERR and
  // prdata 0, or OKAY with the value that the register held before the reset.
  task automatic reset_read(input logic [11:0] address, input real fall_ns, input real low_ns,
                            input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] read_data;
    logic        error;
    int          waits;

    apb_aligned = 0;
    @(posedge pclk);
    fork
      begin
        #(APB_DRIVE_DELAY);
        apb_aligned = 1;
        apb_access(1'b0, address, 32'h0, 0, read_data, error, waits);
      end
      begin
        #(fall_ns);
        rst_n = 1'b0;
        reset_change_time = $realtime;
        #(low_ns);
        rst_n = 1'b1;
        reset_change_time = $realtime;
      end
    join
    apb_aligned = 0;

    cut_reads++;
    if (error && read_data === 32'h0) begin
      cut_refused++;
    end else if (!error && (read_data & mask) === (value & mask)) begin
      cut_served++;
    end else begin
      cut_wrong++;
      $display("BENCH APB read %h with rst_n falling %0.1f ns after its setup phase: PSLVERR %0d prdata %h, expected PSLVERR with 0 or OKAY with %h",
               address, fall_ns, error, read_data, value & mask);
    end
  endtask
`endif

  // ---------------------------------------------------------------------------
  // Control stream
  // ---------------------------------------------------------------------------

  task automatic wait_until_time(input real limit, input string what);
    if ($realtime > limit)
      fail({"time-out waiting for ", what});
  endtask

  task automatic run_control();
    logic [159:0] command;
    logic [7:0]   opcode;
    logic [11:0]  address;
    logic [3:0]   flags;
    logic [31:0]  data;
    logic [31:0]  expect_value;
    logic [31:0]  mask;
    logic [31:0]  alternative;
    logic [7:0]   extra;
    logic [31:0]  read_data;
    logic         error;
    int           waits;
    int           pc;
    longint       target;
    real          limit;
    bit           done;
    string        access_kind;
    logic [7:0]   agreeing;
    logic [7:0]   seen;

    pc = 0;
    done = 0;
    while (!done) begin
      if (pc >= CONTROL_WORDS)
        fail("control stream runs past its end");
      command      = control_memory[pc];
      opcode       = command[159:152];
      address      = command[151:140];
      flags        = command[139:136];
      data         = command[135:104];
      expect_value = command[103:72];
      mask         = command[71:40];
      alternative  = command[39:8];
      extra        = command[7:0];
      limit        = $realtime + WAIT_LIMIT_NS;
      if (flags[0])
        access_kind = "write";
      else
        access_kind = "read";
      case (opcode)
        OP_APB: begin
          apb_access(flags[0], address, data, 0, read_data, error, waits);
          if (flags[2:1] == ERROR_NONE && error)
            fail($sformatf("APB %s %h: unexpected PSLVERR", access_kind, address));
          if (flags[2:1] == ERROR_YES && !error)
            fail($sformatf("APB %s %h: PSLVERR expected", access_kind, address));
          if (flags[2:1] == ERROR_FREE) begin
            free_refused[extra[1:0]] = error;
            if (error)
              $display("BENCH APB %s %h with a free outcome: PSLVERR", access_kind, address);
            else
              $display("BENCH APB %s %h with a free outcome: served", access_kind, address);
          end
          if (flags[3] && waits != 0)
            fail($sformatf("APB access %h to a local register took %0d wait states", address, waits));
          if (!flags[0] && !error && (read_data & mask) !== (expect_value & mask))
            fail($sformatf("APB read %h: expected %h (mask %h), got %h", address,
                           expect_value & mask, mask, read_data));
        end
        OP_POLL: begin
          for (int attempt = 0; attempt <= int'(data); attempt++) begin
            if (attempt == int'(data))
              fail($sformatf("APB poll of %h for %h (mask %h) never matched", address,
                             expect_value, mask));
            apb_access(1'b0, address, 32'h0, 0, read_data, error, waits);
            if (!error && (read_data & mask) == (expect_value & mask))
              break;
          end
        end
        OP_RETRY: begin
          for (int attempt = 0; attempt <= int'(data); attempt++) begin
            if (attempt == int'(data))
              fail($sformatf("APB read of %h refused %0d times", address, attempt));
            apb_access(1'b0, address, 32'h0, 0, read_data, error, waits);
            if (!error)
              break;
          end
          if (free_refused[extra[1:0]])
            expect_value = alternative;
          if ((read_data & mask) !== (expect_value & mask))
            fail($sformatf("APB read %h after a free outcome (refused %0d): expected %h, got %h",
                           address, free_refused[extra[1:0]], expect_value & mask, read_data));
        end
        OP_CHOICE_READ: begin
          apb_access(1'b0, address, 32'h0, 0, read_data, error, waits);
          if (error)
            fail($sformatf("APB read %h: unexpected PSLVERR", address));
          agreeing = 8'h00;
          if ((read_data & mask) === (expect_value & mask))
            agreeing |= ~data[7:0];
          if ((read_data & mask) === (alternative & mask))
            agreeing |= data[7:0];
          if (agreeing == 8'h00)
            fail($sformatf("APB read %h: expected %h or %h by the outcome of race %0d, got %h", address,
                           expect_value & mask, alternative & mask, data[15:8], read_data));
          narrow_choice(int'(data[15:8]), agreeing, $sformatf("APB read %h", address));
        end
        OP_SPREAD: begin
          seen = 8'h00;
          for (int ident = int'(data); ident <= int'(expect_value); ident++) begin
            $display("BENCH race %0d (%s): outcomes left %b", ident, race_name(choice_kind[ident]),
                     choice_allowed[ident]);
            if ($countones(choice_allowed[ident]) == 1)
              seen |= choice_allowed[ident];
          end
          // a sweep that never straddles its race no longer tests it
          if ($countones(seen) < 2)
            fail($sformatf("races %0d to %0d all took outcome %b", data, expect_value, seen));
        end
        OP_RESET_READ: begin
`ifndef GA_BENCH_NO_RESET_READ
          reset_read(address, real'(data) / 1000.0, real'(alternative) / 1000.0, expect_value, mask);
`else
          $fatal(1, "BENCH reset_read is left out of this build (GA_BENCH_NO_RESET_READ)");
`endif
        end
        OP_RESET_TALLY: begin
          $display("BENCH core resets across reads of %h at rate %0d: %0d reads, %0d OKAY with the value, %0d PSLVERR, %0d wrong",
                   address, rate_ack, cut_reads, cut_served, cut_refused, cut_wrong);
          if (cut_wrong > 0)
            fail($sformatf("%0d reads of %h cut by a core reset ended neither with PSLVERR nor with the value",
                           cut_wrong, address));

          // a sweep that never straddles the acknowledge no longer tests it
          if (cut_served == 0 || cut_refused == 0)
            fail($sformatf("core resets across reads of %h gave one outcome only", address));
          cut_reads   = 0;
          cut_served  = 0;
          cut_refused = 0;
        end
        OP_ABORT: begin
          apb_access(1'b0, address, 32'h0, int'(data), read_data, error, waits);
          presetn = 1'b0;
          $display("BENCH APB read %h cut by presetn at %0.3f ns", address, $realtime);
        end
        OP_WAIT_PCLK: begin
          apb_aligned = 0;
          repeat (int'(data)) @(posedge pclk);
        end
        OP_WAIT_TICKS: begin
          apb_aligned = 0;
          target = tick_count + longint'(data);
          wait (tick_count >= target || $realtime > limit);
          wait_until_time(limit, "core_clk ticks");
        end
        OP_WAIT_EGRESS: begin
          apb_aligned = 0;
          wait (sink_index >= int'(data) || $realtime > limit);
          wait_until_time(limit, $sformatf("egress beat %0d (at %0d)", data, sink_index));
        end
        OP_SETTLE: begin
          apb_aligned = 0;
          wait (sink_index >= int'(data) || $realtime > limit);
          wait_until_time(limit, $sformatf("egress beat %0d (at %0d)", data, sink_index));
          target = tick_count + longint'(alternative);
          wait (tick_count >= target || $realtime > limit);
          if (sink_index != int'(data))
            fail($sformatf("egress sent %0d beats where the stream stops at %0d", sink_index, data));
        end
        OP_WAIT_SYNC: begin
          apb_aligned = 0;
          wait ((source_sync_reached == int'(data) && !source_offer) || $realtime > limit);
          wait_until_time(limit, $sformatf("source sync %0d", data));
        end
        OP_RELEASE: begin
          source_release = int'(data);
        end
        OP_WAIT_BEATS: begin
          apb_aligned = 0;
          wait (source_beats >= longint'(data) || $realtime > limit);
          wait_until_time(limit, $sformatf("source beat %0d", data));
        end
        OP_WAIT_STALL: begin
          apb_aligned = 0;
          wait (source_stall_ticks >= int'(data) || $realtime > limit);
          wait_until_time(limit, $sformatf("a source stall of %0d ticks", data));
        end
        OP_RATE: begin
          apb_align();
          switch_cancelled = 0;
          if (switch_armed && rate_ack == data[0]) begin
            rate_sel         = data[0];
            switch_armed     = 0;
            switch_cancelled = 1;
            $display("BENCH rate switch to rate %0d cancelled", switch_target);
          end else if (rate_sel != data[0]) begin
            switch_old_period = rate_ack ? CLK_LO_PERIOD : clk_hi_period;
            rate_sel              = data[0];
            switch_target         = data[0];
            switch_ticks          = 0;
            switch_in_quiet       = 0;
            switch_last_beat_time = 0.0;
            switch_armed          = files_loaded && rst_n && first_release_seen;
          end
        end
        OP_WAIT_RATE: begin
          apb_aligned = 0;
          wait ((rate_ack == data[0] && !switch_armed) || $realtime > limit);
          wait_until_time(limit, "rate_ack");
        end
        OP_RESET_CORE: begin
          apb_align();
          rst_n = data[0];
          reset_change_time = $realtime;
          $display("BENCH rst_n %0d at %0.3f ns: ingress beat %0d, egress beat %0d", data[0], $realtime,
                   source_beats, sink_index);
        end
        OP_RESET_APB: begin
          apb_align();
          presetn = data[0];
          $display("BENCH presetn %0d at %0.3f ns: ingress beat %0d, egress beat %0d", data[0], $realtime,
                   source_beats, sink_index);
        end
        OP_READY: begin
          ready_mode    = int'(data);
          ready_percent = int'(expect_value);
        end
        OP_GAPS: begin
          source_gap_percent = int'(data);
        end
        OP_MEASURE: begin
          measure_first = int'(data);
          measure_last  = int'(expect_value);
        end
        OP_CHECK_IRQ: begin
          if (irq !== data[0])
            fail($sformatf("irq is %b, expected %b", irq, data[0]));
        end
        OP_END: begin
          apb_aligned = 0;
          wait ((source_done && sink_index >= total_beats) || $realtime > limit);
          wait_until_time(limit, $sformatf("the end of the stream (at beat %0d of %0d)",
                                           sink_index, total_beats));
          target = tick_count + 400;
          wait (tick_count >= target);
          if (sink_index != total_beats)
            fail($sformatf("egress sent %0d beats, expected %0d", sink_index, total_beats));
          if (phase_number != phase_count)
            fail("a core reset of the control stream did not happen");
          $display("BENCH %0d egress beats, %0d ingress beats, longest ingress stall %0d cycles, %0d beats offered in reset",
                   sink_index, source_beats, source_longest_stall, source_reset_offers);
          if (measure_first >= 0) begin
            if (measure_first_tick < 0 || measure_last_tick <= measure_first_tick)
              fail("throughput window not seen");
            $display("FIGURE lab_pixels_per_lane_cycle %0.4f",
                     real'(measure_last - measure_first + 1)
                     / real'(measure_last_tick - measure_first_tick + 1));

            // one group of 8 lab pixels per cycle is the specification's figure
            if (measure_last_tick - measure_first_tick != longint'(measure_last - measure_first))
              fail($sformatf("%0d egress beats took %0d core_clk cycles in steady state",
                             measure_last - measure_first + 1, measure_last_tick - measure_first_tick + 1));
          end
          done = 1;
        end
        default: begin
          fail($sformatf("unknown control command %h at %0d", command, pc));
        end
      endcase
      last_progress = $realtime;
      pc++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin : main_sequence
    // ports at power-up
    rst_n         = 1'b0;
    presetn       = 1'b0;
    rate_sel      = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    psel          = 1'b0;
    penable       = 1'b0;
    pwrite        = 1'b0;
    paddr         = '0;
    pwdata        = '0;
    scan_clk      = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // bench state
    files_loaded        = 0;
    tick_count          = 0;
    last_progress       = 0.0;
    reset_change_time   = 0.0;
    reset_low_ticks     = 0;
    reset_high_ticks    = 0;
    first_release_seen  = 0;
    source_pc           = 0;
    source_beat         = 0;
    source_gap          = 0;
    source_offer        = 0;
    source_done         = 0;
    source_next_first   = 1;
    source_sync_reached = 0;
    source_release      = 0;
    source_gap_percent  = 0;
    source_beats        = 0;
    source_stall_ticks  = 0;
    source_longest_stall = 0;
    source_reset_offers = 0;
    source_repeat       = 0;
    ready_seen          = 1'b0;
    sink_index          = 0;
    ready_mode          = 0;
    ready_percent       = 100;
    ready_hold          = 0;
    out_valid_seen      = 1'b0;
    out_data_seen       = '0;
    out_user_seen       = '0;
    out_last_seen       = 1'b0;
    measure_first       = -1;
    measure_last        = -1;
    measure_first_tick  = -1;
    measure_last_tick   = -1;
    switch_armed        = 0;
    switch_cancelled    = 0;
    switch_target       = 0;
    switch_ticks        = 0;
    switch_in_quiet     = 0;
    switch_quiet_tick   = 0;
    switch_quiet_time   = 0.0;
    switch_last_beat_time = 0.0;
    switch_old_period   = 0.941;
    apb_aligned         = 0;
    phase_number        = 0;
    for (int index = 0; index < 4; index++)
      free_refused[index] = 0;
    cut_reads           = 0;
    cut_served          = 0;
    cut_refused         = 0;
    cut_wrong           = 0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test= given");
    if (!select_test(test_name))
      fail({"unknown test ", test_name});
    $display("BENCH test %s: source %s, image %s, expected %s", test_name, source_case, image_case,
             expected_case);
    load_files();
    sink_limit = (phase_count > 0) ? phase_start[0] : total_beats;

    run_control();
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    forever begin
      #1000.0;
      if ($realtime - last_progress > IDLE_LIMIT_NS)
        fail($sformatf("no progress for %0.0f ns (egress beat %0d, source beat %0d)",
                       $realtime - last_progress, sink_index, source_beats));
      if ($realtime > TIME_LIMIT_NS)
        fail("time limit of the run reached");
    end
  end

endmodule
