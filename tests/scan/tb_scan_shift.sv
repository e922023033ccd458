// ============================================================================
// tb_scan_shift.sv : scan shift through every chain of the netlist
// ============================================================================
// scripts/scan_shift.py fills in the fields between @ signs.
`timescale 1ns/10ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int CYCLES = @CYCLES@;
  localparam int DEPTH  = CYCLES + 1;
  localparam int SHOWN  = 4;

  // --------------------------------------------------------------------------
  // Chains
  // --------------------------------------------------------------------------
  integer length [0:CHAINS-1];
  reg     active [0:CHAINS-1];

  initial begin
@CHAIN_SETUP@
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  reg          scan_clk;
  reg  [15:0]  scan_in;
  wire [15:0]  scan_out;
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

  // Functional clocks stand still and both resets stay released
  geo_assembler dut (
    .clk_hi        (1'b0),
    .clk_lo        (1'b0),
    .rst_n         (1'b1),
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
    .m_axis_tready (1'b0),
    .pclk          (1'b0),
    .presetn       (1'b1),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Scan clock, 10 ns
  // --------------------------------------------------------------------------
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // --------------------------------------------------------------------------
  // Pattern sources
  // --------------------------------------------------------------------------
  // LFSR and sent bits per chain
  reg [31:0] lfsr [0:CHAINS-1];
  reg        sent [0:CHAINS*DEPTH-1];

  task automatic drive(input integer cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain]              = lfsr[chain][0];
      sent[chain * DEPTH + cycle] = lfsr[chain][0];
      lfsr[chain]                 = lfsr[chain][0] ? ((lfsr[chain] >> 1) ^ 32'h8020_0003) : (lfsr[chain] >> 1);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // The bit driven before edge n leaves the last flop of a chain of L flops
  // after edge n + L - 1, inverted once per flop. scan_out is sampled on the
  // falling edge, and the next bits are driven right after.
  integer errors   [0:CHAINS-1];
  integer unknown  [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer seed;
  integer failed;
  integer index;
  reg     expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]     = 32'h9E37_79B9 * (seed * CHAINS + chain + 1) | 32'h1;
      errors[chain]   = 0;
      unknown[chain]  = 0;
      compared[chain] = 0;
    end
    drive(0);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        index = cycle - length[chain] + 1;
        if (active[chain] && index >= 0) begin
          expected        = sent[chain * DEPTH + index] ^ length[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
          end
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= SHOWN) begin
              $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end

      drive(cycle + 1);
    end

    // ---- verdict -----------------------------------------------------------
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[chain]) begin
        if (errors[chain] != 0 || compared[chain] == 0) begin
          failed = failed + 1;
        end
        $display("chain %2d  %s  length %4d  compared %4d  errors %4d  unknown %4d", chain,
                 (errors[chain] == 0 && compared[chain] > 0) ? "PASS" : "FAIL",
                 length[chain], compared[chain], errors[chain], unknown[chain]);
      end
    end
    $display("%s", failed == 0 ? "SCAN PASS" : "SCAN FAIL");
    $finish;
  end

endmodule
