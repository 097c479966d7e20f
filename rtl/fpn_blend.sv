// Frame-end pass over the B beats of the configured width. A blend reads the
// statistics, offsets and variances of one beat a cycle, runs them through
// LANES blend lanes and writes the new offsets and variances back. Every pass,
// blend or clearing, zeroes the statistics. The read-to-write distance on the
// offset macros is fixed at 21 cycles, which is not a multiple of four, so a
// read and a write-back sent together never share a macro. At 4 lanes the pass
// steps through half beats: each offset word is read once for both halves and
// written once both halves are out, 22 cycles or 11 beats after its read.
module fpn_blend #(
  parameter int LANES = 8,
  parameter int BEAT_BITS = (LANES == 4) ? 11 : 10
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [10:0]          cfg_width_beats,
  input  logic [9:0]           cfg_n_min,
  input  logic [15:0]          cfg_noise_r,
  input  logic [15:0]          cfg_process_q,
  input  logic [3:0]           cfg_leak,
  input  logic                 pass_start,
  input  logic                 pass_blend,
  output logic                 pass_done,
  input  logic [15:0]          current_drift,
  output logic                 stats_request,
  output logic [BEAT_BITS-1:0] stats_request_beat,
  output logic                 stats_request_read,
  input  logic [LANES*32-1:0]  stats_read_data,
  output logic                 blend_read,
  output logic [9:0]           blend_read_beat,
  input  logic [127:0]         offset_read_data,
  input  logic [127:0]         variance_read_data,
  output logic                 blend_write,
  output logic [9:0]           blend_write_beat,
  output logic [127:0]         offset_write_data,
  output logic [127:0]         variance_write_data
);
  // cycles from a statistics request to its data, and through a lane
  localparam int STATS_LATENCY = 4;
  localparam int LANE_STAGES = 18;
  localparam int WRITE_DELAY = STATS_LATENCY + LANE_STAGES;
  localparam int DONE_DELAY = WRITE_DELAY + 2;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("fpn_blend supports LANES = 4 or 8 only");
  end

  logic gated_clk;
  logic running;
  logic blend_mode;
  logic [BEAT_BITS-1:0] last_beat;
  logic last_request;
  logic [WRITE_DELAY-1:1] write_pipe;
  logic [DONE_DELAY-1:1]  done_pipe;

  // macro requests and lane data, by beat or by half beat
  logic [BEAT_BITS:0]  width_steps;
  logic                read_request;
  logic [9:0]          read_beat;
  logic                write_request;
  logic [LANES*16-1:0] lane_offset;
  logic [LANES*16-1:0] lane_variance;
  logic [LANES*16-1:0] lane_new_offset;
  logic [LANES*16-1:0] lane_new_variance;

  fpn_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pass_start | running | pass_done | rst),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // beat sequence
  assign last_request = stats_request & (stats_request_beat == last_beat);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      stats_request <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b1;
      stats_request <= 1'b1;
    end else begin
      if (last_request) begin
        stats_request <= 1'b0;
      end
      if (done_pipe[DONE_DELAY-1]) begin
        running <= 1'b0;
      end
    end
    if (pass_start) begin
      blend_mode <= pass_blend;
      stats_request_read <= pass_blend;
      stats_request_beat <= '0;
      last_beat <= BEAT_BITS'(width_steps - 11'd1);
    end else if (stats_request) begin
      stats_request_beat <= stats_request_beat + 10'd1;
    end
  end

  // offset read, one cycle after the statistics request
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      blend_read <= 1'b0;
    end else begin
      blend_read <= read_request & blend_mode;
    end
    blend_read_beat <= read_beat;
  end

  // write-back and end of pass
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pipe <= '0;
      done_pipe <= '0;
      blend_write <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      write_pipe <= {write_pipe[WRITE_DELAY-2:1], write_request};
      done_pipe <= {done_pipe[DONE_DELAY-2:1], last_request};
      blend_write <= write_pipe[WRITE_DELAY-1] & blend_mode;
      pass_done <= done_pipe[DONE_DELAY-1];
    end
    if (pass_start) begin
      blend_write_beat <= '0;
    end else if (blend_write) begin
      blend_write_beat <= blend_write_beat + 10'd1;
    end
  end

  // lanes
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    fpn_blend_lane u_lane (
      .clk          (gated_clk),
      .statistics   (stats_read_data[k * 32 +: 32]),
      .offset       (lane_offset[k * 16 +: 16]),
      .variance     (lane_variance[k * 16 +: 16]),
      .drift        (current_drift),
      .n_min        (cfg_n_min),
      .noise_r      (cfg_noise_r),
      .process_q    (cfg_process_q),
      .leak         (cfg_leak),
      .new_offset   (lane_new_offset[k * 16 +: 16]),
      .new_variance (lane_new_variance[k * 16 +: 16])
    );
  end

  if (LANES == 4) begin : g_halves
    logic [STATS_LATENCY-1:0] half_pipe;
    logic [63:0]              lower_offset;
    logic [63:0]              lower_variance;

    assign width_steps = {cfg_width_beats, 1'b0};
    assign read_request = stats_request & ~stats_request_beat[0];
    assign read_beat = stats_request_beat[10:1];
    assign write_request = stats_request & stats_request_beat[0];

    // The store holds a beat's words at its output for both of its halves,
    // and the lanes take the half that matches the statistics beside it.
    always_ff @(posedge gated_clk) begin
      half_pipe <= {half_pipe[STATS_LATENCY-2:0], stats_request_beat[0]};
    end

    assign lane_offset = half_pipe[STATS_LATENCY-1] ? offset_read_data[127:64] : offset_read_data[63:0];
    assign lane_variance = half_pipe[STATS_LATENCY-1] ? variance_read_data[127:64] : variance_read_data[63:0];

    // first half of the new words, written with the second
    always_ff @(posedge gated_clk) begin
      lower_offset <= lane_new_offset;
      lower_variance <= lane_new_variance;
    end

    assign offset_write_data = {lane_new_offset, lower_offset};
    assign variance_write_data = {lane_new_variance, lower_variance};
  end else begin : g_beats
    assign width_steps = cfg_width_beats;
    assign read_request = stats_request;
    assign read_beat = stats_request_beat;
    assign write_request = stats_request;
    assign lane_offset = offset_read_data;
    assign lane_variance = variance_read_data;
    assign offset_write_data = lane_new_offset;
    assign variance_write_data = lane_new_variance;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(blend_read && blend_write && (blend_read_beat[1:0] == blend_write_beat[1:0])))
        else $error("blend read and write-back on one macro");
      assert (!(pass_start && running)) else $error("pass started while one runs");
    end
  end
endmodule
