// ============================================================================
// ga_egress.sv : lab row stream master with output queue
// ============================================================================
module ga_egress
  import ga_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_first,
  input  logic                        rst,

  input  logic                        beat_valid,
  input  logic [LANES*PIXEL_BITS-1:0] beat_data,
  input  logic [31:0]                 beat_user,
  input  logic                        beat_last,
  output logic                        egress_credit,

  input  logic                        stop,
  input  logic                        transposer_idle,
  output logic                        quiet,

  output logic [LANES*PIXEL_BITS-1:0] m_axis_tdata,
  output logic [31:0]                 m_axis_tuser,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tlast,
  input  logic                        m_axis_tready
);

  localparam int GROUP_BITS = LANES * PIXEL_BITS;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  // Two entries sit behind the output register. A read granted in cycle n
  // arrives in n + 1, and the grant for n + 1 is decided in n without the
  // ready of n + 1, so three places in all are needed for one beat per cycle
  // with m_axis_tready high.
  logic [1:0][GROUP_BITS-1:0] queue_data;
  logic [1:0][31:0]           queue_user;
  logic [1:0]                 queue_last;
  logic                       push_pointer;
  logic                       pop_pointer;
  logic [1:0]                 queue_count;
  logic                       queue_empty;
  logic                       output_load;
  logic                       queue_push;
  logic                       queue_pop;
  logic                       transfer;

  assign queue_empty = queue_count == 2'd0;
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign transfer    = m_axis_tvalid & m_axis_tready;
  assign queue_push  = beat_valid & ~(output_load & queue_empty);
  assign queue_pop   = output_load & ~queue_empty;

  // A beat always finds the tail entry free, so the data write ignores ready.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      queue_data[push_pointer] <= beat_data;
      queue_user[push_pointer] <= beat_user;
      queue_last[push_pointer] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= 1'b0;
      pop_pointer  <= 1'b0;
      queue_count  <= 2'd0;
    end else begin
      if (queue_push) begin
        push_pointer <= ~push_pointer;
      end
      if (queue_pop) begin
        pop_pointer <= ~pop_pointer;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 2'd1;
      end
      if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_first || rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= beat_valid | ~queue_empty;
    end
  end

  // tlast is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (output_load) begin
      m_axis_tlast <= queue_empty ? beat_last : queue_last[pop_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (queue_empty) begin
        m_axis_tdata <= beat_data;
        m_axis_tuser <= beat_user;
      end else begin
        m_axis_tdata <= queue_data[pop_pointer];
        m_axis_tuser <= queue_user[pop_pointer];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read credit
  // --------------------------------------------------------------------------
  // Every granted cycle is counted as a read in flight, whether or not the
  // transposer used it.
  logic [2:0] credit_sum;
  logic       credit_hold;
  logic       credit_transfer;

  assign credit_sum      = 3'(m_axis_tvalid) + 3'(queue_count) + 3'(beat_valid) + 3'(egress_credit);
  assign credit_hold     = credit_sum <= 3'd2;
  assign credit_transfer = credit_sum <= 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_credit <= 1'b0;
    end else begin
      egress_credit <= transfer ? credit_transfer : credit_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Rate switch
  // --------------------------------------------------------------------------
  assign quiet = stop & transposer_idle & ~m_axis_tvalid & queue_empty;

endmodule
