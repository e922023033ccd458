// ============================================================================
// ga_rate_ctrl.sv : rate switch sequence and clock grant
// ============================================================================
module ga_rate_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic rate_sel,
  input  logic hi_on,
  input  logic lo_on,
  input  logic in_quiet,
  input  logic eg_quiet,
  output logic in_stop,
  output logic eg_stop,
  output logic grant,
  output logic rate_ack
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic rate_request;
  logic hi_seen;
  logic lo_seen;

  ga_sync #(.WIDTH(1)) u_rate_sync (
    .clk    (clk),
    .data   (rate_sel),
    .synced (rate_request)
  );

  ga_sync #(.WIDTH(1)) u_hi_on_sync (
    .clk    (clk),
    .data   (hi_on),
    .synced (hi_seen)
  );

  ga_sync #(.WIDTH(1)) u_lo_on_sync (
    .clk    (clk),
    .data   (lo_on),
    .synced (lo_seen)
  );

  // --------------------------------------------------------------------------
  // Clock in use
  // --------------------------------------------------------------------------
  logic in_use;

  assign in_use = grant ? (lo_seen & ~hi_seen) : (hi_seen & ~lo_seen);

  // --------------------------------------------------------------------------
  // Switch sequence
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    SETTLE,
    RUN,
    STOP_INGRESS,
    DRAIN_INGRESS,
    STOP_EGRESS,
    DRAIN_EGRESS,
    SWITCH
  } state_t;

  state_t state;

  // Each quiet input is first sampled two cycles after its stop was raised,
  // because a quiet flop set in the cycle of the stop may predate it.
  always_ff @(posedge clk) begin
    if (rst) begin
      state   <= SETTLE;
      grant   <= rate_request;
      in_stop <= 1'b1;
      eg_stop <= 1'b1;
      if (in_use) begin
        rate_ack <= grant;
      end
    end else begin
      case (state)
        SETTLE: begin
          if (rate_request != grant) begin
            state <= STOP_INGRESS;
          end else if (in_use) begin
            state    <= RUN;
            rate_ack <= grant;
            in_stop  <= 1'b0;
            eg_stop  <= 1'b0;
          end
        end

        RUN: begin
          if (rate_request != grant) begin
            state   <= STOP_INGRESS;
            in_stop <= 1'b1;
          end
        end

        STOP_INGRESS: begin
          state <= DRAIN_INGRESS;
        end

        DRAIN_INGRESS: begin
          if (rate_request == grant) begin
            state <= SETTLE;
          end else if (in_quiet) begin
            state   <= STOP_EGRESS;
            eg_stop <= 1'b1;
          end
        end

        STOP_EGRESS: begin
          state <= DRAIN_EGRESS;
        end

        DRAIN_EGRESS: begin
          if (rate_request == grant) begin
            state <= SETTLE;
          end else if (eg_quiet) begin
            state <= SWITCH;
            grant <= ~grant;
          end
        end

        SWITCH: begin
          if (in_use) begin
            state    <= RUN;
            rate_ack <= grant;
            in_stop  <= 1'b0;
            eg_stop  <= 1'b0;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

endmodule
