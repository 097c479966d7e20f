// Dasyure-FPN column fixed-pattern-noise estimator and corrector
module dasyure_fpn #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // pixel input
  input  logic [111:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // pixel output
  output logic [111:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // register interface
  input  logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // scan
  input  logic         scan_en,
  // the chains are stitched into the netlist, so scan_in has no RTL load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Whole beats at a fixed cadence leave 4 and 8 as the only widths.
  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("dasyure_fpn: LANES must be 4 or 8");
  end

  // At 4 lanes the estimator's beat tag carries the half beat as its low bit.
  localparam int BEAT_BITS = (LANES == 4) ? 11 : 10;

  // Output FIFO size and the input stage's credits: five cycles from accept
  // to transfer, two for the credit to come back along the arm, and one for
  // the look-ahead of s_axis_tready. Fewer would stall a frame with
  // m_axis_tready held high.
  localparam int FIFO_DEPTH = 8;

  assign scan_out = 8'd0;

  // reset trees: pin register, one spreading stage, one copy per unit
  logic reset_pin;
  logic reset_tree;
  logic rst_stream_in;
  logic rst_offset_store;
  logic rst_correction;
  logic rst_stream_out;
  logic rst_drift;
  logic rst_status;
  logic rst_line_buffer;
  logic rst_residual_filter;
  logic rst_gradient_gate;
  logic rst_column_stats;
  logic rst_blend;
  logic core_reset;

  always_ff @(posedge clk) begin
    reset_pin <= ~rst_n;
    reset_tree <= reset_pin;
    rst_stream_in <= reset_tree;
    rst_offset_store <= reset_tree;
    rst_correction <= reset_tree;
    rst_stream_out <= reset_tree;
    rst_drift <= reset_tree;
    rst_status <= reset_tree;
    rst_line_buffer <= reset_tree;
    rst_residual_filter <= reset_tree;
    rst_gradient_gate <= reset_tree;
    rst_column_stats <= reset_tree;
    rst_blend <= reset_tree;
  end

  // Status reads take the pin register, not the pin: the register file sits
  // on the slower clock, and a pin-to-read-data path would spend the input
  // budget of clk inside a cycle of s_axil_aclk.
  assign core_reset = reset_pin | reset_tree;

  logic axil_reset_pin;
  logic axil_reset_tree;
  logic rst_axil;

  always_ff @(posedge s_axil_aclk) begin
    axil_reset_pin <= ~s_axil_aresetn;
    axil_reset_tree <= axil_reset_pin;
    rst_axil <= axil_reset_tree;
  end

  // settings
  logic        setting_correct;
  logic        setting_estimate;
  logic [8:0]  setting_width32;
  logic [13:0] setting_height;
  logic [13:0] setting_threshold;
  logic [7:0]  setting_gain;
  logic [13:0] setting_full_scale;
  logic [3:0]  setting_clip;
  logic [3:0]  setting_stride;
  logic [9:0]  setting_n_min;
  logic [3:0]  setting_leak;
  logic [15:0] setting_noise_r;
  logic [15:0] setting_process_q;
  logic [15:0] setting_var_p0;

  // frame copies for the estimator
  logic [10:0] cfg_width_beats;
  logic [13:0] cfg_threshold;
  logic [7:0]  cfg_gain;
  logic [13:0] cfg_full_scale;
  logic [3:0]  cfg_clip;
  logic [9:0]  cfg_n_min;
  logic [15:0] cfg_noise_r;
  logic [15:0] cfg_process_q;
  logic [3:0]  cfg_leak;
  logic        cfg_estimate;
  logic [8:0]  frame_width32;

  // correction path
  logic         read_enable;
  logic         in_valid;
  logic         in_user;
  logic         in_last;
  logic         idle;
  logic         e1_valid;
  logic [111:0] e1_data;
  logic         e1_user;
  logic         e1_last;
  logic [2:0]   e1_beat;
  logic [5:0]   e1_line;
  logic         e1_correct;
  logic         e3_valid;
  logic [111:0] e3_data;
  logic         e3_user;
  logic         e3_last;
  logic         credit_return;
  logic [15:0]  current_drift;

  // estimator stream
  logic         est_valid;
  logic [111:0] est_data;
  logic [9:0]   est_beat;
  logic [2:0]   est_slot;
  logic         est_centre;
  logic         est_first;
  logic         est_last;
  logic [127:0] est_offset;
  logic         est_busy;

  // pass and clear
  logic         pass_start;
  logic         pass_blend;
  logic         pass_done;
  logic         drift_done;
  logic         clear_active;
  logic [7:0]   clear_address;

  // blend port
  logic         blend_read;
  logic [9:0]   blend_read_beat;
  logic         blend_write;
  logic [9:0]   blend_write_beat;
  logic [127:0] offset_write_data;
  logic [127:0] variance_write_data;
  logic [127:0] offset_read_data;
  logic [127:0] variance_read_data;

  // status events
  logic         status_width_error;
  logic         status_start_error;
  logic         status_outside_error;
  logic         status_blend_done;
  logic         status_stall;
  logic         status_clearing;
  logic         status_pass;
  logic         status_in_frame;

  fpn_stream_in #(
    .CREDITS (FIFO_DEPTH)
  ) u_stream_in (
    .clk                  (clk),
    .rst                  (rst_stream_in),
    .reset_pin            (reset_pin),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .setting_correct      (setting_correct),
    .setting_estimate     (setting_estimate),
    .setting_width32      (setting_width32),
    .setting_height       (setting_height),
    .setting_threshold    (setting_threshold),
    .setting_gain         (setting_gain),
    .setting_full_scale   (setting_full_scale),
    .setting_clip         (setting_clip),
    .setting_stride       (setting_stride),
    .setting_n_min        (setting_n_min),
    .setting_leak         (setting_leak),
    .setting_noise_r      (setting_noise_r),
    .setting_process_q    (setting_process_q),
    .credit_return        (credit_return),
    .read_enable          (read_enable),
    .in_valid             (in_valid),
    .in_user              (in_user),
    .in_last              (in_last),
    .idle                 (idle),
    .e1_valid             (e1_valid),
    .e1_data              (e1_data),
    .e1_user              (e1_user),
    .e1_last              (e1_last),
    .e1_beat              (e1_beat),
    .e1_line              (e1_line),
    .e1_correct           (e1_correct),
    .est_valid            (est_valid),
    .est_data             (est_data),
    .est_beat             (est_beat),
    .est_slot             (est_slot),
    .est_centre           (est_centre),
    .est_first            (est_first),
    .est_last             (est_last),
    .cfg_width_beats      (cfg_width_beats),
    .cfg_threshold        (cfg_threshold),
    .cfg_gain             (cfg_gain),
    .cfg_full_scale       (cfg_full_scale),
    .cfg_clip             (cfg_clip),
    .cfg_n_min            (cfg_n_min),
    .cfg_noise_r          (cfg_noise_r),
    .cfg_process_q        (cfg_process_q),
    .cfg_leak             (cfg_leak),
    .cfg_estimate         (cfg_estimate),
    .frame_width32        (frame_width32),
    .est_busy             (est_busy),
    .pass_start           (pass_start),
    .pass_blend           (pass_blend),
    .pass_done            (pass_done),
    .drift_done           (drift_done),
    .clear_active         (clear_active),
    .clear_address        (clear_address),
    .status_width_error   (status_width_error),
    .status_start_error   (status_start_error),
    .status_outside_error (status_outside_error),
    .status_blend_done    (status_blend_done),
    .status_stall         (status_stall),
    .status_clearing      (status_clearing),
    .status_pass          (status_pass),
    .status_in_frame      (status_in_frame)
  );

  fpn_offset_store u_offset_store (
    .clk                 (clk),
    .rst                 (rst_offset_store),
    .read_enable         (read_enable),
    .in_valid            (in_valid),
    .in_user             (in_user),
    .in_last             (in_last),
    .idle                (idle),
    .blend_read          (blend_read),
    .blend_read_beat     (blend_read_beat),
    .blend_write         (blend_write),
    .blend_write_beat    (blend_write_beat),
    .offset_write_data   (offset_write_data),
    .variance_write_data (variance_write_data),
    .offset_read_data    (offset_read_data),
    .variance_read_data  (variance_read_data),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .setting_var_p0      (setting_var_p0)
  );

  fpn_correction u_correction (
    .clk           (clk),
    .rst           (rst_correction),
    .e1_valid      (e1_valid),
    .e1_data       (e1_data),
    .e1_user       (e1_user),
    .e1_last       (e1_last),
    .e1_beat       (e1_beat),
    .e1_line       (e1_line),
    .e1_correct    (e1_correct),
    .offset_word   (offset_read_data),
    .current_drift (current_drift),
    .est_offset    (est_offset),
    .e3_valid      (e3_valid),
    .e3_data       (e3_data),
    .e3_user       (e3_user),
    .e3_last       (e3_last)
  );

  fpn_stream_out #(
    .DEPTH (FIFO_DEPTH)
  ) u_stream_out (
    .clk           (clk),
    .rst           (rst_stream_out),
    .reset_pin     (reset_pin),
    .e3_valid      (e3_valid),
    .e3_data       (e3_data),
    .e3_user       (e3_user),
    .e3_last       (e3_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .credit_return (credit_return)
  );

  fpn_drift u_drift (
    .clk               (clk),
    .rst               (rst_drift),
    .pass_start        (pass_start),
    .pass_blend        (pass_blend),
    .pass_done         (pass_done),
    .frame_width32     (frame_width32),
    .blend_write       (blend_write),
    .offset_write_data (offset_write_data),
    .current_drift     (current_drift),
    .drift_done        (drift_done)
  );

  fpn_axil_regs u_axil_regs (
    .s_axil_aclk          (s_axil_aclk),
    .s_axil_aresetn       (s_axil_aresetn),
    .rst_axil             (rst_axil),
    .scan_en              (scan_en),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .setting_correct      (setting_correct),
    .setting_estimate     (setting_estimate),
    .setting_width32      (setting_width32),
    .setting_height       (setting_height),
    .setting_threshold    (setting_threshold),
    .setting_gain         (setting_gain),
    .setting_full_scale   (setting_full_scale),
    .setting_clip         (setting_clip),
    .setting_stride       (setting_stride),
    .setting_n_min        (setting_n_min),
    .setting_leak         (setting_leak),
    .setting_noise_r      (setting_noise_r),
    .setting_process_q    (setting_process_q),
    .setting_var_p0       (setting_var_p0),
    .clk                  (clk),
    .rst_status           (rst_status),
    .core_reset           (core_reset),
    .status_width_error   (status_width_error),
    .status_start_error   (status_start_error),
    .status_outside_error (status_outside_error),
    .status_blend_done    (status_blend_done),
    .status_stall         (status_stall),
    .status_clearing      (status_clearing),
    .status_pass          (status_pass),
    .status_in_frame      (status_in_frame),
    .current_drift        (current_drift)
  );

  // estimator: line buffer, residual filter, gradient gate, statistics
  logic                    window_valid;
  logic [9:0]              window_beat;
  logic [503:0]            window_outer;
  logic [223:0]            window_inner;
  logic [191:0]            window_offset;
  logic                    line_buffer_busy;
  logic                    lanes_valid;
  logic [BEAT_BITS-1:0]    lanes_beat;
  logic [(LANES+4)*42-1:0] lanes_outer;
  logic [LANES*28-1:0]     lanes_inner;
  logic [(LANES+4)*16-1:0] lanes_offset;
  logic                    lanes_upstream_busy;
  logic                    residual_valid;
  logic [BEAT_BITS-1:0]    residual_beat;
  logic [LANES*5-1:0]      residual;
  logic                    residual_filter_busy;
  logic                    accept_valid;
  logic [BEAT_BITS-1:0]    accept_beat;
  logic [LANES*5-1:0]      accept_residual;
  logic [LANES-1:0]        accept_mask;
  logic                    gradient_gate_busy;
  logic                    stats_request;
  logic [BEAT_BITS-1:0]    stats_request_beat;
  logic                    stats_request_read;
  logic [LANES*32-1:0]     stats_read_data;

  fpn_line_buffer u_line_buffer (
    .clk           (clk),
    .rst           (rst_line_buffer),
    .scan_en       (scan_en),
    .cfg_estimate  (cfg_estimate),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_beat      (est_beat),
    .est_slot      (est_slot),
    .est_centre    (est_centre),
    .est_first     (est_first),
    .est_last      (est_last),
    .est_offset    (est_offset),
    .window_valid  (window_valid),
    .window_beat   (window_beat),
    .window_outer  (window_outer),
    .window_inner  (window_inner),
    .window_offset (window_offset),
    .busy          (line_buffer_busy)
  );

  // 4 lanes: every other window, in halves
  if (LANES == 4) begin : g_split
    fpn_window_split u_window_split (
      .clk           (clk),
      .rst           (rst_line_buffer),
      .scan_en       (scan_en),
      .pass_start    (pass_start),
      .window_valid  (window_valid),
      .window_beat   (window_beat),
      .window_outer  (window_outer),
      .window_inner  (window_inner),
      .window_offset (window_offset),
      .upstream_busy (line_buffer_busy),
      .busy          (lanes_upstream_busy),
      .half_valid    (lanes_valid),
      .half_beat     (lanes_beat),
      .half_outer    (lanes_outer),
      .half_inner    (lanes_inner),
      .half_offset   (lanes_offset)
    );
  end else begin : g_whole
    assign lanes_valid = window_valid;
    assign lanes_beat = window_beat;
    assign lanes_outer = window_outer;
    assign lanes_inner = window_inner;
    assign lanes_offset = window_offset;
    assign lanes_upstream_busy = line_buffer_busy;
  end

  fpn_residual_filter #(
    .LANES (LANES)
  ) u_residual_filter (
    .clk            (clk),
    .rst            (rst_residual_filter),
    .scan_en        (scan_en),
    .cfg_clip       (cfg_clip),
    .window_valid   (lanes_valid),
    .window_beat    (lanes_beat),
    .window_outer   (lanes_outer),
    .window_offset  (lanes_offset),
    .upstream_busy  (lanes_upstream_busy),
    .busy           (residual_filter_busy),
    .residual_valid (residual_valid),
    .residual_beat  (residual_beat),
    .residual       (residual)
  );

  fpn_gradient_gate #(
    .LANES (LANES)
  ) u_gradient_gate (
    .clk             (clk),
    .rst             (rst_gradient_gate),
    .scan_en         (scan_en),
    .cfg_threshold   (cfg_threshold),
    .cfg_gain        (cfg_gain),
    .cfg_full_scale  (cfg_full_scale),
    .window_valid    (lanes_valid),
    .window_outer    (lanes_outer),
    .window_inner    (lanes_inner),
    .residual_valid  (residual_valid),
    .residual_beat   (residual_beat),
    .residual        (residual),
    .upstream_busy   (residual_filter_busy),
    .busy            (gradient_gate_busy),
    .accept_valid    (accept_valid),
    .accept_beat     (accept_beat),
    .accept_residual (accept_residual),
    .accept_mask     (accept_mask)
  );

  fpn_column_stats #(
    .LANES (LANES)
  ) u_column_stats (
    .clk                (clk),
    .rst                (rst_column_stats),
    .scan_en            (scan_en),
    .accept_valid       (accept_valid),
    .accept_beat        (accept_beat),
    .accept_residual    (accept_residual),
    .accept_mask        (accept_mask),
    .upstream_busy      (gradient_gate_busy),
    .est_busy           (est_busy),
    .stats_request      (stats_request),
    .stats_request_beat (stats_request_beat),
    .stats_request_read (stats_request_read),
    .stats_read_data    (stats_read_data),
    .clear_active       (clear_active),
    .clear_address      (clear_address)
  );

  // frame-end blend
  fpn_blend #(
    .LANES (LANES)
  ) u_blend (
    .clk                 (clk),
    .rst                 (rst_blend),
    .scan_en             (scan_en),
    .cfg_width_beats     (cfg_width_beats),
    .cfg_n_min           (cfg_n_min),
    .cfg_noise_r         (cfg_noise_r),
    .cfg_process_q       (cfg_process_q),
    .cfg_leak            (cfg_leak),
    .pass_start          (pass_start),
    .pass_blend          (pass_blend),
    .pass_done           (pass_done),
    .current_drift       (current_drift),
    .stats_request       (stats_request),
    .stats_request_beat  (stats_request_beat),
    .stats_request_read  (stats_request_read),
    .stats_read_data     (stats_read_data),
    .blend_read          (blend_read),
    .blend_read_beat     (blend_read_beat),
    .offset_read_data    (offset_read_data),
    .variance_read_data  (variance_read_data),
    .blend_write         (blend_write),
    .blend_write_beat    (blend_write_beat),
    .offset_write_data   (offset_write_data),
    .variance_write_data (variance_write_data)
  );

endmodule
