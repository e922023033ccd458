// ============================================================================
// ga_core_regs.sv : core-domain registers, counters and geometry table
// ============================================================================
module ga_core_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic             request,
  input  logic             request_write,
  input  logic [6:0]       request_address,
  input  logic [31:0]      request_data,
  input  logic [3:0][27:0] request_stage,
  output logic             acknowledge,
  output logic [31:0]      acknowledge_data,
  output logic             acknowledge_error,
  output logic [23:0]      timeout,
  output logic             flush,
  input  logic             event_bad,
  input  logic             event_late,
  input  logic [1:0]       event_release,
  input  logic             event_seam_missing,
  input  logic             third_waiting,
  input  logic [1:0]       slot_held,
  input  logic             pass_active,
  input  logic             at_frame_boundary,
  output logic             commit_busy,
  output logic             commit_pending,
  input  logic             rate_ack,
  input  logic             geometry_read,
  input  logic [5:0]       geometry_address,
  output logic [27:0]      geometry_data,
  output logic [4:0]       irq_flags
);

  // --------------------------------------------------------------------------
  // Register map, word index paddr[8:2]
  // --------------------------------------------------------------------------
  localparam logic [6:0] WORD_CTRL         = 7'h01;
  localparam logic [6:0] WORD_STATUS       = 7'h02;
  localparam logic [6:0] WORD_IRQ_STATUS   = 7'h03;
  localparam logic [6:0] WORD_TIMEOUT      = 7'h05;
  localparam logic [6:0] WORD_CNT_BAD      = 7'h06;
  localparam logic [6:0] WORD_CNT_LATE     = 7'h07;
  localparam logic [6:0] WORD_CNT_RELEASE  = 7'h08;
  localparam logic [6:0] WORD_CNT_SEAM     = 7'h09;
  localparam logic [6:0] WORD_COMMIT       = 7'h14;

  localparam logic [23:0] TIMEOUT_RESET = 24'd4096;

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  // The request fields are held stable by the pclk side while request is
  // high and are only used once the synchronized request is seen.
  logic request_seen;

  ga_sync #(.WIDTH(1)) u_request_sync (
    .clk    (clk),
    .data   (request),
    .synced (request_seen)
  );

  logic is_table;

  assign is_table = request_address[6];

  // --------------------------------------------------------------------------
  // Geometry table port
  // --------------------------------------------------------------------------
  logic        table_read;
  logic        commit_write;
  logic [5:0]  table_address;
  logic [27:0] table_data;
  logic [27:0] commit_data;
  logic [1:0]  commit_word;
  logic [3:0]  commit_module;

  assign table_address = geometry_read ? geometry_address
                       : commit_write  ? {commit_module, commit_word}
                       :                 request_address[5:0];

  ga_sram_64x28 u_geometry_table (
    .clk        (clk),
    .enable     (geometry_read | commit_write | table_read),
    .write      (commit_write),
    .address    (table_address),
    .write_data (commit_data),
    .read_data  (table_data)
  );

  assign geometry_data = table_data;

  // --------------------------------------------------------------------------
  // Channel sequence
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    TABLE,
    TABLE_DATA,
    ANSWER
  } channel_t;

  channel_t channel;

  // For 63 cycles after a core reset every request is refused. The
  // pclk side sees the reset up to three pclk cycles late and refuses what
  // it has in flight, so the core must not act on any of it either.
  localparam logic [5:0] SETTLE_CYCLES = 6'd63;

  logic [5:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= SETTLE_CYCLES;
    end else if (!settled) begin
      settle_count <= settle_count - 6'd1;
    end
  end

  logic [15:0]      count_bad;
  logic [15:0]      count_late;
  logic [15:0]      count_release;
  logic [15:0]      count_seam;
  logic [31:0]      status;
  logic [31:0]      read_data;
  logic             read_valid;
  logic             clear_counters;
  logic [4:0]       clear_flags;
  logic             accept_commit;
  logic             commit_armed;
  logic [3:0][27:0] shadow;

  assign status = {26'd0, third_waiting, commit_pending, pass_active,
                   slot_held[1], slot_held[0], rate_ack};

  always_comb begin
    read_data  = 32'd0;
    read_valid = 1'b1;
    case (request_address)
      WORD_STATUS:      read_data        = status;
      WORD_IRQ_STATUS:  read_data[4:0]   = irq_flags;
      WORD_TIMEOUT:     read_data[23:0]  = timeout;
      WORD_CNT_BAD:     read_data[15:0]  = count_bad;
      WORD_CNT_LATE:    read_data[15:0]  = count_late;
      WORD_CNT_RELEASE: read_data[15:0]  = count_release;
      WORD_CNT_SEAM:    read_data[15:0]  = count_seam;
      default:          read_valid       = 1'b0;
    endcase
  end

  // The APB read waits for a cycle in which neither the sequencer nor a
  // commit uses the table port.
  assign table_read = (channel == TABLE) & ~geometry_read & ~commit_write;

  assign accept_commit = (channel == IDLE) & request_seen & settled & request_write
                       & (request_address == WORD_COMMIT) & ~commit_pending;

  // acknowledge_data and acknowledge_error have no reset. The pclk side may
  // already have seen acknowledge when the core enters reset, and it then
  // loads them on its next edge, so a clear here would answer OKAY with 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      channel           <= IDLE;
      acknowledge       <= 1'b0;
      timeout           <= TIMEOUT_RESET;
      flush             <= 1'b0;
      clear_counters    <= 1'b0;
      clear_flags       <= 5'd0;
    end else begin
      flush          <= 1'b0;
      clear_counters <= 1'b0;
      clear_flags    <= 5'd0;

      case (channel)
        IDLE: begin
          if (request_seen && !settled) begin
            channel           <= ANSWER;
            acknowledge       <= 1'b1;
            acknowledge_error <= 1'b1;
            acknowledge_data  <= 32'd0;
          end else if (request_seen) begin
            acknowledge_data  <= 32'd0;
            acknowledge_error <= 1'b0;
            if (request_write) begin
              channel     <= ANSWER;
              acknowledge <= 1'b1;
              case (request_address)
                WORD_CTRL: begin
                  flush          <= request_data[0];
                  clear_counters <= request_data[1];
                end
                WORD_IRQ_STATUS: begin
                  clear_flags <= request_data[4:0];
                end
                WORD_TIMEOUT: begin
                  timeout <= request_data[23:0];
                end
                WORD_COMMIT: begin
                  acknowledge_error <= commit_pending;
                end
                default: begin
                  acknowledge_error <= 1'b1;
                end
              endcase
            end else if (is_table) begin
              channel <= TABLE;
            end else begin
              channel           <= ANSWER;
              acknowledge       <= 1'b1;
              acknowledge_data  <= read_data;
              acknowledge_error <= ~read_valid;
            end
          end
        end

        TABLE: begin
          if (table_read) begin
            channel <= TABLE_DATA;
          end
        end

        TABLE_DATA: begin
          channel          <= ANSWER;
          acknowledge      <= 1'b1;
          acknowledge_data <= {4'd0, table_data};
        end

        ANSWER: begin
          if (!request_seen) begin
            channel           <= IDLE;
            acknowledge       <= 1'b0;
            acknowledge_error <= 1'b0;
            acknowledge_data  <= 32'd0;
          end
        end

        default: begin
          channel <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Geometry commit
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_START,
    COMMIT_WORD_0,
    COMMIT_WORD_1,
    COMMIT_WORD_2,
    COMMIT_WORD_3
  } commit_t;

  commit_t commit_step;
  logic    commit_writing;
  logic    commit_done;

  assign commit_writing = (commit_step == COMMIT_WORD_0) | (commit_step == COMMIT_WORD_1)
                        | (commit_step == COMMIT_WORD_2) | (commit_step == COMMIT_WORD_3);
  assign commit_write   = commit_writing & ~geometry_read;
  assign commit_done    = commit_write & (commit_step == COMMIT_WORD_3);
  assign commit_data    = shadow[commit_word];

  always_ff @(posedge clk) begin
    if (accept_commit) begin
      shadow        <= request_stage;
      commit_module <= request_data[3:0];
    end
  end

  // The record is written only after the pclk side has closed the handshake
  // (armed), so an access that ends in PSLVERR at a core reset never changes
  // the table. A commit still pending at a core reset is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_armed   <= 1'b0;
    end else begin
      if (accept_commit) begin
        commit_pending <= 1'b1;
      end
      if (commit_pending & (channel == ANSWER) & ~request_seen) begin
        commit_armed <= 1'b1;
      end
      if (commit_done) begin
        commit_pending <= 1'b0;
        commit_armed   <= 1'b0;
      end
    end
  end

  // A core reset does not cut a record write that has begun, because the
  // table keeps its contents through the reset and must never hold a mix of
  // two records. The sequencer is in reset then and leaves the port free.
  always_ff @(posedge clk) begin
    if (rst && !commit_writing) begin
      commit_busy <= 1'b0;
      commit_step <= COMMIT_IDLE;
      commit_word <= 2'd0;
    end else begin
      case (commit_step)
        COMMIT_IDLE: begin
          if (commit_armed & at_frame_boundary) begin
            commit_step <= COMMIT_START;
            commit_busy <= 1'b1;
          end
        end

        // The sequencer sees commit_busy from this cycle on. A fetch that it
        // started here, or a boundary that has just passed, defers the
        // record to the next frame boundary.
        COMMIT_START: begin
          if (at_frame_boundary & ~geometry_read) begin
            commit_step <= COMMIT_WORD_0;
            commit_word <= 2'd0;
          end else begin
            commit_step <= COMMIT_IDLE;
            commit_busy <= 1'b0;
          end
        end

        COMMIT_WORD_0: begin
          if (commit_write) begin
            commit_step <= COMMIT_WORD_1;
            commit_word <= 2'd1;
          end
        end

        COMMIT_WORD_1: begin
          if (commit_write) begin
            commit_step <= COMMIT_WORD_2;
            commit_word <= 2'd2;
          end
        end

        COMMIT_WORD_2: begin
          if (commit_write) begin
            commit_step <= COMMIT_WORD_3;
            commit_word <= 2'd3;
          end
        end

        COMMIT_WORD_3: begin
          if (commit_write) begin
            commit_step <= COMMIT_IDLE;
            commit_busy <= 1'b0;
          end
        end

        default: begin
          commit_step <= COMMIT_IDLE;
          commit_busy <= 1'b0;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Event counters, 16-bit saturating
  // --------------------------------------------------------------------------
  // An event in the cycle of CLEAR_COUNTERS is counted after the clear.
  function automatic logic [15:0] saturate_add(input logic [15:0] count,
                                               input logic [1:0]  amount,
                                               input logic        clear);
    logic [16:0] sum;
    sum = (clear ? 17'd0 : {1'b0, count}) + {15'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      count_bad     <= 16'd0;
      count_late    <= 16'd0;
      count_release <= 16'd0;
      count_seam    <= 16'd0;
    end else begin
      count_bad     <= saturate_add(count_bad,     {1'b0, event_bad},          clear_counters);
      count_late    <= saturate_add(count_late,    {1'b0, event_late},         clear_counters);
      count_release <= saturate_add(count_release, event_release,              clear_counters);
      count_seam    <= saturate_add(count_seam,    {1'b0, event_seam_missing}, clear_counters);
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt flags
  // --------------------------------------------------------------------------
  // A flag set in the cycle of its W1C write stays set.
  logic [4:0] flag_events;

  assign flag_events = {commit_done, event_late, event_bad,
                        event_seam_missing, (event_release != 2'd0)};

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_flags <= 5'd0;
    end else begin
      irq_flags <= (irq_flags & ~clear_flags) | flag_events;
    end
  end

endmodule
