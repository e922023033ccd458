// ============================================================================
// ga_regs.sv : APB3 register slave in the pclk domain
// ============================================================================
module ga_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,
  output logic             irq,
  output logic             request,
  output logic             request_write,
  output logic [6:0]       request_address,
  output logic [31:0]      request_data,
  output logic [3:0][27:0] request_stage,
  input  logic             acknowledge,
  input  logic [31:0]      acknowledge_data,
  input  logic             acknowledge_error,
  input  logic             core_in_reset,
  input  logic [4:0]       irq_flags,
  input  logic             commit_pending
);

  // --------------------------------------------------------------------------
  // Register map, word index paddr[11:2]
  // --------------------------------------------------------------------------
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_CTRL        = 10'h001;
  localparam logic [9:0] WORD_STATUS      = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE  = 10'h004;
  localparam logic [9:0] WORD_TIMEOUT     = 10'h005;
  localparam logic [9:0] WORD_CNT_BAD     = 10'h006;
  localparam logic [9:0] WORD_CNT_SEAM    = 10'h009;
  localparam logic [9:0] WORD_STAGE_FIRST = 10'h010;
  localparam logic [9:0] WORD_STAGE_LAST  = 10'h013;
  localparam logic [9:0] WORD_COMMIT      = 10'h014;
  localparam logic [9:0] WORD_TABLE_FIRST = 10'h040;
  localparam logic [9:0] WORD_TABLE_LAST  = 10'h07F;

  localparam logic [31:0] ID_VALUE = 32'h4741_0001;

  // --------------------------------------------------------------------------
  // Crossings from the core
  // --------------------------------------------------------------------------
  logic       acknowledge_seen;
  logic       core_reset_seen;
  logic       pending_seen;
  logic [4:0] flags_seen;

  ga_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk    (clk),
    .data   (acknowledge),
    .synced (acknowledge_seen)
  );

  ga_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk    (clk),
    .data   (core_in_reset),
    .synced (core_reset_seen)
  );

  // The core raises commit_pending and acknowledge on the same edge and both
  // cross through equal synchronizers, so the pending level is seen by the
  // time any later transfer reaches its setup phase.
  ga_sync #(.WIDTH(1)) u_pending_sync (
    .clk    (clk),
    .data   (commit_pending),
    .synced (pending_seen)
  );

  ga_sync #(.WIDTH(5)) u_flags_sync (
    .clk    (clk),
    .data   (irq_flags),
    .synced (flags_seen)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic [9:0] word;
  logic       aligned;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_irq_status;
  logic       hit_irq_enable;
  logic       hit_timeout;
  logic       hit_counter;
  logic       hit_stage;
  logic       hit_commit;
  logic       hit_table;
  logic       hit_local;
  logic       hit_core;
  logic       read_only;
  logic       write_only;

  assign word    = paddr[11:2];
  assign aligned = (paddr[1:0] == 2'b00);

  assign hit_id         = (word == WORD_ID);
  assign hit_ctrl       = (word == WORD_CTRL);
  assign hit_status     = (word == WORD_STATUS);
  assign hit_irq_status = (word == WORD_IRQ_STATUS);
  assign hit_irq_enable = (word == WORD_IRQ_ENABLE);
  assign hit_timeout    = (word == WORD_TIMEOUT);
  assign hit_counter    = (word >= WORD_CNT_BAD) && (word <= WORD_CNT_SEAM);
  assign hit_stage      = (word >= WORD_STAGE_FIRST) && (word <= WORD_STAGE_LAST);
  assign hit_commit     = (word == WORD_COMMIT);
  assign hit_table      = (word >= WORD_TABLE_FIRST) && (word <= WORD_TABLE_LAST);

  assign hit_local  = hit_id | hit_irq_enable | hit_stage;
  assign hit_core   = hit_ctrl | hit_status | hit_irq_status | hit_timeout
                    | hit_counter | hit_commit | hit_table;
  assign read_only  = hit_id | hit_status | hit_counter | hit_table;
  assign write_only = hit_ctrl | hit_commit;

  // --------------------------------------------------------------------------
  // Staged geometry record and its range rule
  // --------------------------------------------------------------------------
  logic [3:0][27:0]   stage;
  logic signed [35:0] step;
  logic signed [35:0] last_column;
  logic               range_ok;

  assign request_stage = stage;

  assign step        = {{8{stage[2][27]}}, stage[2]};
  assign last_column = $signed({14'd0, stage[0][21:0]}) + (step <<< 6) - step;

  assign range_ok = (stage[0][27:22] == 6'd0)
                  && (stage[1][27:8] == 20'd0)
                  && (step >= -36'sd65536)
                  && (step <= 36'sd65536)
                  && (last_column >= 36'sd0)
                  && (last_column <= 36'sd4194303);

  // --------------------------------------------------------------------------
  // Transfer checks at the setup phase
  // --------------------------------------------------------------------------
  logic setup;
  logic access;
  logic refused;

  assign setup  = psel & ~penable;
  assign access = psel & penable;

  assign refused = ~aligned
                 | ~(hit_local | hit_core)
                 | (pwrite & read_only)
                 | (~pwrite & write_only)
                 | (pwrite & hit_stage & pending_seen)
                 | (pwrite & hit_commit & (pending_seen | ~range_ok));

  // --------------------------------------------------------------------------
  // Local read data
  // --------------------------------------------------------------------------
  logic [4:0]  irq_enable;
  logic [31:0] local_data;

  always_comb begin
    local_data = 32'd0;
    if (hit_id) begin
      local_data = ID_VALUE;
    end
    if (hit_irq_enable) begin
      local_data[4:0] = irq_enable;
    end
    if (hit_stage) begin
      local_data[27:0] = stage[word[1:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t state;

  // Response flops are loaded one cycle ahead of the access phase, so a
  // local register answers with no wait state and every APB output leaves
  // a flop. The request fields have no reset, because the core may still be
  // taking them behind its synchronized request when the reset clears request.
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      pready          <= 1'b0;
      pslverr         <= 1'b0;
      prdata          <= 32'd0;
      request         <= 1'b0;
    end else begin
      case (state)
        // An access phase seen in IDLE is a transfer whose setup phase fell
        // inside apb_rst, so it starts here with wait states.
        IDLE: begin
          if (setup | access) begin
            if (refused) begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= 32'd0;
            end else if (hit_local) begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= 1'b0;
              prdata  <= pwrite ? 32'd0 : local_data;
            end else if (core_reset_seen) begin
              state   <= RESPOND;
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= 32'd0;
            end else begin
              state <= CORE;
            end
          end
        end

        CORE: begin
          if (core_reset_seen) begin
            state   <= RESPOND;
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= 32'd0;
          end else if (!request) begin
            if (!acknowledge_seen) begin
              request         <= 1'b1;
              request_write   <= pwrite;
              request_address <= paddr[8:2];
              request_data    <= pwdata;
            end
          end else if (acknowledge_seen) begin
            state   <= RESPOND;
            request <= 1'b0;
            pready  <= 1'b1;
            pslverr <= acknowledge_error;
            prdata  <= (request_write | acknowledge_error) ? 32'd0 : acknowledge_data;
          end
        end

        RESPOND: begin
          if (access) begin
            state   <= IDLE;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Local registers, written at the end of an accepted access
  // --------------------------------------------------------------------------
  logic local_write;
  logic request_delayed;

  assign local_write = (state == RESPOND) & access & pwrite & ~pslverr & hit_local;

  always_ff @(posedge clk) begin
    request_delayed <= request;
  end

  // The reset clears the staged record two edges after request falls. The
  // core may copy it until its synchronized request falls, which a rate
  // switch's pause of up to 12.8 ns can delay beyond the next pclk edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= 5'd0;
      if (!request && !request_delayed) begin
        stage <= '0;
      end
    end else if (local_write) begin
      if (hit_irq_enable) begin
        irq_enable <= pwdata[4:0];
      end
      if (hit_stage) begin
        stage[word[1:0]] <= pwdata[27:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(flags_seen & irq_enable);
    end
  end

endmodule
