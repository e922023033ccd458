// ============================================================================
// tb_clock_mux.sv : rate switch and core_clk pulse-width simulation
// ============================================================================
`timescale 1ps/1fs

module tb_clock_mux;

  // --------------------------------------------------------------------------
  // Limits and run length
  // --------------------------------------------------------------------------
  localparam real LO_PERIOD         = 1600.0;
  localparam real SWITCH_LIMIT      = 8.0;
  localparam real PULSE_LIMIT       = 400.0;
  localparam int  SWITCHES          = 400;
  localparam int  PHASE_BINS        = 16;
  localparam int  RESETS_IN_SWITCH  = 12;

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  // clk_lo starts at sqrt(2) ns and runs slow by (sqrt(2) - 1) parts per
  // million, so its phase against clk_hi never repeats within the run.
  real hi_half;
  real lo_half;
  real lo_start;
  real hi_rise_time;
  real lo_rise_time;
  reg  clk_hi;
  reg  clk_lo;

  initial begin
    hi_half      = 470.5;
    lo_half      = 800.0 * (1.0 + ($sqrt(2.0) - 1.0) * 1.0e-6);
    lo_start     = 1000.0 * $sqrt(2.0);
    hi_rise_time = -1.0;
    lo_rise_time = -1.0;
    clk_hi       = 1'b0;
    clk_lo       = 1'b0;
  end

  initial begin : hi_source
    longint edge_count;
    real    edge_time;
    edge_count = 0;
    forever begin
      edge_count = edge_count + 1;
      edge_time  = edge_count * hi_half;
      #(edge_time - $realtime);
      if (edge_count % 2 == 1) begin
        hi_rise_time = $realtime;
        clk_hi       = 1'b1;
      end else begin
        clk_hi = 1'b0;
      end
    end
  end

  initial begin : lo_source
    longint edge_count;
    real    edge_time;
    edge_count = 0;
    #1;
    forever begin
      edge_time = lo_start + edge_count * lo_half;
      #(edge_time - $realtime);
      if (edge_count % 2 == 0) begin
        lo_rise_time = $realtime;
        clk_lo       = 1'b1;
      end else begin
        clk_lo = 1'b0;
      end
      edge_count = edge_count + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  reg  rst_n;
  reg  rate_sel;
  reg  in_quiet;
  reg  eg_quiet;
  wire core_clk;
  wire apb_clk;
  wire hi_on;
  wire lo_on;
  wire core_rst_first;
  wire core_rst;
  wire apb_rst;
  wire grant;
  wire in_stop;
  wire eg_stop;
  wire rate_ack;

  ga_clocking u_clocking (
    .clk_hi         (clk_hi),
    .clk_lo         (clk_lo),
    .pclk           (1'b0),
    .scan_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .presetn        (1'b1),
    .grant          (grant),
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .hi_on          (hi_on),
    .lo_on          (lo_on),
    .core_rst_first (core_rst_first),
    .core_rst       (core_rst),
    .apb_rst        (apb_rst)
  );

  ga_rate_ctrl u_rate_ctrl (
    .clk      (core_clk),
    .rst      (core_rst),
    .rate_sel (rate_sel),
    .hi_on    (hi_on),
    .lo_on    (lo_on),
    .in_quiet (in_quiet),
    .eg_quiet (eg_quiet),
    .in_stop  (in_stop),
    .eg_stop  (eg_stop),
    .grant    (grant),
    .rate_ack (rate_ack)
  );

  // --------------------------------------------------------------------------
  // Port stand-ins
  // --------------------------------------------------------------------------
  // Each port goes quiet a random number of core cycles after its stop, as
  // when a packet or a lab row is still in progress.
  integer in_wait;
  integer eg_wait;

  initial begin
    in_quiet = 1'b0;
    eg_quiet = 1'b0;
    in_wait  = 0;
    eg_wait  = 0;
  end

  always @(posedge core_clk) begin
    if (in_stop !== 1'b1) begin
      in_quiet <= 1'b0;
      in_wait  <= $urandom_range(12, 0);
    end else if (in_wait > 0) begin
      in_wait <= in_wait - 1;
    end else begin
      in_quiet <= 1'b1;
    end

    if (eg_stop !== 1'b1) begin
      eg_quiet <= ($urandom_range(7, 0) == 0);
      eg_wait  <= $urandom_range(40, 0);
    end else if (eg_wait > 0) begin
      eg_wait <= eg_wait - 1;
    end else begin
      eg_quiet <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Figures and errors
  // --------------------------------------------------------------------------
  integer errors;
  integer switch_count   [0:1];
  real    worst_switch   [0:1];
  real    short_high     [0:1];
  real    short_low      [0:1];
  real    short_high_all;
  real    short_low_all;
  integer phase_hit      [0:1][0:PHASE_BINS-1];

  task automatic report_error(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
    end
  endtask

  initial begin
    errors          = 0;
    switch_count[0] = 0;
    switch_count[1] = 0;
    worst_switch[0] = 0.0;
    worst_switch[1] = 0.0;
    short_high[0]   = 1.0e9;
    short_high[1]   = 1.0e9;
    short_low[0]    = 1.0e9;
    short_low[1]    = 1.0e9;
    short_high_all  = 1.0e9;
    short_low_all   = 1.0e9;
    for (int side = 0; side < 2; side++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        phase_hit[side][bin] = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------
  // source 0 = clk_hi, 1 = clk_lo. A switch runs from the grant change to
  // the third edge of the new source, and pulses inside it are charged to
  // its direction.
  reg     monitor_on;
  reg     in_switch;
  reg     settle_phase;
  integer direction;
  integer new_edges;
  integer expected_source;
  real    grant_time;
  real    last_rise;
  real    last_fall;

  initial begin
    monitor_on      = 1'b0;
    in_switch       = 1'b0;
    settle_phase    = 1'b0;
    direction       = 0;
    new_edges       = 0;
    expected_source = -1;
    grant_time      = 0.0;
    last_rise       = -1.0;
    last_fall       = -1.0;
  end

  always @(grant) begin
    if (monitor_on && !settle_phase && (grant === 1'b0 || grant === 1'b1)) begin
      real new_rise;
      real period;
      integer bin;
      if (in_switch) begin
        report_error("grant changed before the previous switch had finished");
      end
      direction  = (grant === 1'b1) ? 0 : 1;
      grant_time = $realtime;
      in_switch  = 1'b1;
      new_edges  = 0;
      new_rise   = (grant === 1'b1) ? lo_rise_time : hi_rise_time;
      period     = (grant === 1'b1) ? 2.0 * lo_half : 2.0 * hi_half;
      bin        = $rtoi((($realtime - new_rise) / period) * PHASE_BINS);
      if (bin >= 0 && bin < PHASE_BINS) begin
        phase_hit[direction][bin] = phase_hit[direction][bin] + 1;
      end
    end
  end

  wire mux_clk = u_clocking.mux_clk;

  always @(mux_clk) begin
    #0.001;
    if (monitor_on && core_clk !== mux_clk) begin
      report_error("core_clk differs from the mux output with test_mode low");
    end
  end

  always @(mux_clk) begin
    if (monitor_on && !settle_phase) begin
      if (mux_clk !== 1'b0 && mux_clk !== 1'b1) begin
        report_error("mux output is unknown");
      end else if (mux_clk === 1'b1) begin
        integer source;
        source = -1;
        if ($realtime == hi_rise_time) begin
          source = 0;
        end
        if ($realtime == lo_rise_time) begin
          source = 1;
        end
        if (source < 0) begin
          report_error("mux output rose without a source edge");
        end
        if (last_fall >= 0.0) begin
          real width;
          width = $realtime - last_fall;
          if (width < short_low_all) short_low_all = width;
          if (in_switch && width < short_low[direction]) short_low[direction] = width;
        end
        last_rise = $realtime;

        if (in_switch) begin
          if (source == 1 - direction) begin
            new_edges = new_edges + 1;
            if (new_edges == 1) begin
              real cycles;
              cycles = ($realtime - grant_time) / LO_PERIOD;
              if (cycles > worst_switch[direction]) worst_switch[direction] = cycles;
              switch_count[direction] = switch_count[direction] + 1;
            end
            if (new_edges == 3) begin
              in_switch       = 1'b0;
              expected_source = 1 - direction;
            end
          end else if (new_edges > 0) begin
            report_error("old source edge after the first edge of the new source");
          end
        end else if (expected_source >= 0 && source != expected_source) begin
          report_error("mux output edge from the source that is not granted");
        end
      end else begin
        if (last_rise >= 0.0) begin
          real width;
          width = $realtime - last_rise;
          if (width < short_high_all) short_high_all = width;
          if (in_switch && width < short_high[direction]) short_high[direction] = width;
        end
        last_fall = $realtime;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Protocol checks in the core domain
  // --------------------------------------------------------------------------
  // Values read here are those before the edge, which the rate control sees.
  reg grant_before;
  reg quiet_before;
  reg reset_before;
  reg in_stop_before;
  reg eg_stop_before;
  reg in_quiet_before;

  initial begin
    eg_stop_before  = 1'b1;
    in_quiet_before = 1'b0;
    grant_before   = 1'bx;
    quiet_before   = 1'b0;
    reset_before   = 1'b1;
    in_stop_before = 1'b1;
  end

  always @(posedge core_clk) begin
    if (monitor_on && !settle_phase) begin
      if (grant !== grant_before && !reset_before && !quiet_before) begin
        report_error("grant changed while a port was not quiet");
      end
      if (in_stop_before === 1'b1 && in_stop === 1'b0) begin
        if (rate_ack !== grant) begin
          report_error("ports released with rate_ack not equal to grant");
        end
        if (grant === 1'b0 && !(hi_on === 1'b1 && lo_on === 1'b0)) begin
          report_error("ports released before clk_hi was in use");
        end
        if (grant === 1'b1 && !(lo_on === 1'b1 && hi_on === 1'b0)) begin
          report_error("ports released before clk_lo was in use");
        end
      end
      if (eg_stop_before === 1'b0 && eg_stop === 1'b1 && !reset_before && !in_quiet_before) begin
        report_error("egress stopped before ingress was quiet");
      end
    end
    grant_before    = grant;
    eg_stop_before  = eg_stop;
    in_quiet_before = in_quiet;
    quiet_before   = in_quiet & eg_quiet & in_stop & eg_stop;
    reset_before   = core_rst;
    in_stop_before = in_stop;
  end

  // --------------------------------------------------------------------------
  // Sequence helpers
  // --------------------------------------------------------------------------
  task automatic wait_ready(input string text);
    real limit;
    limit = $realtime + 4.0e6;
    while (!(rate_ack === rate_sel && in_stop === 1'b0 && !in_switch)) begin
      #100;
      if ($realtime > limit) begin
        report_error({"no rate_ack after ", text});
        return;
      end
    end
  endtask

  task automatic random_wait(input int low_ns, input int high_ns);
    #($urandom_range(high_ns * 1000, low_ns * 1000) * 1.0 + $urandom_range(999, 0) * 0.001);
  endtask

  // --------------------------------------------------------------------------
  // Self-settling from a forced state of the enable flops
  // --------------------------------------------------------------------------
  reg forced_hi;
  reg forced_lo;

  task automatic settle_case(input logic hi_value, input logic lo_value, input logic grant_value);
    integer good_edges;
    integer bad_edges;
    logic   expected;
    rate_sel = grant_value;
    wait_ready("select before a forced state");
    settle_phase = 1'b1;
    forced_hi = hi_value;
    forced_lo = lo_value;
    force u_clocking.u_clock_mux.hi_on = forced_hi;
    force u_clocking.u_clock_mux.lo_on = forced_lo;
    #(4.0 * LO_PERIOD);
    release u_clocking.u_clock_mux.hi_on;
    release u_clocking.u_clock_mux.lo_on;
    #(12.0 * LO_PERIOD);
    good_edges = 0;
    bad_edges  = 0;
    expected   = grant_value;
    repeat (10) begin
      @(posedge mux_clk);
      if ((expected == 1'b0 && $realtime == hi_rise_time && $realtime != lo_rise_time)
          || (expected == 1'b1 && $realtime == lo_rise_time && $realtime != hi_rise_time)) begin
        good_edges = good_edges + 1;
      end else begin
        bad_edges = bad_edges + 1;
      end
    end
    if (bad_edges != 0 || hi_on !== ~grant_value || lo_on !== grant_value) begin
      report_error($sformatf("no settling from hi_on %0b lo_on %0b with grant %0b",
                             hi_value, lo_value, grant_value));
    end
    wait_ready("a forced state");
    #(4.0 * LO_PERIOD);
    expected_source = grant_value ? 1 : 0;
    last_rise       = -1.0;
    last_fall       = -1.0;
    settle_phase    = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    integer aborts;
    integer reset_switches;
    integer bins_hit;
    string  reasons;
    integer seed;

    if ($value$plusargs("seed=%d", seed)) begin
      seed = $urandom(seed);
    end
    rst_n    = 1'b0;
    rate_sel = 1'b0;
    aborts         = 0;
    reset_switches = 0;

    // power-up from an unknown mux state
    #(30.0 * LO_PERIOD);
    if (core_clk === 1'bx || grant === 1'bx || hi_on === 1'bx || lo_on === 1'bx) begin
      report_error("mux did not leave the unknown state under reset");
    end
    monitor_on = 1'b1;

    // grant follows rate_sel during reset
    repeat (6) begin
      random_wait(40, 90);
      rate_sel = ~rate_sel;
    end
    random_wait(40, 90);
    rst_n = 1'b1;
    wait_ready("reset release");

    // rate switches at random phases
    for (int index = 0; index < SWITCHES; index++) begin
      random_wait(20, 200);
      if ($urandom_range(9, 0) == 0) begin
        // short request, often withdrawn before the grant changes
        rate_sel = ~rate_sel;
        random_wait(1, 6);
        rate_sel = ~rate_sel;
        aborts = aborts + 1;
        wait_ready("a withdrawn request");
      end
      rate_sel = ~rate_sel;
      if (index % (SWITCHES / RESETS_IN_SWITCH) == 7) begin
        // core reset in the middle of the sequence
        random_wait(1, 12);
        rst_n = 1'b0;
        random_wait(40, 80);
        rst_n = 1'b1;
        reset_switches = reset_switches + 1;
      end
      wait_ready("a switch");
    end

    // forced states of the enable flops
    for (int state = 0; state < 8; state++) begin
      settle_case(state[0], state[1], state[2]);
    end

    // switches after the forced states
    repeat (4) begin
      random_wait(20, 200);
      rate_sel = ~rate_sel;
      wait_ready("a switch after a forced state");
    end

    // ---- summary -----------------------------------------------------------
    bins_hit = 0;
    for (int side = 0; side < 2; side++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        if (phase_hit[side][bin] > 0) bins_hit = bins_hit + 1;
      end
    end

    $display("clock-mux: clk_hi 941 ps, clk_lo 1600 ps, phase never repeating");
    $display("clock-mux: switches hi->lo %0d, lo->hi %0d, withdrawn requests %0d, core resets %0d",
             switch_count[0], switch_count[1], aborts, reset_switches);
    $display("clock-mux: grant-change phase bins hit %0d of %0d", bins_hit, 2 * PHASE_BINS);
    $display("FIGURE switch_hi_to_lo_clk_lo_cycles %0.3f", worst_switch[0]);
    $display("FIGURE switch_lo_to_hi_clk_lo_cycles %0.3f", worst_switch[1]);
    $display("FIGURE pulse_high_hi_to_lo_ps %0.1f", short_high[0]);
    $display("FIGURE pulse_low_hi_to_lo_ps %0.1f", short_low[0]);
    $display("FIGURE pulse_high_lo_to_hi_ps %0.1f", short_high[1]);
    $display("FIGURE pulse_low_lo_to_hi_ps %0.1f", short_low[1]);
    $display("FIGURE pulse_high_ps %0.1f", short_high_all);
    $display("FIGURE pulse_low_ps %0.1f", short_low_all);
    $display("clock-mux: limits switch <= %0.1f clk_lo cycles, pulse >= %0.1f ps", SWITCH_LIMIT, PULSE_LIMIT);

    reasons = "";
    if (errors != 0) begin
      reasons = {reasons, $sformatf(", %0d errors", errors)};
    end
    if (switch_count[0] < SWITCHES / 2 - 8 || switch_count[1] < SWITCHES / 2 - 8) begin
      reasons = {reasons, ", too few switches"};
    end
    if (bins_hit != 2 * PHASE_BINS) begin
      reasons = {reasons, ", phase bins missed"};
    end
    if (worst_switch[0] > SWITCH_LIMIT || worst_switch[1] > SWITCH_LIMIT) begin
      reasons = {reasons, ", switch time over the limit"};
    end
    if (short_high_all < PULSE_LIMIT || short_low_all < PULSE_LIMIT) begin
      reasons = {reasons, ", pulse under the limit"};
    end

    if (reasons == "") begin
      $display("clock-mux: PASS");
      $finish;
    end else begin
      $display("clock-mux: FAIL (%s)", reasons.substr(2, reasons.len() - 1));
      $fatal(1, "clock-mux simulation failed");
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #(400.0e6);
    $display("clock-mux: FAIL (time-out)");
    $fatal(1, "clock-mux simulation timed out");
  end

endmodule
