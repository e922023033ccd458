// ============================================================================
// tb_reset_x.sv : four-state reset of the netlist in full-rate mode
// ============================================================================
// scripts/reset_x.py fills in the fields between @ signs.
`timescale 1ns/1ps

module tb_reset_x;

  localparam int  PORTS         = @PORT_COUNT@;
  localparam real HI_HALF       = 0.4705;
  localparam real LO_HALF       = 0.800;
  localparam real PCLK_HALF     = 5.000;
  localparam int  RESET_CYCLES  = 20;
  localparam int  SETTLE_CYCLES = 10;
  localparam int  CHECK_CYCLES  = 40;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  reg          clk_hi;
  reg          clk_lo;
  reg          pclk;
  reg          rst_n;
  reg          presetn;
  wire         rate_ack;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [31:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire [15:0]  scan_out;

  // Full rate, both streams and the APB idle, egress ready
  geo_assembler dut (
    .clk_hi        (clk_hi),
    .clk_lo        (clk_lo),
    .rst_n         (rst_n),
    .rate_sel      (1'b0),
    .rate_ack      (rate_ack),
    .s_axis_tdata  (256'd0),
    .s_axis_tuser  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    clk_hi = 1'b0;
    forever #(HI_HALF) clk_hi = ~clk_hi;
  end

  initial begin
    clk_lo = 1'b0;
    #0.3;
    forever #(LO_HALF) clk_lo = ~clk_lo;
  end

  initial begin
    pclk = 1'b0;
    #1.7;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Clock grant at power-up
  // --------------------------------------------------------------------------
  // The grant flop is clocked by the clock that it selects, so a four-state
  // simulation cannot bring it out of X. Its output is held at the level given
  // by +grant, as a powered-up flop would hold it, until the core has clocked
  // the flop in reset. +grant=none leaves it unknown.
  string grant_level;

  initial begin
    if (!$value$plusargs("grant=%s", grant_level)) begin
      grant_level = "none";
    end
    if (grant_level == "0" || grant_level == "1") begin
      force @GRANT_OUTPUT@ = (grant_level == "1");
      #(RESET_CYCLES * PCLK_HALF);
      release @GRANT_OUTPUT@;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  string  name  [0:PORTS-1];
  string  last  [0:PORTS-1];
  real    first [0:PORTS-1];
  integer unknown;

  task automatic note(input integer port, input string port_name, input logic folded, input string value);
    name[port] = port_name;
    last[port] = value;
    if (folded !== 1'b0 && folded !== 1'b1 && first[port] < 0.0) begin
      first[port] = $realtime;
    end
  endtask

  task automatic sample;
@CHECKS@
  endtask

  // --------------------------------------------------------------------------
  // Reset and release
  // --------------------------------------------------------------------------
  real release_time;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      first[port] = -1.0;
    end
    rst_n   = 1'b0;
    presetn = 1'b0;

    repeat (RESET_CYCLES) @(posedge pclk);
    #1.0;
    rst_n        = 1'b1;
    presetn      = 1'b1;
    release_time = $realtime;

    // Synchronizers and the first core cycles
    repeat (SETTLE_CYCLES) @(posedge pclk);

    repeat (CHECK_CYCLES * 20) begin
      #0.5;
      sample();
    end

    // ---- verdict -----------------------------------------------------------
    unknown = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (first[port] >= 0.0) begin
        unknown = unknown + 1;
        $display("UNKNOWN %-14s first at %0.1f ns after release, last %s", name[port], first[port] - release_time, last[port]);
      end else begin
        $display("KNOWN   %-14s last %s", name[port], last[port]);
      end
    end
    $display("%s", unknown == 0 ? "RESET-X PASS" : "RESET-X FAIL");
    $finish;
  end

endmodule
