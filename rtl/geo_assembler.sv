// ============================================================================
// geo_assembler.sv : geometry assembler top level
// ============================================================================
module geo_assembler (
  input  logic         clk_hi,
  input  logic         clk_lo,
  input  logic         rst_n,
  input  logic         rate_sel,
  output logic         rate_ack,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [31:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic core_clk;
  logic apb_clk;
  logic core_rst_first;
  logic core_rst;
  logic apb_rst;
  logic grant;
  logic hi_on;
  logic lo_on;

  ga_clocking u_clocking (
    .clk_hi         (clk_hi),
    .clk_lo         (clk_lo),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .grant          (grant),
    .core_clk       (core_clk),
    .apb_clk        (apb_clk),
    .hi_on          (hi_on),
    .lo_on          (lo_on),
    .core_rst_first (core_rst_first),
    .core_rst       (core_rst),
    .apb_rst        (apb_rst)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Rate switch
  // --------------------------------------------------------------------------
  logic in_stop;
  logic in_quiet;
  logic eg_stop;
  logic eg_quiet;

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
  // Ingress and row tracker
  // --------------------------------------------------------------------------
  logic         lookup_valid;
  logic [24:0]  lookup_tag;
  logic [3:0]   lookup_module;
  logic [2:0]   lookup_row;
  logic [2:0]   lookup_result;
  logic         lookup_slot;
  logic         packet_end;
  logic         packet_good;
  logic [2:0]   packet_result;
  logic         packet_slot;
  logic [24:0]  packet_tag;
  logic [3:0]   packet_module;
  logic [2:0]   packet_row;
  logic         row_written;
  logic         row_written_slot;
  logic [3:0]   row_written_module;
  logic [2:0]   row_written_row;
  logic         waiting;
  logic         write_valid;
  logic         write_slot;
  logic         write_parity;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         write_ready;

  logic [23:0]        timeout;
  logic               flush;
  logic [1:0]         slot_held;
  logic [1:0][24:0]   slot_tag;
  logic [1:0][127:0]  slot_mask;
  logic [1:0]         slot_ready;
  logic [1:0]         slot_released;
  logic [1:0]         slot_flushed;
  logic               older_slot;
  logic               pass_done;
  logic               pass_slot;
  logic               seam_missing;
  logic               event_bad;
  logic               event_late;
  logic [1:0]         event_release;
  logic               event_seam_missing;
  logic               third_waiting;

  ga_ingress u_ingress (
    .clk                (core_clk),
    .rst_first          (core_rst_first),
    .rst                (core_rst),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .stop               (in_stop),
    .quiet              (in_quiet),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_module      (lookup_module),
    .lookup_row         (lookup_row),
    .lookup_result      (lookup_result),
    .lookup_slot        (lookup_slot),
    .slot_released      (slot_released),
    .packet_end         (packet_end),
    .packet_good        (packet_good),
    .packet_result      (packet_result),
    .packet_slot        (packet_slot),
    .packet_tag         (packet_tag),
    .packet_module      (packet_module),
    .packet_row         (packet_row),
    .row_written        (row_written),
    .row_written_slot   (row_written_slot),
    .row_written_module (row_written_module),
    .row_written_row    (row_written_row),
    .waiting            (waiting),
    .write_valid        (write_valid),
    .write_slot         (write_slot),
    .write_parity       (write_parity),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_ready        (write_ready)
  );

  ga_row_tracker u_row_tracker (
    .clk                (core_clk),
    .rst                (core_rst),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_module      (lookup_module),
    .lookup_row         (lookup_row),
    .lookup_result      (lookup_result),
    .lookup_slot        (lookup_slot),
    .packet_end         (packet_end),
    .packet_good        (packet_good),
    .packet_result      (packet_result),
    .packet_slot        (packet_slot),
    .packet_tag         (packet_tag),
    .packet_module      (packet_module),
    .packet_row         (packet_row),
    .row_written        (row_written),
    .row_written_slot   (row_written_slot),
    .row_written_module (row_written_module),
    .row_written_row    (row_written_row),
    .waiting            (waiting),
    .timeout            (timeout),
    .flush              (flush),
    .slot_held          (slot_held),
    .slot_tag           (slot_tag),
    .slot_mask          (slot_mask),
    .slot_ready         (slot_ready),
    .slot_released      (slot_released),
    .slot_flushed       (slot_flushed),
    .older_slot         (older_slot),
    .pass_done          (pass_done),
    .pass_slot          (pass_slot),
    .seam_missing       (seam_missing),
    .event_bad          (event_bad),
    .event_late         (event_late),
    .event_release      (event_release),
    .event_seam_missing (event_seam_missing),
    .third_waiting      (third_waiting)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic              pass_active;
  logic              at_frame_boundary;
  logic              commit_busy;
  logic              geometry_read;
  logic [5:0]        geometry_address;
  logic [27:0]       geometry_data;
  logic              issue_credit;
  logic              g0_valid;
  logic [7:0][21:0]  g0_u;
  logic [7:0]        g0_fv;
  logic [7:0][6:0]   g0_weight;
  logic              g0_top_odd;
  logic              g0_slot;
  logic [3:0]        g0_module;
  logic [1:0]        g0_even_row;
  logic [1:0]        g0_even_source;
  logic [1:0]        g0_odd_row;
  logic [1:0]        g0_odd_source;
  logic              g0_step_negative;
  logic [7:0]        g0_tp_address;
  logic              g0_tile_last;
  logic              tile_valid;
  logic [21:0]       tile_frame;
  logic [7:0]        tile_row_base;

  ga_sequencer u_sequencer (
    .clk               (core_clk),
    .rst               (core_rst),
    .slot_held         (slot_held),
    .slot_tag          (slot_tag),
    .slot_mask         (slot_mask),
    .slot_ready        (slot_ready),
    .slot_released     (slot_released),
    .slot_flushed      (slot_flushed),
    .older_slot        (older_slot),
    .pass_done         (pass_done),
    .pass_slot         (pass_slot),
    .seam_missing      (seam_missing),
    .pass_active       (pass_active),
    .at_frame_boundary (at_frame_boundary),
    .commit_busy       (commit_busy),
    .geometry_read     (geometry_read),
    .geometry_address  (geometry_address),
    .geometry_data     (geometry_data),
    .issue_credit      (issue_credit),
    .g0_valid          (g0_valid),
    .g0_u              (g0_u),
    .g0_fv             (g0_fv),
    .g0_weight         (g0_weight),
    .g0_top_odd        (g0_top_odd),
    .g0_slot           (g0_slot),
    .g0_module         (g0_module),
    .g0_even_row       (g0_even_row),
    .g0_even_source    (g0_even_source),
    .g0_odd_row        (g0_odd_row),
    .g0_odd_source     (g0_odd_source),
    .g0_step_negative  (g0_step_negative),
    .g0_tp_address     (g0_tp_address),
    .g0_tile_last      (g0_tile_last),
    .tile_valid        (tile_valid),
    .tile_frame        (tile_frame),
    .tile_row_base     (tile_row_base)
  );

  // --------------------------------------------------------------------------
  // Reassembly banks and gather
  // --------------------------------------------------------------------------
  logic [7:0]             read_enable;
  logic [7:0][7:0]        read_address;
  logic [7:0][127:0]      read_data;
  logic                   g3_valid;
  logic [7:0][3:0][15:0]  g3_taps;
  logic [7:0][7:0]        g3_fu;
  logic [7:0]             g3_fv;
  logic                   g3_top_odd;
  logic [7:0][6:0]        g3_weight;
  logic [7:0]             g3_tp_address;
  logic                   g3_tile_last;

  ga_banks u_banks (
    .clk           (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_parity  (write_parity),
    .write_address (write_address),
    .write_data    (write_data),
    .write_ready   (write_ready)
  );

  ga_gather u_gather (
    .clk              (core_clk),
    .rst              (core_rst),
    .g0_valid         (g0_valid),
    .g0_u             (g0_u),
    .g0_fv            (g0_fv),
    .g0_weight        (g0_weight),
    .g0_top_odd       (g0_top_odd),
    .g0_slot          (g0_slot),
    .g0_module        (g0_module),
    .g0_even_row      (g0_even_row),
    .g0_even_source   (g0_even_source),
    .g0_odd_row       (g0_odd_row),
    .g0_odd_source    (g0_odd_source),
    .g0_step_negative (g0_step_negative),
    .g0_tp_address    (g0_tp_address),
    .g0_tile_last     (g0_tile_last),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data),
    .g3_valid         (g3_valid),
    .g3_taps          (g3_taps),
    .g3_fu            (g3_fu),
    .g3_fv            (g3_fv),
    .g3_top_odd       (g3_top_odd),
    .g3_weight        (g3_weight),
    .g3_tp_address    (g3_tp_address),
    .g3_tile_last     (g3_tile_last)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic         l3_valid;
  logic [127:0] l3_data;
  logic [7:0]   l3_tp_address;
  logic         l3_tile_last;

  ga_lanes u_lanes (
    .clk           (core_clk),
    .rst           (core_rst),
    .g3_valid      (g3_valid),
    .g3_taps       (g3_taps),
    .g3_fu         (g3_fu),
    .g3_fv         (g3_fv),
    .g3_top_odd    (g3_top_odd),
    .g3_weight     (g3_weight),
    .g3_tp_address (g3_tp_address),
    .g3_tile_last  (g3_tile_last),
    .l3_valid      (l3_valid),
    .l3_data       (l3_data),
    .l3_tp_address (l3_tp_address),
    .l3_tile_last  (l3_tile_last)
  );

  // --------------------------------------------------------------------------
  // Transposer and egress
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [31:0]  beat_user;
  logic         beat_last;
  logic         egress_credit;
  logic         transposer_idle;

  ga_transposer u_transposer (
    .clk           (core_clk),
    .rst           (core_rst),
    .issue_valid   (g0_valid),
    .issue_credit  (issue_credit),
    .l3_valid      (l3_valid),
    .l3_data       (l3_data),
    .l3_tp_address (l3_tp_address),
    .l3_tile_last  (l3_tile_last),
    .tile_valid    (tile_valid),
    .tile_frame    (tile_frame),
    .tile_row_base (tile_row_base),
    .stop          (eg_stop),
    .idle          (transposer_idle),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .egress_credit (egress_credit)
  );

  ga_egress u_egress (
    .clk             (core_clk),
    .rst_first       (core_rst_first),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .egress_credit   (egress_credit),
    .stop            (eg_stop),
    .transposer_idle (transposer_idle),
    .quiet           (eg_quiet),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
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

  ga_regs u_regs (
    .clk               (apb_clk),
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
    .commit_pending    (commit_pending),
    .irq_flags         (irq_flags)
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
    .rate_ack           (rate_ack),
    .geometry_read      (geometry_read),
    .geometry_address   (geometry_address),
    .geometry_data      (geometry_data),
    .commit_pending     (commit_pending),
    .irq_flags          (irq_flags)
  );

endmodule
