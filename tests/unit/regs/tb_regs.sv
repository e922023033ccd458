// ============================================================================
// tb_regs.sv : APB register and core register unit testbench
// ============================================================================
`timescale 1ns/1ps

module tb_regs;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic pclk     = 1'b0;
  logic core_clk = 1'b0;
  logic presetn  = 1'b0;
  logic rst_n    = 1'b0;
  logic apb_rst;
  logic core_rst_first;
  logic core_rst;

  always #5.0 pclk = ~pclk;

  // A rate switch is modelled by holding core_clk low for core_pause ns from
  // its next falling edge. The value is used once and then cleared.
  real core_pause = 0.0;

  always begin
    #0.4705;
    core_clk = 1'b1;
    #0.4705;
    core_clk = 1'b0;
    if (core_pause > 0.4705) begin
      #(core_pause - 0.4705);
    end
    core_pause = 0.0;
  end

  ga_reset_sync u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_rst)
  );

  ga_reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (rst_n),
    .reset   (core_rst_first)
  );

  always_ff @(posedge core_clk) begin
    core_rst <= core_rst_first;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic             psel    = 1'b0;
  logic             penable = 1'b0;
  logic             pwrite  = 1'b0;
  logic [11:0]      paddr   = 12'd0;
  logic [31:0]      pwdata  = 32'd0;
  logic [31:0]      prdata;
  logic             pready;
  logic             pslverr;
  logic             irq;
  logic             request;
  logic             request_write;
  logic [6:0]       request_address;
  logic [31:0]      request_data;
  logic [3:0][27:0] request_stage;
  logic             acknowledge;
  logic [31:0]      acknowledge_data;
  logic             acknowledge_error;
  logic [4:0]       irq_flags;
  logic             commit_pending;
  logic [23:0]      timeout;
  logic             flush;
  logic             event_bad          = 1'b0;
  logic             event_late         = 1'b0;
  logic [1:0]       event_release      = 2'd0;
  logic             event_seam_missing = 1'b0;
  logic             third_waiting      = 1'b0;
  logic [1:0]       slot_held          = 2'd0;
  logic             pass_active        = 1'b0;
  logic             at_frame_boundary  = 1'b0;
  logic             commit_busy;
  logic             rate_ack           = 1'b0;
  logic             geometry_read      = 1'b0;
  logic [5:0]       geometry_address   = 6'd0;
  logic [27:0]      geometry_data;

  ga_regs u_regs (
    .clk               (pclk),
    .rst               (apb_rst),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .irq               (irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_stage     (request_stage),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .core_in_reset     (core_rst),
    .irq_flags         (irq_flags),
    .commit_pending    (commit_pending)
  );

  ga_core_regs u_core_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_stage      (request_stage),
    .acknowledge        (acknowledge),
    .acknowledge_data   (acknowledge_data),
    .acknowledge_error  (acknowledge_error),
    .timeout            (timeout),
    .flush              (flush),
    .event_bad          (event_bad),
    .event_late         (event_late),
    .event_release      (event_release),
    .event_seam_missing (event_seam_missing),
    .third_waiting      (third_waiting),
    .slot_held          (slot_held),
    .pass_active        (pass_active),
    .at_frame_boundary  (at_frame_boundary),
    .commit_busy        (commit_busy),
    .commit_pending     (commit_pending),
    .rate_ack           (rate_ack),
    .geometry_read      (geometry_read),
    .geometry_address   (geometry_address),
    .geometry_data      (geometry_data),
    .irq_flags          (irq_flags)
  );

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_TIMEOUT     = 12'h014;
  localparam logic [11:0] ADDR_CNT_BAD     = 12'h018;
  localparam logic [11:0] ADDR_CNT_LATE    = 12'h01C;
  localparam logic [11:0] ADDR_CNT_RELEASE = 12'h020;
  localparam logic [11:0] ADDR_CNT_SEAM    = 12'h024;
  localparam logic [11:0] ADDR_STAGE       = 12'h040;
  localparam logic [11:0] ADDR_COMMIT      = 12'h050;
  localparam logic [11:0] ADDR_TABLE       = 12'h100;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR %0t: %s", $time, text);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // APB master
  // --------------------------------------------------------------------------
  logic [31:0] last_data;
  logic        last_error;
  int          last_waits;

  // Inputs change 1 ns after a pclk edge. pready and the response are read
  // at the falling edge, which shows what the next rising edge samples.
  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable    = 1'b1;
    last_waits = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      last_waits++;
      if (last_waits > 5000) begin
        check(1'b0, $sformatf("no pready for address %03h", address));
        break;
      end
    end
    last_data  = prdata;
    last_error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string text);
    apb(1'b0, address, 32'd0);
    check(!last_error, {text, ": unexpected PSLVERR"});
    check(last_data == value,
          $sformatf("%s: read %08h, expected %08h", text, last_data, value));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string text);
    apb(1'b1, address, value);
    check(!last_error, {text, ": unexpected PSLVERR"});
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input string text);
    apb(write, address, value);
    check(last_error, $sformatf("%s: no PSLVERR at %03h", text, address));
    check(last_data == 32'd0, $sformatf("%s: prdata not zero with PSLVERR", text));
  endtask

  function automatic logic [11:0] table_address(input int word);
    return ADDR_TABLE + 12'(word * 4);
  endfunction

  // The master is reset through a synchronizer like the block's own, so it
  // still presents a transfer at the first pclk edges after presetn falls.
  // It ends the transfer 1 ns after the first edge with apb_rst high.
  bit last_completed;

  task automatic apb_until_reset(input bit write, input logic [11:0] address, input logic [31:0] data);
    last_completed = 1'b0;
    @(posedge pclk);
    #1;
    if (apb_rst) begin
      return;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    if (!apb_rst) begin
      penable = 1'b1;
      forever begin
        @(negedge pclk);
        if (pready) begin
          last_completed = 1'b1;
          last_data      = prdata;
          last_error     = pslverr;
          @(posedge pclk);
          #1;
          break;
        end
        @(posedge pclk);
        #1;
        if (apb_rst) begin
          break;
        end
      end
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Sequencer and tracker stand-ins
  // --------------------------------------------------------------------------
  // mode 0 = no fetch, 1 = fetch every cycle, 2 = random fetches held off by
  // commit_busy as the sequencer does.
  int sequencer_mode = 0;

  always @(negedge core_clk) begin
    case (sequencer_mode)
      1:       geometry_read = 1'b1;
      2:       geometry_read = ($urandom_range(2, 0) == 0) && !commit_busy;
      default: geometry_read = 1'b0;
    endcase
    geometry_address = 6'($urandom_range(63, 0));
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_bad(input int count);
    repeat (count) begin
      @(negedge core_clk);
      event_bad = 1'b1;
      @(negedge core_clk);
      event_bad = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Table monitor
  // --------------------------------------------------------------------------
  // Sampled late in each core cycle, when every input is settled.
  logic [27:0] table_model [0:63];
  bit          table_known [0:63];
  bit          read_before;
  logic [5:0]  read_address_before;
  bit          busy_before;
  int          cycle           = 0;
  int          busy_rise_cycle = -1;
  int          write_count     = 0;
  int          first_write     = -1;
  int          last_write      = -1;
  int          commits_seen    = 0;

  initial begin
    for (int word = 0; word < 64; word++) begin
      table_known[word] = 1'b0;
    end
    read_before = 1'b0;
    busy_before = 1'b0;
  end

  always @(negedge core_clk) begin
    #0.3;
    cycle++;

    if (read_before && table_known[read_address_before]) begin
      check(geometry_data == table_model[read_address_before],
            $sformatf("sequencer read of word %0d returned %07h, expected %07h",
                      read_address_before, geometry_data, table_model[read_address_before]));
    end
    read_before         = geometry_read;
    read_address_before = geometry_address;

    if (u_core_regs.u_geometry_table.enable && u_core_regs.u_geometry_table.write) begin
      check(!geometry_read, "table write in a cycle with a sequencer fetch");
      check(commit_busy, "table write without commit_busy");
      check(busy_before, "table write in the first cycle of commit_busy");
      table_model[u_core_regs.u_geometry_table.address] = u_core_regs.u_geometry_table.write_data;
      table_known[u_core_regs.u_geometry_table.address] = 1'b1;
      if (write_count == 0) begin
        first_write = cycle;
      end
      write_count++;
      last_write = cycle;
    end

    if (commit_busy && !busy_before) begin
      busy_rise_cycle = cycle;
      write_count     = 0;
    end
    if (!commit_busy && busy_before && write_count > 0) begin
      check(write_count == 4, $sformatf("commit wrote %0d words", write_count));
      check(first_write - busy_rise_cycle == 1, "commit_busy not raised one cycle before the first write");
      check(last_write == cycle - 1, "commit_busy not held until the last write");
      commits_seen++;
      write_count = 0;
    end
    busy_before = commit_busy;
  end

  // --------------------------------------------------------------------------
  // Commit takes after request has fallen
  // --------------------------------------------------------------------------
  realtime request_fall_time = 0.0;
  realtime latest_take       = 0.0;
  int      late_takes        = 0;

  always @(negedge request) begin
    request_fall_time = $realtime;
  end

  always @(posedge core_clk) begin
    if (u_core_regs.accept_commit && !request) begin
      late_takes++;
      if ($realtime - request_fall_time > latest_take) begin
        latest_take = $realtime - request_fall_time;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Geometry helpers
  // --------------------------------------------------------------------------
  task automatic stage_record(input logic [27:0] u0, input logic [27:0] v0,
                              input logic [27:0] step, input logic [27:0] weights);
    expect_write(ADDR_STAGE + 12'h0, {4'd0, u0},      "stage u0");
    expect_write(ADDR_STAGE + 12'h4, {4'd0, v0},      "stage v0");
    expect_write(ADDR_STAGE + 12'h8, {4'd0, step},    "stage s");
    expect_write(ADDR_STAGE + 12'hC, {4'd0, weights}, "stage weights");
  endtask

  task automatic wait_commit_done(input string text);
    int limit;
    limit = 0;
    forever begin
      apb(1'b0, ADDR_STATUS, 32'd0);
      if (!last_error && !last_data[4]) begin
        break;
      end
      limit++;
      if (limit > 200) begin
        check(1'b0, {text, ": commit still pending"});
        break;
      end
    end
  endtask

  task automatic commit_record(input int module_index, input logic [27:0] u0, input logic [27:0] v0,
                               input logic [27:0] step, input logic [27:0] weights, input string text);
    stage_record(u0, v0, step, weights);
    expect_write(ADDR_COMMIT, 32'(module_index), text);
    wait_commit_done(text);
  endtask

  function automatic logic [27:0] step_value(input int value);
    return 28'(value);
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic core_reset_pulse(input int pclk_cycles);
    @(posedge pclk);
    #2;
    rst_n = 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    #2;
    rst_n = 1'b1;
  endtask

  task automatic wait_core_seen_running;
    repeat (6) @(posedge pclk);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    int          errors_before;
    int          refused;
    int          accepted;
    int          written;
    logic [27:0] word_before;
    logic [31:0] value;

    // ---- reset ---------------------------------------------------------------
    repeat (8) @(posedge pclk);
    check(pready == 1'b0, "pready high in APB reset");
    presetn = 1'b1;
    rst_n   = 1'b1;
    repeat (8) @(posedge pclk);

    // ---- local registers, zero wait states -----------------------------------
    errors_before = errors;
    expect_read(ADDR_ID, 32'h4741_0001, "ID");
    check(last_waits == 0, "ID read with wait states");
    expect_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF5, "IRQ_ENABLE write");
    check(last_waits == 0, "IRQ_ENABLE write with wait states");
    expect_read(ADDR_IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE read");
    expect_write(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE clear");
    for (int word = 0; word < 4; word++) begin
      expect_write(ADDR_STAGE + 12'(word * 4), 32'hF000_0000 | 32'(word * 32'h0111_1111), "stage write");
    end
    for (int word = 0; word < 4; word++) begin
      expect_read(ADDR_STAGE + 12'(word * 4), 32'(word * 32'h0111_1111) & 32'h0FFF_FFFF, "stage read");
      check(last_waits == 0, "stage read with wait states");
    end
    $display("test local registers: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- core registers -------------------------------------------------------
    errors_before = errors;
    expect_read(ADDR_TIMEOUT, 32'd4096, "TIMEOUT reset value");
    check(last_waits > 0, "core register read without wait states");
    expect_write(ADDR_TIMEOUT, 32'hFFAB_CDEF, "TIMEOUT write");
    expect_read(ADDR_TIMEOUT, 32'h00AB_CDEF, "TIMEOUT read");
    check(timeout == 24'hAB_CDEF, "timeout output");
    rate_ack      = 1'b1;
    slot_held     = 2'b10;
    pass_active   = 1'b1;
    third_waiting = 1'b1;
    expect_read(ADDR_STATUS, 32'b10_1101, "STATUS");
    rate_ack      = 1'b0;
    slot_held     = 2'b01;
    pass_active   = 1'b0;
    third_waiting = 1'b0;
    expect_read(ADDR_STATUS, 32'b00_0010, "STATUS");
    slot_held = 2'b00;
    fork
      begin
        apb(1'b1, ADDR_CTRL, 32'd1);
      end
      begin
        int pulses;
        pulses = 0;
        repeat (400) begin
          @(negedge core_clk);
          if (flush) pulses++;
        end
        check(pulses == 1, $sformatf("FLUSH gave %0d flush pulses", pulses));
      end
    join
    check(!last_error, "FLUSH write");
    $display("test core registers: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- PSLVERR without effect -------------------------------------------------
    errors_before = errors;
    expect_write(ADDR_TIMEOUT, 32'd777, "TIMEOUT before refused accesses");
    begin
      logic [11:0] unmapped [12] = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h054, 12'h058,
                                     12'h0FC, 12'h200, 12'h204, 12'h400, 12'h800, 12'hFFC};
      logic [11:0] unaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h015, 12'h041, 12'h103};
      logic [11:0] read_only [8] = '{ADDR_ID, ADDR_STATUS, ADDR_CNT_BAD, ADDR_CNT_LATE,
                                     ADDR_CNT_RELEASE, ADDR_CNT_SEAM, 12'h100, 12'h1FC};
      foreach (unmapped[index]) begin
        expect_error(1'b0, unmapped[index], 32'd0, "unmapped read");
        expect_error(1'b1, unmapped[index], 32'd5, "unmapped write");
      end
      foreach (unaligned[index]) begin
        expect_error(1'b0, unaligned[index], 32'd0, "unaligned read");
        expect_error(1'b1, unaligned[index], 32'd9, "unaligned write");
      end
      foreach (read_only[index]) begin
        expect_error(1'b1, read_only[index], 32'hFFFF_FFFF, "read-only write");
      end
      expect_error(1'b0, ADDR_CTRL, 32'd0, "CTRL read");
      expect_error(1'b0, ADDR_COMMIT, 32'd0, "GEO_COMMIT read");
    end
    expect_read(ADDR_ID, 32'h4741_0001, "ID after refused write");
    expect_read(ADDR_TIMEOUT, 32'd777, "TIMEOUT after refused accesses");
    expect_read(ADDR_CNT_BAD, 32'd0, "CNT_BAD after refused write");
    $display("test PSLVERR cases: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- counters and irq -------------------------------------------------------
    errors_before = errors;
    pulse_bad(3);
    repeat (2) begin
      @(negedge core_clk);
      event_late = 1'b1;
      @(negedge core_clk);
      event_late = 1'b0;
    end
    @(negedge core_clk);
    event_release = 2'd2;
    @(negedge core_clk);
    event_release = 2'd1;
    @(negedge core_clk);
    event_release      = 2'd0;
    event_seam_missing = 1'b1;
    @(negedge core_clk);
    event_seam_missing = 1'b0;
    expect_read(ADDR_CNT_BAD,     32'd3, "CNT_BAD");
    expect_read(ADDR_CNT_LATE,    32'd2, "CNT_LATE");
    expect_read(ADDR_CNT_RELEASE, 32'd3, "CNT_RELEASE");
    expect_read(ADDR_CNT_SEAM,    32'd1, "CNT_SEAM_MISSING");
    expect_read(ADDR_IRQ_STATUS,  32'b0_1111, "IRQ_STATUS after events");
    check(irq == 1'b0, "irq with IRQ_ENABLE zero");
    expect_write(ADDR_IRQ_ENABLE, 32'b0_0100, "IRQ_ENABLE BAD");
    repeat (4) @(posedge pclk);
    check(irq == 1'b1, "irq not raised by BAD");
    expect_write(ADDR_IRQ_STATUS, 32'b0_0100, "W1C of BAD");
    repeat (4) @(posedge pclk);
    check(irq == 1'b0, "irq still high after W1C");
    expect_read(ADDR_IRQ_STATUS, 32'b0_1011, "IRQ_STATUS after W1C of BAD");
    expect_write(ADDR_IRQ_STATUS, 32'd0, "W1C of nothing");
    expect_read(ADDR_IRQ_STATUS, 32'b0_1011, "IRQ_STATUS after W1C of nothing");

    // a flag set while its W1C lands stays set
    fork
      pulse_bad(40);
      begin
        core_cycles(4);
        expect_write(ADDR_IRQ_STATUS, 32'b0_0100, "W1C during events");
      end
    join
    expect_read(ADDR_IRQ_STATUS, 32'b0_1111, "IRQ_STATUS after W1C during events");
    expect_write(ADDR_IRQ_STATUS, 32'b1_1111, "W1C of all");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS after W1C of all");

    // saturation and clear
    fork
      begin
        @(negedge core_clk);
        event_late    = 1'b1;
        event_release = 2'd2;
        core_cycles(65537);
        event_late    = 1'b0;
        event_release = 2'd0;
      end
    join
    expect_read(ADDR_CNT_LATE,    32'hFFFF, "CNT_LATE saturated");
    expect_read(ADDR_CNT_RELEASE, 32'hFFFF, "CNT_RELEASE saturated");
    expect_write(ADDR_CTRL, 32'd2, "CLEAR_COUNTERS");
    expect_read(ADDR_CNT_BAD,     32'd0, "CNT_BAD cleared");
    expect_read(ADDR_CNT_LATE,    32'd0, "CNT_LATE cleared");
    expect_read(ADDR_CNT_RELEASE, 32'd0, "CNT_RELEASE cleared");
    expect_read(ADDR_CNT_SEAM,    32'd0, "CNT_SEAM_MISSING cleared");
    expect_write(ADDR_IRQ_STATUS, 32'b1_1111, "W1C of all");
    expect_write(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE clear");
    $display("test counters and irq: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- geometry table fill -----------------------------------------------------
    errors_before = errors;
    at_frame_boundary = 1'b1;
    sequencer_mode    = 2;
    for (int module_index = 0; module_index < 16; module_index++) begin
      commit_record(module_index, 28'(module_index * 4096), 28'(module_index * 3),
                    step_value(65536 - module_index * 100), 28'(32'h0810_2040 + module_index),
                    "table fill");
    end
    for (int word = 0; word < 64; word++) begin
      check(table_known[word], $sformatf("table word %0d not written", word));
      expect_read(table_address(word), {4'd0, table_model[word]}, "GEO_TABLE read after fill");
    end
    expect_read(ADDR_IRQ_STATUS, 32'b1_0000, "COMMIT flag");
    expect_write(ADDR_IRQ_STATUS, 32'b1_0000, "W1C of COMMIT");
    check(commits_seen == 16, $sformatf("%0d commits seen, expected 16", commits_seen));
    $display("test table fill and commit_busy: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- commit range rule -------------------------------------------------------
    errors_before = errors;
    sequencer_mode = 0;
    begin
      // u0, v0, s, weights; refused records
      logic [27:0] bad_record [8][4] = '{
        '{28'h040_0000, 28'd0,   28'd0,             28'd0},   // u0 bit 22
        '{28'h800_0000, 28'd0,   28'd0,             28'd0},   // u0 bit 27
        '{28'd0,        28'd256, 28'd0,             28'd0},   // v0 of one
        '{28'd0,        28'd0,   28'd65537,         28'd0},   // s above one
        '{28'h3F_0000,  28'd0,   28'(-65537),       28'd0},   // s below minus one
        '{28'd0,        28'd0,   28'(-1),           28'd0},   // u63 negative
        '{28'h3F_FFC1,  28'd0,   28'd1,             28'd0},   // u63 of 2^22
        '{28'h3F_FFFF,  28'd0,   28'd65536,         28'd0}    // u63 far out
      };
      // accepted records at the edges of the range
      logic [27:0] good_record [5][4] = '{
        '{28'd0,        28'd255, 28'd65536,         28'hFFF_FFFF},
        '{28'h3F_0000,  28'd0,   28'(-65536),       28'd0},
        '{28'h3F_FFC0,  28'd0,   28'd1,             28'd1},
        '{28'h3F_FFFF,  28'd128, 28'd0,             28'd2},
        '{28'h1F_8000,  28'd1,   28'(-32768),       28'd3}
      };
      at_frame_boundary = 1'b0;
      word_before = table_model[20];
      foreach (bad_record[index]) begin
        stage_record(bad_record[index][0], bad_record[index][1], bad_record[index][2], bad_record[index][3]);
        expect_error(1'b1, ADDR_COMMIT, 32'd5, $sformatf("out-of-range record %0d", index));
        expect_read(ADDR_STATUS, 32'd0, "STATUS after refused commit");
      end
      at_frame_boundary = 1'b1;
      core_cycles(20);
      expect_read(table_address(20), {4'd0, word_before}, "table after refused commits");
      expect_read(ADDR_IRQ_STATUS, 32'd0, "no COMMIT flag after refused commits");
      foreach (good_record[index]) begin
        commit_record(6, good_record[index][0], good_record[index][1], good_record[index][2],
                      good_record[index][3], $sformatf("in-range record %0d", index));
        for (int word = 0; word < 4; word++) begin
          expect_read(table_address(24 + word), {4'd0, good_record[index][word]}, "in-range record in table");
        end
      end
    end
    expect_write(ADDR_IRQ_STATUS, 32'b1_0000, "W1C of COMMIT");
    $display("test commit range rule: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- commit pending rules -----------------------------------------------------
    errors_before = errors;
    at_frame_boundary = 1'b0;
    stage_record(28'h12_3456, 28'd7, 28'd100, 28'h0AB_CDEF);
    expect_write(ADDR_COMMIT, 32'd9, "commit held for the frame boundary");
    expect_read(ADDR_STATUS, 32'b1_0000, "STATUS with commit pending");
    expect_error(1'b1, ADDR_STAGE, 32'd1, "stage write while pending");
    expect_error(1'b1, ADDR_COMMIT, 32'd3, "second commit while pending");
    expect_read(ADDR_STAGE, 32'h12_3456, "stage kept while pending");
    expect_read(table_address(36), {4'd0, table_model[36]}, "table before the frame boundary");
    expect_read(ADDR_IRQ_STATUS, 32'd0, "no COMMIT flag before the frame boundary");
    at_frame_boundary = 1'b1;
    wait_commit_done("commit at the frame boundary");
    expect_read(table_address(36), 32'h12_3456, "word 0 after the frame boundary");
    expect_read(table_address(37), 32'd7,       "word 1 after the frame boundary");
    expect_read(table_address(38), 32'd100,     "word 2 after the frame boundary");
    expect_read(table_address(39), 32'h0AB_CDEF, "word 3 after the frame boundary");
    expect_read(table_address(12), {4'd0, table_model[12]}, "other module unchanged");
    expect_read(ADDR_IRQ_STATUS, 32'b1_0000, "COMMIT flag");
    expect_write(ADDR_IRQ_STATUS, 32'b1_0000, "W1C of COMMIT");
    expect_write(ADDR_STAGE, 32'd0, "stage write after the commit");
    $display("test commit pending rules: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- sequencer wins the table port ---------------------------------------------
    errors_before = errors;
    sequencer_mode = 1;
    fork
      apb(1'b0, table_address(37), 32'd0);
      begin
        repeat (30) @(posedge pclk);
        sequencer_mode = 0;
      end
    join
    check(!last_error && last_data == 32'd7, "table read behind sequencer fetches");
    check(last_waits >= 28, $sformatf("table read finished during sequencer fetches (%0d waits)", last_waits));
    sequencer_mode = 1;
    stage_record(28'd11, 28'd12, 28'd13, 28'd14);
    expect_write(ADDR_COMMIT, 32'd15, "commit during sequencer fetches");
    repeat (40) @(posedge pclk);
    check(commit_pending, "commit written during sequencer fetches");
    sequencer_mode = 0;
    wait_commit_done("commit after sequencer fetches");
    expect_read(table_address(60), 32'd11, "commit after sequencer fetches");
    expect_write(ADDR_IRQ_STATUS, 32'b1_0000, "W1C of COMMIT");
    $display("test sequencer priority: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- core in reset -------------------------------------------------------------
    errors_before = errors;
    expect_write(ADDR_TIMEOUT, 32'd1234, "TIMEOUT before core reset");
    word_before = table_model[8];
    @(posedge pclk);
    #2;
    rst_n = 1'b0;
    repeat (6) @(posedge pclk);
    expect_error(1'b0, ADDR_TIMEOUT, 32'd0, "TIMEOUT read in core reset");
    check(last_waits <= 1, "access in core reset waited");
    expect_error(1'b1, ADDR_TIMEOUT, 32'd99, "TIMEOUT write in core reset");
    expect_error(1'b0, table_address(8), 32'd0, "table read in core reset");
    stage_record(28'd1, 28'd2, 28'd3, 28'd4);
    expect_error(1'b1, ADDR_COMMIT, 32'd2, "commit in core reset");
    expect_read(ADDR_ID, 32'h4741_0001, "ID in core reset");
    @(posedge pclk);
    #2;
    rst_n = 1'b1;
    // access in the first cycle after the release
    refused = 0;
    do begin
      apb(1'b0, ADDR_TIMEOUT, 32'd0);
      if (last_error) refused++;
    end while (last_error && refused < 20);
    check(refused <= 12, $sformatf("%0d refused accesses after core reset release", refused));
    check(last_data == 32'd4096, "TIMEOUT after core reset");
    expect_read(table_address(8), {4'd0, word_before}, "table through core reset");
    expect_read(ADDR_STATUS, 32'd0, "no commit pending after core reset");
    $display("test core in reset: %s (%0d refused after release)",
             (errors == errors_before) ? "ok" : "FAIL", refused);

    // ---- core reset during a waiting access -------------------------------------------
    errors_before = errors;
    sequencer_mode = 1;
    fork
      apb(1'b0, table_address(8), 32'd0);
      begin
        repeat (20) @(posedge pclk);
        #2;
        rst_n = 1'b0;
      end
    join
    check(last_error, "waiting access not refused at core reset");
    repeat (10) @(posedge pclk);
    sequencer_mode = 0;
    #2;
    rst_n = 1'b1;
    wait_core_seen_running();
    expect_read(table_address(8), {4'd0, word_before}, "table read after core reset");

    // Commits cut by core resets of several lengths at every delay. A
    // refused commit must leave the table as it was.
    refused  = 0;
    accepted = 0;
    written  = 0;
    at_frame_boundary = 1'b1;
    for (int length = 1; length <= 13; length += 3) begin
      for (int delay = 0; delay < 80; delay++) begin
        logic [27:0] marker;
        bit          commit_error;
        marker = 28'(32'h010_0000 + length * 256 + delay);
        stage_record(marker, 28'd0, 28'd0, 28'd0);
        word_before = table_model[4];
        fork
          apb(1'b1, ADDR_COMMIT, 32'd1);
          begin
            @(posedge pclk);
            #(1.0 + delay * 1.3);
            rst_n = 1'b0;
            #(length * 3.1);
            rst_n = 1'b1;
          end
        join
        commit_error = last_error;
        repeat (12) @(posedge pclk);
        wait_commit_done("commit cut by a core reset");
        if (commit_error) begin
          refused++;
          check(table_model[4] == word_before,
                $sformatf("refused commit changed the table (reset %0d, delay %0d)", length, delay));
        end else begin
          accepted++;
          if (table_model[4] == marker) begin
            written++;
          end
        end
        expect_read(table_address(4), {4'd0, table_model[4]}, "table after a commit cut by a core reset");
      end
    end
    check(refused > 0 && accepted > 0, "reset sweep did not give both outcomes");
    $display("test core reset during a waiting access: %s (%0d refused, %0d accepted, %0d of them written)",
             (errors == errors_before) ? "ok" : "FAIL", refused, accepted, written);

    // ---- presetn alone -----------------------------------------------------------------
    errors_before = errors;
    expect_write(ADDR_TIMEOUT, 32'h12_3456, "TIMEOUT before APB reset");
    expect_write(ADDR_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE before APB reset");
    stage_record(28'd21, 28'd22, 28'd23, 28'd24);
    pulse_bad(1);
    repeat (4) @(posedge pclk);
    check(irq == 1'b1, "irq before APB reset");
    sequencer_mode = 1;
    fork
      begin
        // a waiting table read cut by the APB reset
        @(posedge pclk);
        #1;
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = 1'b0;
        paddr   = table_address(5);
        @(posedge pclk);
        #1;
        penable = 1'b1;
        repeat (10) @(posedge pclk);
        #1;
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #1;
        check(pready == 1'b0, "pready high in APB reset");
        check(irq == 1'b0, "irq high in APB reset");
        psel    = 1'b0;
        penable = 1'b0;
      end
      pulse_bad(5);
    join
    repeat (4) @(posedge pclk);
    check(pready == 1'b0 && apb_rst, "pready high in APB reset");
    sequencer_mode = 0;
    presetn = 1'b1;
    @(posedge apb_rst or negedge apb_rst);
    // access in the first cycle after the release
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = ADDR_ID;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    @(negedge pclk);
    check(pready && !pslverr && prdata == 32'h4741_0001, "ID read in the first cycle after APB reset");
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    expect_read(ADDR_TIMEOUT, 32'h12_3456, "TIMEOUT kept through APB reset");
    expect_read(ADDR_CNT_BAD, 32'd6, "counting through APB reset");
    expect_read(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after APB reset");
    expect_read(ADDR_STAGE, 32'd0, "stage after APB reset");
    expect_read(table_address(5), {4'd0, table_model[5]}, "table read after APB reset");
    check(irq == 1'b0, "irq after APB reset");
    $display("test presetn alone: %s", (errors == errors_before) ? "ok" : "FAIL");

    // ---- presetn across a GEO_COMMIT in flight -----------------------------------------
    // presetn falls at 1 ns steps from the commit's setup phase to past its
    // end, while core_clk is held low from about the rise of request as in a
    // rate switch. The core may then take the record after request has fallen,
    // and the table must hold the old record or exactly the staged one.
    errors_before = errors;
    expect_write(ADDR_IRQ_STATUS, 32'b1_1111, "W1C of all before the commit sweep");
    at_frame_boundary = 1'b1;
    sequencer_mode    = 0;
    begin
      real         pause_lengths [5] = '{0.0, 3.2, 6.4, 9.6, 12.8};
      real         pause_starts  [4] = '{-1.0, 0.0, 1.0, 2.0};
      int          module_index;
      int          trials;
      int          taken;
      int          not_taken;
      int          taken_late;
      int          commits_before;
      int          late_before;
      int          written;
      bit          completed;
      logic [27:0] expected;
      logic [27:0] staged [4];
      logic [27:0] old_words [4];

      module_index = 11;
      trials       = 0;
      taken        = 0;
      not_taken    = 0;
      taken_late   = 0;
      foreach (pause_lengths[length]) begin
        foreach (pause_starts[start]) begin
          if (pause_lengths[length] == 0.0 && start > 0) begin
            continue;
          end
          for (int fall = 0; fall < 80; fall++) begin
            int reset_cycles;
            reset_cycles = 4 + trials % 3;

            // staged record, every word nonzero and new
            staged[0] = 28'(32'h10_0000 + trials);
            staged[1] = 28'(1 + trials % 255);
            staged[2] = 28'(256 + trials % 1024);
            staged[3] = 28'(32'h500_0000 + trials);
            stage_record(staged[0], staged[1], staged[2], staged[3]);
            for (int word = 0; word < 4; word++) begin
              old_words[word] = table_model[module_index * 4 + word];
            end
            commits_before = commits_seen;
            late_before    = late_takes;

            // Setup phase 11 ns and request 30 ns after the first edge below.
            fork
              begin
                @(posedge pclk);
                apb_until_reset(1'b1, ADDR_COMMIT, 32'(module_index));
              end
              begin
                @(posedge pclk);
                #(0.5 + fall);
                presetn = 1'b0;
                #(reset_cycles * 10.0);
                check(apb_rst && !pready, "pready high in APB reset");
                presetn = 1'b1;
              end
              begin
                @(posedge pclk);
                #(30.0 + pause_starts[start]);
                core_pause = pause_lengths[length];
              end
            join
            completed = last_completed;
            if (completed) begin
              check(!last_error, "GEO_COMMIT before the APB reset: unexpected PSLVERR");
            end
            wait (!apb_rst);

            // first access after the reset
            for (int word = 0; word < 4; word++) begin
              expect_read(ADDR_STAGE + 12'(word * 4), 32'd0, "GEO_STAGE after APB reset");
            end
            wait_commit_done("commit cut by an APB reset");

            // staged record after a commit, old record without one
            written = commits_seen - commits_before;
            check(written <= 1, $sformatf("%0d commits written in one trial", written));
            for (int word = 0; word < 4; word++) begin
              apb(1'b0, table_address(module_index * 4 + word), 32'd0);
              check(!last_error, "table read after APB reset: unexpected PSLVERR");
              check(last_data[27:0] == table_model[module_index * 4 + word],
                    $sformatf("table word %0d read %07h, written %07h", module_index * 4 + word,
                              last_data[27:0], table_model[module_index * 4 + word]));
              expected = (written > 0) ? staged[word] : old_words[word];
              check(last_data[27:0] == expected,
                    $sformatf("table word %0d holds %07h, expected %s %07h (presetn at %0.1f ns, pause %0.1f ns at %0.1f ns)",
                              module_index * 4 + word, last_data[27:0], (written > 0) ? "staged" : "old",
                              expected, 0.5 + fall, pause_lengths[length], 30.0 + pause_starts[start]));
            end
            apb(1'b0, ADDR_IRQ_STATUS, 32'd0);
            check(last_data[4] == (written > 0), "IRQ_STATUS.COMMIT does not follow the table");
            if (last_data[4]) begin
              expect_write(ADDR_IRQ_STATUS, 32'b1_0000, "W1C of COMMIT");
            end
            if (completed) begin
              check(written > 0, "completed GEO_COMMIT not written");
            end
            trials++;
            if (written > 0) begin
              taken++;
              if (late_takes > late_before) begin
                taken_late++;
              end
            end else begin
              not_taken++;
            end
          end
        end
      end
      check(taken > 0 && not_taken > 0, "presetn sweep did not give both outcomes");
      check(taken_late > 0, "no record taken after request fell");
      $display("test presetn across a GEO_COMMIT in flight: %s (%0d trials, %0d taken, %0d not taken, %0d taken after request fell, up to %0.1f ns after)",
               (errors == errors_before) ? "ok" : "FAIL", trials, taken, not_taken, taken_late, latest_take);
    end

    // ---- result ----------------------------------------------------------------------
    $display("regs unit bench: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("regs unit bench: PASS");
      $finish;
    end else begin
      $display("regs unit bench: FAIL");
      $fatal(1, "regs unit bench failed");
    end
  end

  initial begin
    #20ms;
    $display("regs unit bench: FAIL (time-out)");
    $fatal(1, "regs unit bench timed out");
  end

endmodule
