// ============================================================================
// tb_clock_mux_layout.sv : rate switch on the timed layout clock path
// ============================================================================
`timescale 1ps/1fs

module tb_clock_mux_layout;

  import layout_events::*;

  // --------------------------------------------------------------------------
  // Limits and run length
  // --------------------------------------------------------------------------
  localparam real HI_PERIOD    = 941.176;
  localparam real LO_PERIOD    = 1600.0;
  localparam real SCAN_PERIOD  = 10000.0;
  localparam real SWITCH_LIMIT = 8.0;
  localparam real PULSE_LIMIT  = 400.0;
  localparam real LATENCY_GAP  = 1.0;
  localparam int  PHASE_BINS   = 16;
  localparam int  LEAVES       = `LEAVES;
  localparam int  GATES        = `GATES;

  string  leaf_names [LEAVES] = '{`LEAF_NAMES};
  integer leaf_gated [LEAVES] = '{`LEAF_GATED};
  real    sta_latency [0:1][LEAVES] = '{'{`LEAF_LATENCY_HI}, '{`LEAF_LATENCY_LO}};

  integer switches;
  integer seed;
  reg     traffic;
  string  case_name;

  initial begin
    if (!$value$plusargs("switches=%d", switches)) begin
      switches = 600;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "traffic";
    end
    traffic = (case_name == "traffic");
    if (!traffic && case_name != "idle") begin
      $display("clock-mux-layout %s %s: FAIL (case is neither traffic nor idle)", `CORNER, case_name);
      $fatal(1, "unknown case");
    end
    if ($value$plusargs("seed=%d", seed)) begin
      seed = $urandom(seed);
    end
  end

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------
  // The two periods stand exactly at 17 to 10, so clk_lo runs slow by
  // (sqrt(2) - 1) x 100 parts per million to sweep its phase against clk_hi
  // over a few clk_hi periods within the run. It starts at sqrt(2) ns.
  real hi_half;
  real lo_half;
  real lo_start;
  real hi_rise_time;
  real lo_rise_time;
  reg  clk_hi;
  reg  clk_lo;
  reg  scan_clk;

  initial begin
    hi_half      = HI_PERIOD / 2.0;
    lo_half      = LO_PERIOD / 2.0 * (1.0 + ($sqrt(2.0) - 1.0) * 1.0e-4);
    lo_start     = 1000.0 * $sqrt(2.0);
    hi_rise_time = -1.0;
    lo_rise_time = -1.0;
    clk_hi       = 1'b0;
    clk_lo       = 1'b0;
    scan_clk     = 1'b0;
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

  // scan_clk runs throughout and must never reach the core with test_mode low
  always begin
    #(SCAN_PERIOD / 2.0 + 0.125);
    scan_clk = ~scan_clk;
  end

  // --------------------------------------------------------------------------
  // Clock path of the layout
  // --------------------------------------------------------------------------
  reg              rst_n;
  reg              rate_sel;
  reg              in_quiet;
  reg              eg_quiet;
  reg  [GATES-1:0] gate_enable;
  wire [LEAVES-1:0] leaf_clock;
  wire [GATES-1:0] gate_clock;
  wire             rate_clock;
  wire             grant_pin;
  wire             hi_on;
  wire             lo_on;
  wire             hi_on_core;
  wire             lo_on_core;
  wire             gated_hi;
  wire             gated_lo;
  wire             mux_clk;
  wire             grant;
  wire             in_stop;
  wire             eg_stop;
  wire             rate_ack;
  wire             core_rst_first;
  reg              core_rst;

  layout_clock_path u_path (
    .clk_hi      (clk_hi),
    .clk_lo      (clk_lo),
    .scan_clk    (scan_clk),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .grant_state (grant),
    .gate_enable (gate_enable),
    .leaf_clock  (leaf_clock),
    .gate_clock  (gate_clock),
    .rate_clock  (rate_clock),
    .grant_pin   (grant_pin),
    .hi_on       (hi_on),
    .lo_on       (lo_on),
    .hi_on_core  (hi_on_core),
    .lo_on_core  (lo_on_core),
    .gated_hi    (gated_hi),
    .gated_lo    (gated_lo),
    .mux_clk     (mux_clk)
  );

  // --------------------------------------------------------------------------
  // Rate control on the grant flop's clock pin
  // --------------------------------------------------------------------------
  ga_reset_sync u_core_reset_sync (
    .clk     (rate_clock),
    .reset_n (rst_n),
    .reset   (core_rst_first)
  );

  always @(posedge rate_clock) begin
    core_rst <= core_rst_first;
  end

  ga_rate_ctrl u_rate_ctrl (
    .clk      (rate_clock),
    .rst      (core_rst),
    .rate_sel (rate_sel),
    .hi_on    (hi_on_core),
    .lo_on    (lo_on_core),
    .in_quiet (in_quiet),
    .eg_quiet (eg_quiet),
    .in_stop  (in_stop),
    .eg_stop  (eg_stop),
    .grant    (grant),
    .rate_ack (rate_ack)
  );

  // --------------------------------------------------------------------------
  // Port and core activity
  // --------------------------------------------------------------------------
  // With traffic each port goes quiet a random number of core cycles after
  // its stop, as when a packet or a lab row is in progress, and the core's
  // clock gates open and close at random. Idle ports are quiet at once and
  // the gates stay open, so every leaf shows every pulse.
  integer in_wait;
  integer eg_wait;

  initial begin
    in_quiet    = 1'b0;
    eg_quiet    = 1'b0;
    in_wait     = 0;
    eg_wait     = 0;
    gate_enable = '1;
  end

  always @(posedge rate_clock) begin
    if (!traffic) begin
      in_quiet <= 1'b1;
      eg_quiet <= 1'b1;
    end else begin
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
  end

  // Each enable changes 60 ps after its gate's clock rises, as from a core
  // flop, while the gate's latch is closed.
  for (genvar gate = 0; gate < GATES; gate++) begin : activity
    always @(posedge gate_clock[gate]) begin
      if (traffic) begin
        #60 gate_enable[gate] = ($urandom_range(9, 0) < 7);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Figures and errors
  // --------------------------------------------------------------------------
  integer errors;
  integer switch_count [0:1];
  real    worst_switch [0:1];
  integer worst_leaf   [0:1];
  real    short_high   [0:1];
  real    short_low    [0:1];
  real    short_high_all;
  real    short_low_all;
  integer phase_hit    [0:1][0:PHASE_BINS-1];
  integer leaf_pulses  [LEAVES];
  real    latency_gap;

  task automatic report_error(input string text);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime / 1000.0, text);
    end
  endtask

  initial begin
    errors         = 0;
    latency_gap    = 0.0;
    short_high_all = 1.0e9;
    short_low_all  = 1.0e9;
    for (int side = 0; side < 2; side++) begin
      switch_count[side] = 0;
      worst_switch[side] = 0.0;
      worst_leaf[side]   = -1;
      short_high[side]   = 1.0e9;
      short_low[side]    = 1.0e9;
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        phase_hit[side][bin] = 0;
      end
    end
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      leaf_pulses[leaf] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Mux output
  // --------------------------------------------------------------------------
  // Each rising edge of the OR is tagged with its source (0 = clk_hi,
  // 1 = clk_lo). A leaf edge belongs to the latest OR edge before it, since
  // the tree's delay is shorter than any period.
  reg     monitor_on;
  real    mux_rise_time;
  integer mux_rise_source;

  initial begin
    monitor_on      = 1'b0;
    mux_rise_time   = -1.0e9;
    mux_rise_source = -1;
  end

  always @(posedge mux_clk) begin
    if (gated_hi === 1'b1 && gated_lo === 1'b1) begin
      mux_rise_source = -1;
    end else if (gated_hi === 1'b1) begin
      mux_rise_source = 0;
    end else if (gated_lo === 1'b1) begin
      mux_rise_source = 1;
    end else begin
      mux_rise_source = -1;
    end
    mux_rise_time = $realtime;
  end

  always @(gated_hi or gated_lo) begin
    if (monitor_on && gated_hi === 1'b1 && gated_lo === 1'b1) begin
      report_error("both gates of the mux are open at once");
    end
  end

  // --------------------------------------------------------------------------
  // Switch
  // --------------------------------------------------------------------------
  // A switch runs from the grant flop's output edge until every timed leaf
  // has taken three edges of the new source. Pulses at any leaf inside it
  // are charged to its direction (0 = hi to lo). With traffic a leaf behind
  // a core clock gate may miss edges, so it is timed only when idle.
  reg     in_switch;
  integer direction;
  integer expected_source;
  real    grant_time;
  integer new_edges [LEAVES];

  initial begin
    in_switch       = 1'b0;
    direction       = 0;
    expected_source = -1;
    grant_time      = 0.0;
  end

  always @(grant_pin) begin
    if (monitor_on && (grant_pin === 1'b0 || grant_pin === 1'b1)) begin
      real    new_rise;
      real    period;
      integer bin;
      if (in_switch) begin
        report_error("grant changed before the previous switch had finished");
      end
      direction  = (grant === 1'b1) ? 0 : 1;
      grant_time = $realtime;
      in_switch  = 1'b1;
      for (int leaf = 0; leaf < LEAVES; leaf++) begin
        new_edges[leaf] = 0;
      end
      new_rise = (direction == 0) ? lo_rise_time : hi_rise_time;
      period   = (direction == 0) ? LO_PERIOD : HI_PERIOD;
      bin      = $rtoi((($realtime - new_rise) / period) * PHASE_BINS);
      if (bin >= 0 && bin < PHASE_BINS) begin
        phase_hit[direction][bin] = phase_hit[direction][bin] + 1;
      end
    end
  end

  function automatic bit timed_leaf(input int leaf);
    return !traffic || !leaf_gated[leaf];
  endfunction

  function automatic bit switch_done();
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (timed_leaf(leaf) && new_edges[leaf] < 3) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Leaves
  // --------------------------------------------------------------------------
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : leaves
    real last_rise;
    real last_fall;

    initial begin
      last_rise = -1.0;
      last_fall = -1.0;
    end

    always @(leaf_clock[leaf]) begin
      if (monitor_on) begin
        if (leaf_clock[leaf] !== 1'b0 && leaf_clock[leaf] !== 1'b1) begin
          report_error($sformatf("clock at %s is unknown", leaf_names[leaf]));
        end else if (leaf_clock[leaf] === 1'b1) begin
          integer source;
          source = mux_rise_source;
          if ($realtime - mux_rise_time > HI_PERIOD || source < 0) begin
            report_error($sformatf("edge at %s without a mux edge of one source", leaf_names[leaf]));
          end
          if (last_fall >= 0.0) begin
            real width;
            width = $realtime - last_fall;
            leaf_pulses[leaf] = leaf_pulses[leaf] + 1;
            if (width < short_low_all) short_low_all = width;
            if (in_switch && width < short_low[direction]) short_low[direction] = width;
          end
          last_rise = $realtime;

          if (in_switch) begin
            if (source == 1 - direction) begin
              new_edges[leaf] = new_edges[leaf] + 1;
              if (new_edges[leaf] == 1 && timed_leaf(leaf)) begin
                real cycles;
                cycles = ($realtime - grant_time) / LO_PERIOD;
                if (cycles > worst_switch[direction]) begin
                  worst_switch[direction] = cycles;
                  worst_leaf[direction]   = leaf;
                end
              end
              if (switch_done()) begin
                in_switch       = 1'b0;
                expected_source = 1 - direction;
                switch_count[direction] = switch_count[direction] + 1;
              end
            end else if (new_edges[leaf] > 0) begin
              report_error($sformatf("old source edge at %s after an edge of the new source", leaf_names[leaf]));
            end
          end else if (expected_source >= 0 && source != expected_source) begin
            report_error($sformatf("edge at %s from the source that is not granted", leaf_names[leaf]));
          end else if (source >= 0) begin
            real latency;
            real gap;
            latency = $realtime - ((source == 0) ? hi_rise_time : lo_rise_time);
            gap     = latency - sta_latency[source][leaf];
            if (gap < 0.0) gap = -gap;
            if (gap > latency_gap) latency_gap = gap;
          end
        end else begin
          if (last_rise >= 0.0) begin
            real width;
            width = $realtime - last_rise;
            leaf_pulses[leaf] = leaf_pulses[leaf] + 1;
            if (width < short_high_all) short_high_all = width;
            if (in_switch && width < short_high[direction]) short_high[direction] = width;
          end
          last_fall = $realtime;
        end
      end
    end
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

  // Raised once clk_hi is in use after reset, for the self-test's cut
  event settled;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  initial begin
    string  reasons;
    integer bins_hit;

    rst_n    = 1'b0;
    rate_sel = 1'b0;

    // power-up from an unknown mux state
    #(30.0 * LO_PERIOD);
    if (grant_pin === 1'bx || hi_on === 1'bx || lo_on === 1'bx || leaf_clock[0] === 1'bx) begin
      report_error("mux did not leave the unknown state under reset");
    end
    rst_n = 1'b1;
    wait_ready("reset release");
    if (hi_on !== 1'b1 || lo_on !== 1'b0) begin
      report_error("clk_hi is not in use after reset with rate_sel low");
    end
    expected_source = 0;
    monitor_on      = 1'b1;
    #(4.0 * LO_PERIOD);
    -> settled;

    // switches at random phases, requested while the core runs
    for (int index = 0; index < switches; index++) begin
      random_wait(20, 200);
      rate_sel = ~rate_sel;
      wait_ready("a switch");
    end
    #(4.0 * LO_PERIOD);

    // ---- summary -----------------------------------------------------------
    bins_hit = 0;
    for (int side = 0; side < 2; side++) begin
      for (int bin = 0; bin < PHASE_BINS; bin++) begin
        if (phase_hit[side][bin] > 0) bins_hit = bins_hit + 1;
      end
    end

    $display("INFO %s %s: %s, clk_hi %0.3f ps, clk_lo %0.1f ps", `CORNER, case_name, `SOURCE, HI_PERIOD, LO_PERIOD);
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      string place;
      place = "ungated";
      if (leaf_gated[leaf]) place = "behind a core clock gate";
      $display("INFO %s %s: leaf %0d %s, %s, %0d pulses", `CORNER, case_name, leaf, leaf_names[leaf],
               place, leaf_pulses[leaf]);
    end
    $display("INFO %s %s: port to leaf latency differs from STA by up to %0.3f ps",
             `CORNER, case_name, latency_gap);
    $display("INFO %s %s: grant-change phase bins hit %0d of %0d, crossings inside a setup or hold window %0d",
             `CORNER, case_name, bins_hit, 2 * PHASE_BINS, windows);
    for (int side = 0; side < 2; side++) begin
      string name;
      string where;
      name  = "hi_to_lo";
      where = "no leaf";
      if (side == 1) name = "lo_to_hi";
      if (worst_leaf[side] >= 0) where = leaf_names[worst_leaf[side]];
      $display("FIGURE %s %s %s: switches %0d, switch %0.3f clk_lo cycles (at %s), shortest high %0.1f ps, low %0.1f ps",
               `CORNER, case_name, name, switch_count[side], worst_switch[side], where, short_high[side], short_low[side]);
    end
    $display("FIGURE %s %s whole run: shortest high %0.1f ps, low %0.1f ps at the leaves",
             `CORNER, case_name, short_high_all, short_low_all);

    reasons = "";
    if (errors != 0) begin
      reasons = {reasons, $sformatf(", %0d errors", errors)};
    end
    if (gate_errors != 0) begin
      reasons = {reasons, $sformatf(", %0d enable setup violations at the mux gates", gate_errors)};
    end
    if (switch_count[0] < switches / 2 - 2 || switch_count[1] < switches / 2 - 2) begin
      reasons = {reasons, ", too few switches"};
    end
    if (latency_gap > LATENCY_GAP) begin
      reasons = {reasons, ", latency differs from STA"};
    end
    if (bins_hit != 2 * PHASE_BINS) begin
      reasons = {reasons, ", phase bins missed"};
    end
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      if (leaf_pulses[leaf] == 0) begin
        reasons = {reasons, $sformatf(", no pulse at %s", leaf_names[leaf])};
      end
    end
    if (worst_switch[0] > SWITCH_LIMIT || worst_switch[1] > SWITCH_LIMIT) begin
      reasons = {reasons, ", switch time over the limit"};
    end
    if (short_high_all < PULSE_LIMIT || short_low_all < PULSE_LIMIT) begin
      reasons = {reasons, ", pulse under the limit"};
    end

    if (reasons == "") begin
      $display("clock-mux-layout %s %s: PASS", `CORNER, case_name);
      $finish;
    end else begin
      $display("clock-mux-layout %s %s: FAIL (%s)", `CORNER, case_name, reasons.substr(2, reasons.len() - 1));
      $fatal(1, "clock-mux-layout simulation failed");
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #(400.0e6);
    $display("clock-mux-layout %s %s: FAIL (time-out)", `CORNER, case_name);
    $fatal(1, "clock-mux-layout simulation timed out");
  end

endmodule
