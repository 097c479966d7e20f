// Self-checking top-level testbench of dasyure_fpn

`timescale 1ps/1fs

module tb_dasyure_fpn #(
  parameter int LANES = 8
);
  import fpn_model_pkg::*;

  // At 4 lanes the lanes take two cycles a beat, so a frame-end pass takes
  // two cycles a beat and a column is estimated on half the centre rows.
  localparam int BEAT_STEPS = 8 / LANES;

  // ports
  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  logic [111:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [111:0] m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // The sign-off bench builds the design as it stands. The 4-lane runs set
  // LANES here and in dut from a configuration of their own.
  dasyure_fpn dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  string  test_name = "workload";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  longint acycle = 0;
  longint cycle_limit = 200000;
  real    period_ns = 0.6896;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Testbench processes act 1 ps after a rising edge and learn of handshakes
  // from the monitors, which sample on the edge itself; reading the design's
  // outputs right after an edge would race with its own registers.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic atick();
    @(posedge s_axil_aclk);
    #1;
  endtask

  // clocks: s_axil_aclk rises with every second rising edge of clk
  initial begin : clocks
    real half;
    bit  phase;
    phase = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns * 500.0;
    forever begin
      #(half);
      cycle = cycle + 1;
      if (!phase)
        acycle = acycle + 1;
      clk = 1'b1;
      s_axil_aclk = !phase;
      phase = !phase;
      #(half);
      clk = 1'b0;
    end
  end

  // watchdog
  always @(posedge clk)
    if (cycle > cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, run did not end", cycle);
      $display("BENCH FAIL");
      $finish;
    end

  // ---------------------------------------------------------------------------
  // reference model and what it expects
  // ---------------------------------------------------------------------------

  // Candidates: a setting write whose response rises within four clk cycles of
  // a start of frame may be taken by that frame or the next, so the model is
  // forked there and each output or status read drops the copies that disagree.
  fpn_model cand[$];

  typedef struct {
    logic [113:0]      pred[4];
    logic [111:0]      data_in;
    longint            accepted;
    int                line;
    int                beat;
    bit                in_frame;
  } expect_t;
  expect_t expected[$];

  typedef struct {
    int        index;
    bit [31:0] value;
    longint    rise;
  } pending_t;
  pending_t pending[$];

  typedef struct {
    int        index;
    bit [31:0] value;
    bit        setting;
  } write_record_t;
  write_record_t write_log[$];

  bit [31:0] shadow[SETTINGS];

  function automatic void keep_candidates(int keep[$]);
    fpn_model kept[$];
    if (keep.size() == cand.size())
      return;
    foreach (keep[i])
      kept.push_back(cand[keep[i]]);
    foreach (expected[j]) begin
      logic [113:0] old_pred[4];
      old_pred = expected[j].pred;
      foreach (keep[i])
        expected[j].pred[i] = old_pred[keep[i]];
    end
    cand = kept;
  endfunction

  function automatic void collapse_candidates();
    int keep[$];
    keep.push_back(0);
    keep_candidates(keep);
  endfunction

  // candidates that agree on everything a later frame can see are merged
  function automatic void merge_candidates();
    int keep[$];
    foreach (cand[i]) begin
      bit duplicate = 1'b0;
      foreach (keep[j])
        if (cand[i].same_core(cand[keep[j]]))
          duplicate = 1'b1;
      if (!duplicate)
        keep.push_back(i);
    end
    keep_candidates(keep);
  endfunction

  // each prefix of the undecided writes gives one candidate
  function automatic void fork_candidates();
    int count = cand.size();
    if (count * (pending.size() + 1) > 4) begin
      fail("bench: too many undecided setting writes near a start of frame");
      return;
    end
    for (int i = 0; i < count; i++)
      for (int n = 1; n <= pending.size(); n++) begin
        fpn_model alternative = cand[i].clone();
        for (int j = 0; j < n; j++)
          alternative.settings[pending[j].index] = pending[j].value;
        cand.push_back(alternative);
        foreach (expected[e])
          expected[e].pred[cand.size() - 1] = expected[e].pred[i];
      end
  endfunction

  function automatic void age_pending(longint at);
    while (pending.size() > 0 && pending[0].rise <= at - 4) begin
      foreach (cand[i])
        cand[i].settings[pending[0].index] = pending[0].value;
      void'(pending.pop_front());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // clk domain monitor
  // ---------------------------------------------------------------------------

  bit           checks_on = 1'b0;
  bit           strict_ready = 1'b1;
  bit           rst_prev = 1'b1;
  longint       core_reset_edge = 0;
  longint       core_release_edge = -1000;
  bit           clear_active = 1'b0;
  bit           clear_late_reported = 1'b0;
  bit           pass_active = 1'b0;
  bit           pass_late_reported = 1'b0;
  longint       pass_close = 0;
  int           pass_beats = 0;
  longint       pass_extra_max = 0;
  bit           have_accept = 1'b0;
  logic [111:0] accept_data;
  bit           accept_user;
  bit           accept_last;
  longint       accept_edge;
  bit           out_hold = 1'b0;
  logic [113:0] out_hold_value;
  bit           late_reported = 1'b0;
  bit           bvalid_prev = 1'b0;
  longint       last_bvalid_rise = -1;
  longint       stall_exact = 0;
  longint       stall_uncertain = 0;
  int           latency_min = 1000;
  int           latency_max = 0;
  longint       frame_first_edge = 0;
  longint       frame_beats_seen = 0;
  longint       total_frame_beats = 0;
  longint       total_frame_cycles = 0;
  int           frames_closed = 0;
  longint       last_start_edge = -1;
  longint       last_close_edge = -1;
  longint       axil_reset_clk = -1000;
  longint       input_fire_cycle = -1;

  // taken beats of consecutive lines accepted on consecutive edges, where an
  // odd line pair hands over to an even one at 4 lanes
  longint       last_taken_edge = -10;
  int           last_taken_line = -10;
  int           taken_back_to_back = 0;

  // capture of applied offsets for the dither and stripe measurements
  bit           capture_on = 1'b0;
  longint       capture_column[COLUMNS];
  longint       capture_out[COLUMNS];
  longint       capture_line[128];

  function automatic void capture_clear();
    foreach (capture_column[c]) begin
      capture_column[c] = 0;
      capture_out[c] = 0;
    end
    foreach (capture_line[y])
      capture_line[y] = 0;
  endfunction

  function automatic void process_accept(logic [111:0] data, bit user, bit last, longint at);
    expect_t entry;
    bit      closed_first;
    int      beats;
    age_pending(at);
    if (user && !cand[0].in_frame) begin
      if (at >= axil_reset_clk - 2 && at <= axil_reset_clk + 10)
        fail("bench: a start of frame fell on the entry of s_axil_aresetn");
      merge_candidates();
      if (pending.size() > 0)
        fork_candidates();
      frame_first_edge = at;
      frame_beats_seen = 0;
      last_start_edge = at;
    end
    entry.data_in = data;
    entry.accepted = at;
    foreach (cand[i]) begin
      logic [111:0] out;
      bit           closed;
      cand[i].accept(data, user, last, out, closed);
      entry.pred[i] = {user, last, out};
      if (i == 0) begin
        closed_first = closed;
        entry.line = cand[0].used_line;
        entry.beat = cand[0].used_beat;
        entry.in_frame = cand[0].used_in_frame;
        beats = cand[0].beats;
      end else if (closed != closed_first) begin
        fail("bench: candidates disagree on the close of a frame");
      end
    end
    expected.push_back(entry);
    if (entry.in_frame)
      frame_beats_seen++;
    if (entry.in_frame && entry.line < cand[0].height && cand[0].beat_taken(entry.line - 2, entry.beat)) begin
      if (at == last_taken_edge + 1 && entry.line == last_taken_line + 1)
        taken_back_to_back++;
      last_taken_edge = at;
      last_taken_line = entry.line;
    end
    if (closed_first) begin
      pass_active = 1'b1;
      pass_late_reported = 1'b0;
      pass_close = at;
      pass_beats = beats * BEAT_STEPS;
      total_frame_beats += frame_beats_seen;
      total_frame_cycles += at - frame_first_edge + 1;
      frames_closed++;
      last_close_edge = at;
    end
  endfunction

  function automatic void check_output(logic [113:0] got);
    expect_t entry = expected.pop_front();
    int      keep[$];
    int      latency = int'(cycle - entry.accepted);
    foreach (cand[i])
      if (entry.pred[i] === got)
        keep.push_back(i);
    if (keep.size() == 0) begin
      string detail = "";
      logic [113:0] want = entry.pred[0];
      if (want[113:112] !== got[113:112])
        detail = $sformatf(" tuser/tlast expected %b got %b", want[113:112], got[113:112]);
      for (int k = 0; k < 8; k++)
        if (want[14*k +: 14] !== got[14*k +: 14]) begin
          detail = {detail, $sformatf(" column %0d: input %0d expected %0d got %0d;",
                                      8 * entry.beat + k, entry.data_in[14*k +: 14],
                                      want[14*k +: 14], got[14*k +: 14])};
        end
      fail($sformatf("output beat mismatch (line %0d beat %0d accepted at %0d, in frame %0d):%s",
                     entry.line, entry.beat, entry.accepted, entry.in_frame, detail));
    end else begin
      keep_candidates(keep);
    end
    if (latency < 5)
      fail($sformatf("output beat left after %0d cycles, earlier than 5", latency));
    if (strict_ready && latency != 5)
      fail($sformatf("output latency %0d cycles with m_axis_tready high, expected 5", latency));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (capture_on && entry.in_frame)
      for (int k = 0; k < 8; k++) begin
        int column = 8 * entry.beat + k;
        int applied = int'(entry.data_in[14*k +: 14]) - int'(got[14*k +: 14]);
        capture_column[column] += applied;
        capture_out[column] += got[14*k +: 14];
        if (entry.line < 128)
          capture_line[entry.line] += applied;
      end
  endfunction

  always @(posedge clk) begin : monitor_clk
    bit           rst_sample;
    bit           tready;
    logic [113:0] out_value;
    rst_sample = rst_n;
    tready = (s_axis_tready === 1'b1);
    out_value = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (cycle >= 10)
      checks_on = 1'b1;

    // write responses, for the start-of-frame rule
    if (s_axil_bvalid === 1'b1 && !bvalid_prev) begin
      last_bvalid_rise = cycle - 1;
      if (write_log.size() > 0) begin
        write_record_t record;
        record = write_log.pop_front();
        if (record.setting)
          pending.push_back('{record.index, record.value, cycle - 1});
      end
    end
    bvalid_prev = (s_axil_bvalid === 1'b1);

    // beat accepted on the previous edge
    if (have_accept) begin
      have_accept = 1'b0;
      process_accept(accept_data, accept_user, accept_last, accept_edge);
    end

    // output stream
    if (checks_on) begin
      if (!rst_sample && !rst_prev) begin
        // a transfer on the second edge of the reset is allowed and not judged
        if (cycle > core_reset_edge + 1 && m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid high on edge %0d of rst_n low", cycle - core_reset_edge + 1));
      end else begin
        if (out_hold && (m_axis_tvalid !== 1'b1 || out_value !== out_hold_value))
          fail("m_axis changed while m_axis_tvalid was high and m_axis_tready low");
        if (m_axis_tvalid !== 1'b0 && expected.size() == 0)
          fail($sformatf("m_axis_tvalid is %b with no beat inside the block", m_axis_tvalid));
        else if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
          check_output(out_value);
        if (strict_ready && !late_reported && expected.size() > 0 &&
            cycle >= expected[0].accepted + 5) begin
          fail($sformatf("beat accepted at %0d not transferred 5 cycles later", expected[0].accepted));
          late_reported = 1'b1;
        end
      end
    end
    out_hold = checks_on && rst_sample && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    out_hold_value = out_value;

    // input stream
    if (s_axis_tvalid && tready)
      input_fire_cycle = cycle;
    if (s_axis_tvalid && tready && rst_sample) begin
      have_accept = 1'b1;
      accept_data = s_axis_tdata;
      accept_user = s_axis_tuser;
      accept_last = s_axis_tlast;
      accept_edge = cycle;
    end

    // core reset: beats inside the block are lost
    if (!rst_sample && rst_prev) begin
      core_reset_edge = cycle;
      expected.delete();
      have_accept = 1'b0;
      pass_active = 1'b0;
      clear_active = 1'b0;
      out_hold = 1'b0;
      late_reported = 1'b0;
      stall_exact = 0;
      stall_uncertain = 0;
      collapse_candidates();
      cand[0].reset_core(shadow[REG_VAR_P0][15:0]);
    end
    if (rst_sample && !rst_prev) begin
      core_release_edge = cycle;
      clear_active = 1'b1;
      clear_late_reported = 1'b0;
      collapse_candidates();
      cand[0].reset_core(shadow[REG_VAR_P0][15:0]);
    end
    rst_prev = rst_sample;

    // s_axis_tready and the stall count
    if (checks_on) begin
      if (rst_sample && s_axis_tvalid && !tready) begin
        if (clear_active) begin
          if (cycle <= core_release_edge + 4)
            stall_uncertain++;
          else
            stall_exact++;
        end else if (pass_active) begin
          if (strict_ready)
            stall_exact++;
          else
            stall_uncertain++;
        end
      end
      if (!rst_sample) begin
        if (cycle > core_reset_edge + 1 && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready high on edge %0d of rst_n low", cycle - core_reset_edge + 1));
      end else if (clear_active) begin
        if (tready) begin
          if (cycle < core_release_edge + 256)
            fail($sformatf("s_axis_tready rose %0d cycles after rst_n, before a 256-cycle clear",
                           cycle - core_release_edge));
          clear_active = 1'b0;
        end else if (cycle > core_release_edge + 300 && !clear_late_reported) begin
          fail("s_axis_tready not high within 300 cycles of rst_n rising");
          clear_late_reported = 1'b1;
        end
      end else if (pass_active) begin
        if (tready) begin
          if (cycle <= pass_close + pass_beats)
            fail($sformatf("s_axis_tready rose %0d cycles after the close, before a pass over %0d beats",
                           cycle - pass_close, pass_beats));
          if (cycle - pass_close - pass_beats > pass_extra_max)
            pass_extra_max = cycle - pass_close - pass_beats;
          pass_active = 1'b0;
        end else if (strict_ready && cycle >= pass_close + pass_beats + 96 && !pass_late_reported) begin
          fail($sformatf("s_axis_tready still low %0d cycles after the close of a frame of %0d beats a line",
                         cycle - pass_close, pass_beats));
          pass_late_reported = 1'b1;
        end
      end else if (strict_ready && !tready) begin
        fail("s_axis_tready low outside reset, clear and pass with m_axis_tready high");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // s_axil_aclk domain monitor
  // ---------------------------------------------------------------------------

  bit        axil_checks_on = 1'b0;
  bit        arst_prev = 1'b1;
  longint    axil_reset_edge = 0;
  longint    axil_release_edge = -1000;
  bit        write_outstanding = 1'b0;
  bit        read_outstanding = 1'b0;
  longint    expect_b_at = -1;
  longint    expect_r_at = -1;
  bit [1:0]  write_resp_expect;
  bit        read_known;
  bit [31:0] read_expect;
  bit [1:0]  read_resp_expect;
  bit        b_hold = 1'b0;
  bit [1:0]  b_hold_resp;
  bit        r_hold = 1'b0;
  bit [33:0] r_hold_value;
  bit        w1c_to_model = 1'b1;
  bit        axil_reset_sampled = 1'b1;
  longint    b_fire_cycle = -1;
  bit [1:0]  b_fire_resp;
  longint    r_fire_cycle = -1;
  bit [31:0] r_fire_data;
  bit [1:0]  r_fire_resp;
  longint    write_handshake_cycle = -1;
  longint    read_handshake_cycle = -1;
  int        same_edge_meetings = 0;

  function automatic bit register_mapped(bit [11:0] address);
    int index = address[11:2];
    return index < 8 || (index >= 16 && index <= 20);
  endfunction

  function automatic void take_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    int index = address[11:2];
    write_resp_expect = register_mapped(address) ? 2'd0 : 2'd2;
    if (index < SETTINGS) begin
      shadow[index] = setting_merge(index, shadow[index], data, strobe);
      write_log.push_back('{index, shadow[index], 1'b1});
    end else begin
      write_log.push_back('{index, 32'd0, 1'b0});
      if (index == 16 && strobe[0] && w1c_to_model)
        foreach (cand[i]) begin
          if (data[0])
            cand[i].width_error = 1'b0;
          if (data[1])
            cand[i].start_error = 1'b0;
          if (data[2])
            cand[i].outside_error = 1'b0;
        end
    end
  endfunction

  function automatic void expect_read(bit [11:0] address);
    int index = address[11:2];
    read_resp_expect = 2'd0;
    read_known = 1'b1;
    if (index < SETTINGS)
      read_expect = shadow[index];
    else if (index == 20)
      read_expect = ID_VALUE;
    else if (index >= 16 && index <= 19)
      read_known = 1'b0;
    else begin
      read_expect = 32'd0;
      read_resp_expect = 2'd2;
    end
  endfunction

  always @(posedge s_axil_aclk) begin : monitor_axil
    bit arst;
    bit outputs_low;
    bit read_fire;
    bit write_fire;
    arst = s_axil_aresetn;
    axil_reset_sampled = !arst;
    outputs_low = s_axil_awready === 1'b0 && s_axil_wready === 1'b0 && s_axil_arready === 1'b0 &&
                  s_axil_bvalid === 1'b0 && s_axil_rvalid === 1'b0;
    if (acycle >= 6)
      axil_checks_on = 1'b1;
    if (!arst) begin
      if (arst_prev) begin
        axil_reset_edge = acycle;
        axil_reset_clk = cycle;
        for (int i = 0; i < SETTINGS; i++)
          shadow[i] = setting_default(i);
        foreach (cand[i])
          cand[i].reset_settings();
        pending.delete();
        write_log.delete();
      end
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      expect_b_at = -1;
      expect_r_at = -1;
      if (axil_checks_on && acycle > axil_reset_edge && !outputs_low)
        fail("AXI4-Lite ready or valid high during s_axil_aresetn");
    end else begin
      if (!arst_prev)
        axil_release_edge = acycle;
      if (axil_checks_on && acycle <= axil_release_edge + 2 && !outputs_low)
        fail($sformatf("AXI4-Lite ready or valid high %0d cycles after s_axil_aresetn rose",
                       acycle - axil_release_edge + 1));
      if (axil_checks_on) begin
        // handshake rules
        if (s_axil_awready !== s_axil_wready)
          fail("s_axil_awready and s_axil_wready differ");
        if (s_axil_awready === 1'b1 && !(s_axil_awvalid && s_axil_wvalid))
          fail("s_axil_awready high without both awvalid and wvalid");
        if (s_axil_bvalid === 1'b1 && s_axil_awready === 1'b1)
          fail("s_axil_awready high while a write response waits");
        if (s_axil_rvalid === 1'b1 && s_axil_arready === 1'b1)
          fail("s_axil_arready high while read data waits");
        if (b_hold && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_hold_resp))
          fail("write response changed before s_axil_bready");
        if (r_hold && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_hold_value))
          fail("read response changed before s_axil_rready");
        if (expect_b_at == acycle && s_axil_bvalid !== 1'b1)
          fail("s_axil_bvalid did not follow the write by one cycle");
        if (s_axil_bvalid !== 1'b0 && !write_outstanding)
          fail("s_axil_bvalid without an accepted write");
        if (expect_r_at == acycle && s_axil_rvalid !== 1'b1)
          fail("s_axil_rvalid did not follow the read by one cycle");
        if (s_axil_rvalid !== 1'b0 && !read_outstanding)
          fail("s_axil_rvalid without an accepted read");

        // responses
        if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
          if (s_axil_bresp !== write_resp_expect)
            fail($sformatf("write response %0d, expected %0d", s_axil_bresp, write_resp_expect));
          write_outstanding = 1'b0;
          b_fire_cycle = cycle;
          b_fire_resp = s_axil_bresp;
        end
        if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
          if (s_axil_rresp !== read_resp_expect)
            fail($sformatf("read response %0d, expected %0d", s_axil_rresp, read_resp_expect));
          if (read_known && s_axil_rdata !== read_expect)
            fail($sformatf("read data %h, expected %h", s_axil_rdata, read_expect));
          read_outstanding = 1'b0;
          r_fire_cycle = cycle;
          r_fire_data = s_axil_rdata;
          r_fire_resp = s_axil_rresp;
        end

        // requests: a read takes the value from before a write on the same edge
        read_fire = s_axil_arvalid && s_axil_arready === 1'b1;
        write_fire = s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
        if (read_fire) begin
          read_outstanding = 1'b1;
          expect_r_at = acycle + 1;
          read_handshake_cycle = cycle;
          expect_read(s_axil_araddr);
        end
        if (write_fire) begin
          write_outstanding = 1'b1;
          expect_b_at = acycle + 1;
          write_handshake_cycle = cycle;
          take_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb);
        end
        if (read_fire && write_fire && s_axil_araddr[11:2] == s_axil_awaddr[11:2])
          same_edge_meetings++;
        b_hold = s_axil_bvalid === 1'b1 && !s_axil_bready;
        b_hold_resp = s_axil_bresp;
        r_hold = s_axil_rvalid === 1'b1 && !s_axil_rready;
        r_hold_value = {s_axil_rresp, s_axil_rdata};
      end
    end
    arst_prev = arst;
  end

  // ---------------------------------------------------------------------------
  // drivers
  // ---------------------------------------------------------------------------

  bit random_mready = 1'b0;
  int mready_percent = 60;
  bit random_axil_ready = 1'b0;

  always @(posedge clk)
    if (random_mready)
      m_axis_tready <= ($urandom_range(99, 0) < mready_percent);

  always @(posedge s_axil_aclk)
    if (random_axil_ready) begin
      s_axil_bready <= ($urandom_range(2, 0) == 0);
      s_axil_rready <= ($urandom_range(2, 0) == 0);
    end

  longint source_last_accept = -1;

  // idle inputs carry noise, which the block must ignore
  task automatic source_idle(int cycles = 0);
    s_axis_tvalid <= 1'b0;
    s_axis_tuser <= 1'($urandom());
    s_axis_tlast <= 1'($urandom());
    s_axis_tdata <= {$urandom(), $urandom(), $urandom(), $urandom()};
    repeat (cycles) tick();
  endtask

  task automatic send_beat(logic [111:0] data, bit user, bit last);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    do
      tick();
    while (input_fire_cycle != cycle);
    source_last_accept = cycle;
  endtask

  task automatic axil_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                            output bit [1:0] resp, output bit done);
    done = 1'b0;
    resp = 2'd3;
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    forever begin
      atick();
      if (axil_reset_sampled) begin
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        return;
      end
      if (write_handshake_cycle == cycle)
        break;
    end
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_awaddr <= 12'($urandom());
    s_axil_wdata <= $urandom();
    forever begin
      atick();
      if (axil_reset_sampled)
        return;
      if (b_fire_cycle == cycle)
        break;
    end
    resp = b_fire_resp;
    done = 1'b1;
  endtask

  task automatic axil_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp,
                           output bit done);
    done = 1'b0;
    data = 32'd0;
    resp = 2'd3;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    forever begin
      atick();
      if (axil_reset_sampled) begin
        s_axil_arvalid <= 1'b0;
        return;
      end
      if (read_handshake_cycle == cycle)
        break;
    end
    s_axil_arvalid <= 1'b0;
    s_axil_araddr <= 12'($urandom());
    forever begin
      atick();
      if (axil_reset_sampled)
        return;
      if (r_fire_cycle == cycle)
        break;
    end
    data = r_fire_data;
    resp = r_fire_resp;
    done = 1'b1;
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] resp;
    bit       done;
    axil_write(address, data, strobe, resp, done);
    if (!done)
      fail($sformatf("write to %h not completed", address));
  endtask

  task automatic read_reg(bit [11:0] address, output bit [31:0] data);
    bit [1:0] resp;
    bit       done;
    axil_read(address, data, resp, done);
    if (!done)
      fail($sformatf("read of %h not completed", address));
  endtask

  task automatic set_setting(int index, bit [31:0] value);
    write_reg(12'(index * 4), value);
  endtask

  task automatic set_geometry(int width32, int height);
    set_setting(REG_GEOMETRY, {2'b0, 14'(height), 7'b0, 9'(width32)});
  endtask

  task automatic set_estimator(int clip, int stride, int n_min, int leak);
    set_setting(REG_ESTIMATOR, {4'(leak), 2'b0, 10'(n_min), 4'b0, 4'(stride), 4'b0, 4'(clip)});
  endtask

  task automatic set_gate(int threshold, int gain);
    set_setting(REG_GATE, {8'b0, 8'(gain), 2'b0, 14'(threshold)});
  endtask

  task automatic settle();
    repeat (8) tick();
  endtask

  task automatic restore_defaults(int width32, int height);
    for (int i = 0; i < SETTINGS; i++)
      if (i != REG_GEOMETRY)
        set_setting(i, setting_default(i));
    set_geometry(width32, height);
    settle();
  endtask

  // ---------------------------------------------------------------------------
  // pixel fields
  // ---------------------------------------------------------------------------

  int base_level = 1000;
  int noise_amp = 0;
  int column_pattern[COLUMNS];
  // added on odd rows only, so that a column's two colours differ
  int colour_pattern[COLUMNS];
  int shading[COLUMNS];
  bit full_random = 1'b0;
  int flat_value = -1;

  typedef struct {
    int column;
    int amplitude;
    int first_row;
    int last_row;
  } stripe_t;
  stripe_t row_stripes[$];

  // scene content for the gradient gate and the clipped-sample rule
  int edge_column = COLUMNS;
  int edge_row = 1 << 20;
  int edge_step = 0;
  int speckle_per_mille = 0;
  int vstep_period = 0;
  int vstep_phase = 0;
  int vstep_row = 0;
  int vstep = 0;
  bit vstep_odd_rows = 1'b0;
  int wobble_period = 0;
  int wobble_phase = 0;
  int wobble[2048];
  int row_level[64];

  function automatic void clear_field();
    foreach (column_pattern[c]) begin
      column_pattern[c] = 0;
      colour_pattern[c] = 0;
      shading[c] = 0;
    end
    row_stripes.delete();
    edge_column = COLUMNS;
    edge_row = 1 << 20;
    edge_step = 0;
    speckle_per_mille = 0;
    vstep_period = 0;
    vstep_phase = 0;
    vstep_odd_rows = 1'b0;
    wobble_period = 0;
    wobble_phase = 0;
    foreach (wobble[y])
      wobble[y] = int'($urandom_range(6, 0)) - 3;
    foreach (row_level[y])
      row_level[y] = 0;
    full_random = 1'b0;
    flat_value = -1;
    noise_amp = 0;
    base_level = 1000;
  endfunction

  function automatic int make_sample(int y, int c);
    int value;
    c = c % COLUMNS;
    if (full_random)
      return $urandom_range(16383, 0);
    if (flat_value >= 0)
      return flat_value;
    value = base_level + column_pattern[c] + shading[c];
    if (y % 2 == 1)
      value += colour_pattern[c];
    foreach (row_stripes[i])
      if (row_stripes[i].column == c && y >= row_stripes[i].first_row && y <= row_stripes[i].last_row)
        value += row_stripes[i].amplitude;
    if (noise_amp > 0)
      value += int'($urandom_range(2 * noise_amp, 0)) - noise_amp;
    if (c >= edge_column)
      value += edge_step;
    if (y >= edge_row)
      value -= edge_step;
    if (vstep_period > 0 && c % vstep_period == vstep_phase && y >= vstep_row && (!vstep_odd_rows || y % 2 == 1))
      value += vstep;
    if (wobble_period > 0 && c % wobble_period == wobble_phase)
      value += wobble[y % 2048];
    if (y < 64)
      value += row_level[y];
    if (speckle_per_mille > 0 && $urandom_range(999, 0) < speckle_per_mille)
      value = $urandom_range(1, 0) ? 0 : 16383;
    if (value < 0)
      value = 0;
    if (value > 16383)
      value = 16383;
    return value;
  endfunction

  function automatic logic [111:0] make_beat(int y, int b);
    logic [111:0] data;
    for (int k = 0; k < 8; k++)
      data[14*k +: 14] = 14'(make_sample(y, 8 * b + k));
    return data;
  endfunction

  task automatic send_line(int y, int beats_per_line, bit user_first, bit last_at_end, int gap_max = 0);
    for (int b = 0; b < beats_per_line; b++) begin
      if (gap_max > 0) begin
        int gap = $urandom_range(gap_max, 0);
        if (gap > 0)
          source_idle(gap);
      end
      send_beat(make_beat(y, b), user_first && b == 0, last_at_end && b == beats_per_line - 1);
    end
  endtask

  task automatic send_frame(int beats_per_line, int lines, int gap_max = 0);
    for (int y = 0; y < lines; y++)
      send_line(y, beats_per_line, y == 0, 1'b1, gap_max);
  endtask

  // random isolated stripes on a zero-mean field
  function automatic void random_stripes(int width, int spacing, int amplitude);
    for (int c = $urandom_range(spacing - 1, 0); c < width; c += spacing) begin
      int value = $urandom_range(2 * amplitude, 0) - amplitude;
      column_pattern[c] = value;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // status and quiet points
  // ---------------------------------------------------------------------------

  task automatic wait_drained();
    while (expected.size() > 0 || have_accept || pass_active || clear_active)
      tick();
  endtask

  task automatic check_status(string where);
    bit [31:0] status;
    bit [31:0] frames;
    bit [31:0] stalls;
    bit [31:0] drift;
    bit [31:0] id;
    int        keep[$];
    read_reg(ADDR_STATUS, status);
    read_reg(ADDR_FRAMES, frames);
    read_reg(ADDR_STALLS, stalls);
    read_reg(ADDR_DRIFT, drift);
    read_reg(ADDR_ID, id);
    foreach (cand[i])
      if (status === cand[i].status_word() && frames === cand[i].frames &&
          drift === 32'(cand[i].drift))
        keep.push_back(i);
    if (keep.size() == 0)
      fail($sformatf("%s: STATUS %h FRAMES %0d DRIFT %0d, model STATUS %h FRAMES %0d DRIFT %0d",
                     where, status, frames, $signed(drift), cand[0].status_word(), cand[0].frames,
                     cand[0].drift));
    else
      keep_candidates(keep);
    if (stalls < stall_exact || stalls > stall_exact + stall_uncertain)
      fail($sformatf("%s: STALLS %0d, expected %0d to %0d", where, stalls, stall_exact,
                     stall_exact + stall_uncertain));
  endtask

  task automatic quiet_check(string where);
    source_idle();
    wait_drained();
    repeat (24) tick();
    check_status(where);
  endtask

  task automatic clear_errors();
    write_reg(ADDR_STATUS, 32'h7, 4'h1);
  endtask

  task automatic pulse_core_reset();
    tick();
    rst_n <= 1'b0;
    repeat (16) tick();
    rst_n <= 1'b1;
    tick();
  endtask

  task automatic pulse_axil_reset();
    atick();
    s_axil_aresetn <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    repeat (8) atick();
    s_axil_aresetn <= 1'b1;
  endtask

  // measurement frame over 64 lines on a flat field: every column's applied
  // offsets must add up to o - d exactly
  task automatic measure_frame(int beats_per_line, output real mean_out[COLUMNS]);
    int width = beats_per_line * 8;
    int want[COLUMNS];
    wait_drained();
    for (int c = 0; c < width; c++)
      want[c] = shadow[REG_CONTROL][0] ? cand[0].offset[c] - cand[0].drift : 0;
    capture_clear();
    capture_on = 1'b1;
    send_frame(beats_per_line, 64);
    source_idle();
    wait_drained();
    capture_on = 1'b0;
    for (int c = 0; c < width; c++) begin
      if (capture_column[c] != want[c])
        fail($sformatf("column %0d: applied offsets over 64 lines add up to %0d DN, expected %0d",
                       c, capture_column[c], want[c]));
      mean_out[c] = real'(capture_out[c]) / 64.0;
    end
  endtask

  // stripe left in the output: a column's mean against its own colour's far columns
  function automatic real stripe_left(real mean_out[COLUMNS], int width, int column, int exclude[$]);
    real total = 0.0;
    int  count = 0;
    for (int c = column % 2; c < width; c += 2) begin
      bit skip = 1'b0;
      foreach (exclude[i])
        if (c >= exclude[i] - 6 && c <= exclude[i] + 6)
          skip = 1'b1;
      if (!skip) begin
        total += mean_out[c];
        count++;
      end
    end
    return mean_out[column] - total / count;
  endfunction

  // ---------------------------------------------------------------------------
  // runs
  // ---------------------------------------------------------------------------

  // sustained frames with zero horizontal blanking, the throughput and latency figures
  task automatic test_workload();
    int  width32 = 32;
    int  height = 16;
    int  beats_per_line = width32 * 4;
    real throughput;
    set_geometry(width32, height);
    // a column sees 12 centre rows a frame, 6 at 4 lanes
    set_estimator(8, 1, 8 / BEAT_STEPS, 5);
    base_level = 2000;
    noise_amp = 24;
    foreach (column_pattern[c])
      column_pattern[c] = int'($urandom_range(24, 0)) - 12;
    column_pattern[100] += 40;
    column_pattern[515] -= 30;
    settle();
    total_frame_beats = 0;
    total_frame_cycles = 0;
    for (int f = 0; f < 5; f++) begin
      send_frame(beats_per_line, height);
      // the next first beat comes exactly B + 96 cycles after the close, 2B + 96 at 4 lanes
      source_idle(beats_per_line * BEAT_STEPS + 95);
    end
    quiet_check("workload");
    if (cand[0].frames != 5)
      fail($sformatf("workload: %0d blends, expected 5", cand[0].frames));
    throughput = real'(total_frame_beats * 8) / (real'(total_frame_cycles) * period_ns);
    $display("FIGURE throughput_gpixel_s %.2f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (total_frame_cycles != total_frame_beats)
      fail($sformatf("workload: %0d beats took %0d cycles inside frames", total_frame_beats,
                     total_frame_cycles));
  endtask

  // Stripe left after a number of blends with the gain at its cap K = 1/2
  // and a leak l = 2^-LEAK. Per spatial mode w of the same-colour columns a
  // blend takes the error e = p - o to (1 - l - K (1 - cos w)) e + l p, so e
  // settles at l / (l + K (1 - cos w)) of the pattern: the leak holds back
  // what the high-pass passes weakly. Summed over the modes of an isolated
  // stripe that is sqrt(l / (l + 2 K)), 17 % at the centre. While the
  // residual is clipped the centre moves by only K CLIP / 4 DN a blend, so
  // those first blends are counted out. The residual is floored to 1/4 DN,
  // which the loop passes with a gain below one: 0.25 DN more.
  function automatic real stripe_bound(real stripe, int blends, int distance, real extra);
    real gain = 0.5;
    real leak = 1.0 / 32.0;
    real clip_dn = 2.0;
    real total = 0.0;
    int  linear = blends;
    if (stripe > clip_dn)
      linear -= int'($ceil((stripe - clip_dn) / (gain * clip_dn)));
    for (int i = 0; i < 1024; i++) begin
      real w = 2.0 * 3.14159265358979 * real'(i) / 1024.0;
      real settled = leak / (leak + gain * (1.0 - $cos(w)));
      real rate = 1.0 - leak - gain * (1.0 - $cos(w));
      total += (settled + (1.0 - settled) * (rate ** linear)) * $cos(real'(distance) * w);
    end
    return stripe * total / 1024.0 + 0.25 + extra;
  endfunction

  task automatic learn_frames(int beats_per_line, int lines, int count);
    for (int f = 0; f < count; f++) begin
      send_frame(beats_per_line, lines);
      source_idle(beats_per_line + 96 + $urandom_range(40, 0));
    end
  endtask

  task automatic test_stripes();
    int  blends = 24;
    int  width = 128;
    int  stripe_column;
    int  stripes[$];
    real mean_out[COLUMNS];
    real left;
    real bound;
    // R well below P n keeps K at its cap: P stays above 2 Q = 32 and n >= 12
    set_geometry(4, 12 * BEAT_STEPS + 4);
    set_setting(REG_NOISE_R, 256);
    set_estimator(8, 1, 8, 5);
    settle();

    // one isolated 8 DN stripe on a flat field
    clear_field();
    stripe_column = $urandom_range(100, 20);
    column_pattern[stripe_column] = 8;
    learn_frames(16, 12 * BEAT_STEPS + 4, blends);
    set_geometry(4, 64);
    settle();
    measure_frame(16, mean_out);
    stripes.push_back(stripe_column);
    bound = stripe_bound(8.0, blends, 0, 0.0);
    left = stripe_left(mean_out, width, stripe_column, stripes);
    $display("stripe at column %0d: %.3f DN left after %0d blends, bound %.3f DN",
             stripe_column, left, blends, bound);
    if (left > bound || left < -bound)
      fail($sformatf("stripe at column %0d leaves %.3f DN, bound %.3f DN", stripe_column, left, bound));
    bound = stripe_bound(8.0, blends, 1, 0.0);
    for (int side = -2; side <= 2; side += 4) begin
      real neighbour = stripe_left(mean_out, width, stripe_column + side, stripes);
      $display("column %0d beside it: %.3f DN, bound %.3f DN", stripe_column + side, neighbour, bound);
      if (neighbour > bound || neighbour < -bound)
        fail($sformatf("column %0d beside the stripe shows %.3f DN, bound %.3f DN",
                       stripe_column + side, neighbour, bound));
    end
    quiet_check("isolated stripe");

    // Random stripes 16 columns apart, with noise. A stripe's tail falls by
    // about 0.7 a same-colour column, so the others add well under 0.25 DN;
    // the noise of +-1 DN, averaged over 28 rows and the loop, is allowed
    // another 0.25 DN.
    pulse_core_reset();
    wait_drained();
    clear_field();
    noise_amp = 1;
    // kept 12 columns from the ends, where the mirrored neighbour would pair a stripe with its image
    random_stripes(width - 12, 16, 8);
    for (int c = 0; c < 12; c++)
      column_pattern[c] = 0;
    set_geometry(4, 28 * BEAT_STEPS + 4);
    settle();
    learn_frames(16, 28 * BEAT_STEPS + 4, blends);
    noise_amp = 0;
    set_geometry(4, 64);
    settle();
    measure_frame(16, mean_out);
    stripes.delete();
    for (int c = 0; c < width; c++)
      if (column_pattern[c] != 0)
        stripes.push_back(c);
    foreach (stripes[i]) begin
      int  column = stripes[i];
      real magnitude = real'((column_pattern[column] < 0) ? -column_pattern[column] : column_pattern[column]);
      left = stripe_left(mean_out, width, column, stripes);
      if (column_pattern[column] < 0)
        left = -left;
      bound = stripe_bound(magnitude, blends, 0, 0.5);
      $display("stripe of %0d DN at column %0d: %.3f DN left, bound %.3f DN", column_pattern[column],
               column, left, bound);
      if (left > bound || left < -0.5)
        fail($sformatf("stripe of %0d DN at column %0d leaves %.3f DN, bound %.3f DN",
                       column_pattern[column], column, left, bound));
    end
    quiet_check("random column pattern");
  endtask

  // both sides stall at random
  task automatic test_backpressure();
    int geometry[4] = '{2, 3, 4, 6};
    strict_ready = 1'b0;
    random_mready = 1'b1;
    set_setting(REG_NOISE_R, 512);
    set_estimator(8, 1, 4, 5);
    clear_field();
    noise_amp = 3;
    random_stripes(8 * 4 * 6, 6, 8);
    for (int f = 0; f < 8; f++) begin
      int width32 = geometry[$urandom_range(3, 0)];
      int height = $urandom_range(10, 6);
      int blank = $urandom_range(2, 0);
      source_idle();
      set_geometry(width32, height);
      settle();
      mready_percent = (f % 3 == 0) ? 30 : 70;
      send_frame(width32 * 4, height, 3);
      // the next frame may come at once, while its pass runs
      if (blank == 0 && f < 7) begin
        send_frame(width32 * 4, height, 2);
        f++;
      end
      source_idle(blank == 1 ? 20 : 300);
    end
    quiet_check("random stalls");

    // output held off long enough to fill the FIFO
    set_geometry(4, 8);
    settle();
    fork
      send_frame(16, 8);
      begin
        random_mready = 1'b0;
        m_axis_tready <= 1'b0;
        repeat (200) tick();
        random_mready = 1'b1;
      end
    join
    quiet_check("output held off");
    output_full_sweep();
    reset_with_output_held();
  endtask

  // The output FIFO is filled seven times, each time with its oldest stored
  // beat one entry further round. Eight beats against a held output fill it
  // and leave it where it started, two beats move it on by one. While it sits
  // full the pins carry random data, which must never reach a stored beat.
  // The hold ends after a fixed time, so a smaller FIFO only weakens the test.
  task automatic output_full_sweep();
    int beats = 16;
    int lines = 6;
    int sent = 0;
    random_mready = 1'b0;
    m_axis_tready <= 1'b1;
    set_geometry(4, lines);
    settle();
    wait_drained();
    for (int burst = 0; burst < 14; burst++) begin
      int size = (burst % 2 == 0) ? 8 : 2;
      source_idle();
      wait_drained();
      m_axis_tready <= 1'b0;
      fork
        begin
          for (int k = 0; k < size; k++) begin
            send_beat(make_beat(sent / beats, sent % beats), sent == 0, sent % beats == beats - 1);
            sent++;
          end
          source_idle();
        end
        begin
          repeat (24) tick();
          m_axis_tready <= 1'b1;
        end
      join
    end
    while (sent < beats * lines) begin
      send_beat(make_beat(sent / beats, sent % beats), 1'b0, sent % beats == beats - 1);
      sent++;
    end
    quiet_check("output FIFO filled at every entry");
  endtask

  // rst_n while the output is held with beats stored
  task automatic reset_with_output_held();
    random_mready = 1'b0;
    m_axis_tready <= 1'b0;
    for (int b = 0; b < 6; b++)
      send_beat(make_beat(0, b), b == 0, 1'b0);
    source_idle(6);
    pulse_core_reset();
    m_axis_tready <= 1'b1;
    wait_drained();
    set_geometry(2, 6);
    settle();
    send_frame(8, 6);
    send_frame(8, 6);
    quiet_check("frames after a reset with the output held");
  endtask

  // 64 x 6 frames with no vertical blanking, clamped geometry, and one 8,192-column frame
  task automatic test_minimum();
    set_geometry(1, 3);
    set_setting(REG_NOISE_R, 64);
    set_estimator(8, 1, 1, 3);
    clear_field();
    base_level = 900;
    noise_amp = 2;
    column_pattern[5] = 6;
    column_pattern[40] = -5;
    column_pattern[63] = 4;
    column_pattern[0] = -3;
    settle();
    for (int f = 0; f < 12; f++)
      send_frame(8, 6);
    quiet_check("64 x 6 back to back");

    set_geometry(0, 0);
    settle();
    for (int f = 0; f < 3; f++)
      send_frame(8, 6);
    quiet_check("geometry below its range");

    set_geometry(2, 6);
    settle();
    for (int f = 0; f < 3; f++)
      send_frame(8, 6);
    quiet_check("64 x 6 as written");

    // WIDTH32 above 256 is taken as 256
    set_geometry(300, 6);
    random_stripes(COLUMNS, 64, 6);
    settle();
    send_frame(1024, 6);
    source_idle();
    begin
      bit [31:0] status;
      while (!pass_active)
        tick();
      repeat (200) tick();
      read_reg(ADDR_STATUS, status);
      if (status[10:8] != 3'b010)
        fail($sformatf("STATUS %h during a 1,024-beat pass, expected PASS alone", status));
    end
    send_frame(1024, 6);
    quiet_check("8,192 columns");
    set_geometry(2, 6);
    settle();
    send_frame(8, 6);
    quiet_check("back to 64 columns");
  endtask

  // frame errors, status bits and write-one-to-clear
  task automatic test_errors();
    int beats = 8;
    int height = 8;
    set_geometry(2, height);
    set_setting(REG_NOISE_R, 64);
    set_estimator(8, 1, 1, 4);
    clear_field();
    base_level = 1500;
    random_stripes(64, 5, 7);
    noise_amp = 1;
    settle();

    send_frame(beats, height);
    quiet_check("good frame");

    // pause inside a frame
    for (int y = 0; y < 4; y++)
      send_line(y, beats, y == 0, 1'b1);
    quiet_check("inside a frame");
    for (int y = 4; y < height; y++)
      send_line(y, beats, 1'b0, 1'b1);
    quiet_check("frame finished after a pause");

    // tlast at the wrong column
    for (int y = 0; y < height; y++)
      send_line(y, (y == 2) ? 3 : beats, y == 0, 1'b1);
    quiet_check("early tlast");
    write_reg(ADDR_STATUS, 32'h7, 4'h0);
    quiet_check("write-one-to-clear without byte 0");
    clear_errors();
    quiet_check("errors cleared");

    // a frame whose first beat also ends its line
    send_line(0, 1, 1'b1, 1'b1);
    for (int y = 1; y < height; y++)
      send_line(y, beats, 1'b0, 1'b1);
    quiet_check("tuser and tlast on one beat");
    clear_errors();

    // missing tlast: the block's lines run one behind, it closes inside the next frame
    for (int y = 0; y < height; y++)
      send_line(y, beats, y == 0, y != 3);
    send_frame(beats, height);
    quiet_check("missing tlast");
    write_reg(ADDR_STATUS, 32'h1);
    quiet_check("width error cleared alone");
    clear_errors();
    send_frame(beats, height);
    quiet_check("good frame after the errors");

    // tuser inside a frame
    for (int y = 0; y < height; y++)
      send_line(y, beats, y == 0 || y == 4, 1'b1);
    quiet_check("tuser inside a frame");
    write_reg(ADDR_STATUS, 32'h2);
    quiet_check("start error cleared");

    // more lines than configured: the frame closes and blends, the rest is outside
    send_frame(beats, height + 4);
    quiet_check("frame taller than configured");
    clear_errors();

    // geometry change between frames
    set_geometry(4, 6);
    settle();
    send_frame(16, 6);
    send_frame(16, 6);
    quiet_check("wider frame");
    set_geometry(2, height);
    settle();
    send_frame(beats, height);
    quiet_check("back to 64 columns");

    // stream picked up in the middle of a frame
    for (int y = 3; y < height; y++)
      send_line(y, beats, 1'b0, 1'b1);
    quiet_check("stream picked up mid-frame");

    // Missing tlast on a line that ends 1,032 beats on: the counter wraps at
    // 1,024, so its tlast lands on beat 7 again and only the missing one is an error.
    for (int y = 0; y < height; y++)
      send_line(y, (y == 2) ? 1032 : beats, y == 0, 1'b1);
    quiet_check("missing tlast over a wrap");
    clear_errors();

    // a line without tlast past 8,192 columns: the beat counter wraps at 1,024
    send_line(0, 1100, 1'b0, 1'b1);
    quiet_check("beat counter wrap");
    clear_errors();
    send_frame(beats, height);
    quiet_check("good frame at the end");
  endtask

  // the source runs frames until told to stop; hold keeps it between frames
  bit stop_source = 1'b0;
  bit hold_source = 1'b0;
  bit source_running = 1'b0;
  int source_beats_per_line = 16;
  int source_lines = 16;
  int source_blank = 150;
  int source_blank_random = 0;

  task automatic source_loop();
    source_running = 1'b1;
    while (!stop_source) begin
      if (hold_source) begin
        source_idle(1);
        continue;
      end
      send_frame(source_beats_per_line, source_lines);
      source_idle(source_blank + $urandom_range(source_blank_random, 0));
    end
    source_running = 1'b0;
  endtask

  task automatic stop_source_loop();
    stop_source = 1'b1;
    while (source_running)
      tick();
    stop_source = 1'b0;
  endtask

  // read status registers during rst_n: all reset values
  task automatic read_during_core_reset(longint reset_start);
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    bit [11:0] addresses[4] = '{ADDR_STATUS, ADDR_FRAMES, ADDR_DRIFT, ADDR_STALLS};
    for (int i = 0; i < 2; i++) begin
      bit [11:0] address = addresses[$urandom_range(3, 0)];
      while (cycle < reset_start + 6)
        tick();
      axil_read(address, value, resp, done);
      if (read_handshake_cycle > reset_start + 16) begin
        $display("note: read of %h fell after rst_n, not judged", address);
      end else if (address == ADDR_STATUS ? (value & 32'h0000_0607) != 0 : value != 0) begin
        fail($sformatf("read of %h during rst_n returned %h", address, value));
      end
    end
  endtask

  task automatic core_reset_with_reads();
    longint start;
    tick();
    start = cycle;
    fork
      pulse_core_reset();
      read_during_core_reset(start);
    join
  endtask

  task automatic check_clearing_bit();
    bit [31:0] status;
    while (cycle < core_release_edge + 100)
      tick();
    read_reg(ADDR_STATUS, status);
    if (status[10:8] != 3'b001 || status[2:0] != 0)
      fail($sformatf("STATUS %h during the clear, expected CLEARING alone", status));
  endtask

  // rst_n alone in mid-traffic, at its minimum length
  task automatic test_reset_core();
    bit [31:0] value;
    set_geometry(4, 16);
    // P0 = 300 against R = 8,000 puts the first blends below the gain cap
    set_setting(REG_NOISE_R, 8000);
    set_estimator(8, 1, 4, 4);
    set_gate(60, 16);
    set_setting(REG_VAR_P0, 300);
    clear_field();
    base_level = 1200;
    noise_amp = 1;
    random_stripes(128, 3, 6);
    settle();
    for (int f = 0; f < 3; f++) begin
      send_frame(16, 16);
      source_idle(150);
    end
    quiet_check("before the resets");

    source_beats_per_line = 16;
    source_lines = 16;
    source_blank = 140;
    source_blank_random = 20;
    fork
      source_loop();
    join_none

    // inside a frame
    while (!(cand[0].in_frame && cand[0].line == 5))
      tick();
    repeat ($urandom_range(12, 0)) tick();
    core_reset_with_reads();
    check_clearing_bit();
    while (clear_active)
      tick();

    // inside a pass
    repeat (2) begin
      while (!pass_active)
        tick();
      repeat ($urandom_range(20, 2)) tick();
      core_reset_with_reads();
      while (clear_active)
        tick();
    end

    // inside the clear
    while (!pass_active)
      tick();
    core_reset_with_reads();
    while (cycle < core_release_edge + 40 + $urandom_range(100, 0))
      tick();
    core_reset_with_reads();
    check_clearing_bit();
    while (clear_active)
      tick();

    repeat (3) begin
      while (!pass_active)
        tick();
      while (pass_active)
        tick();
    end
    stop_source_loop();
    quiet_check("after the resets");

    // the settings are untouched
    for (int i = 0; i < SETTINGS; i++)
      read_reg(12'(i * 4), value);

    // idle, no traffic
    core_reset_with_reads();
    wait_drained();
    send_frame(16, 16);
    quiet_check("frame after an idle reset");
  endtask

  // s_axil_aresetn alone in mid-traffic, at its minimum length
  task automatic test_reset_axil();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    set_geometry(4, 24);
    set_setting(REG_CONTROL, 1);
    set_gate(30, 24);
    set_setting(REG_FULL_SCALE, 15000);
    set_estimator(6, 1, 4, 3);
    set_setting(REG_NOISE_R, 300);
    set_setting(REG_PROCESS_Q, 20);
    clear_field();
    base_level = 2500;
    noise_amp = 2;
    random_stripes(128, 4, 7);
    settle();
    for (int f = 0; f < 2; f++) begin
      send_frame(16, 24);
      source_idle(150);
    end
    quiet_check("estimation off");

    source_beats_per_line = 16;
    source_lines = 24;
    source_blank = 150;
    source_blank_random = 0;
    fork
      source_loop();
    join_none

    // a write and a read left pending across the reset
    while (!(cand[0].in_frame && cand[0].line == 4))
      tick();
    atick();
    s_axil_rready <= 1'b0;
    fork
      axil_read(12'(REG_GATE * 4), value, resp, done);
    join_none
    while (!read_outstanding)
      atick();
    s_axil_awaddr <= 12'(REG_GATE * 4);
    s_axil_wdata <= 32'h0012_0040;
    s_axil_wstrb <= 4'hF;
    s_axil_awvalid <= 1'b1;
    repeat (3) atick();
    pulse_axil_reset();
    s_axil_rready <= 1'b1;
    // a write offered in the first cycle after the reset
    write_reg(12'(REG_GEOMETRY * 4), {2'b0, 14'd24, 7'b0, 9'd4});
    for (int i = 0; i < SETTINGS; i++)
      read_reg(12'(i * 4), value);

    // inside a pass, with a read offered in the first cycle after
    repeat (2) begin
      while (!pass_active)
        tick();
      while (pass_active)
        tick();
    end
    while (!pass_active)
      tick();
    repeat ($urandom_range(8, 2)) tick();
    pulse_axil_reset();
    read_reg(ADDR_ID, value);
    set_geometry(4, 24);
    set_setting(REG_CONTROL, 1);
    repeat (3) begin
      while (!pass_active)
        tick();
      while (pass_active)
        tick();
    end
    stop_source_loop();
    quiet_check("after the resets");
  endtask

  // random legal settings for a small frame
  task automatic random_settings(output int width32, output int height);
    width32 = $urandom_range(1, 0) ? 2 : 4;
    height = $urandom_range(10, 6);
    set_geometry(width32, height);
    set_setting(REG_CONTROL, $urandom_range(3, 1));
    set_gate($urandom_range(200, 20), $urandom_range(32, 8));
    set_setting(REG_FULL_SCALE, $urandom_range(16383, 12000));
    set_estimator($urandom_range(8, 1), $urandom_range(2, 1), $urandom_range(4, 1), $urandom_range(6, 0));
    set_setting(REG_NOISE_R, $urandom_range(2000, 16));
    set_setting(REG_PROCESS_Q, $urandom_range(64, 0));
  endtask

  // both resets together from random points, in each phase of a clock-crossing transfer
  task automatic test_reset_both();
    int width32;
    int height;
    clear_field();
    base_level = 1800;
    noise_amp = 2;
    random_stripes(128, 5, 8);
    for (int i = 0; i < 12; i++) begin
      bit [31:0] value;
      int        phase = i % 4;
      random_settings(width32, height);
      set_setting(REG_VAR_P0, $urandom_range(65535, 1000));
      settle();
      source_beats_per_line = width32 * 4;
      source_lines = height;
      source_blank = $urandom_range(1, 0) ? 0 : 150;
      source_blank_random = 40;
      hold_source = 1'b0;
      fork
        source_loop();
      join_none
      repeat ($urandom_range(400, 50)) tick();

      // align the reset to a setting write or a status read, or to nothing
      if (i < 4) begin
        fork
          begin
            bit [1:0] resp;
            bit       done;
            axil_write(12'(REG_GATE * 4), $urandom(), 4'hF, resp, done);
          end
        join_none
        while (write_handshake_cycle < cycle - 2)
          tick();
        while (cycle < write_handshake_cycle + phase)
          tick();
      end else if (i < 8) begin
        fork
          begin
            bit [1:0] resp;
            bit       done;
            axil_read(ADDR_FRAMES, value, resp, done);
          end
        join_none
        while (read_handshake_cycle < cycle - 2)
          tick();
        while (cycle < read_handshake_cycle + phase)
          tick();
      end
      hold_source = 1'b1;
      rst_n <= 1'b0;
      s_axil_aresetn <= 1'b0;
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      fork
        begin
          repeat (16) tick();
          rst_n <= 1'b1;
        end
        begin
          repeat (8) atick();
          s_axil_aresetn <= 1'b1;
        end
      join
      // a geometry write offered in the first cycle after; the clear outlasts it
      set_geometry(width32, height);
      stop_source_loop();
      hold_source = 1'b0;
      wait_drained();
      random_settings(width32, height);
      settle();
      send_frame(width32 * 4, height);
      send_frame(width32 * 4, height);
      quiet_check($sformatf("both resets, case %0d", i));
    end
  endtask

  // ---------------------------------------------------------------------------
  // register interface
  // ---------------------------------------------------------------------------

  task automatic write_split(bit [11:0] address, bit [31:0] data, bit address_first, int delay);
    s_axil_awaddr <= address;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    if (address_first)
      s_axil_awvalid <= 1'b1;
    else
      s_axil_wvalid <= 1'b1;
    repeat (delay) atick();
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    do
      atick();
    while (write_handshake_cycle != cycle);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    do
      atick();
    while (b_fire_cycle != cycle);
  endtask

  // write-one-to-clear against the edge that sets the bit
  int write_delay = -1;

  task automatic w1c_trial(int bit_index, int offset, output int result, output int actual);
    longint    base;
    bit [31:0] status;
    bit [1:0]  resp;
    bit        done;
    if (bit_index != 2)
      send_line(0, 8, 1'b1, 1'b1);
    source_idle();
    while (expected.size() > 0 || have_accept)
      tick();
    atick();
    base = cycle;
    fork
      begin
        while (cycle < base + 8)
          tick();
        axil_write(ADDR_STATUS, 32'(1 << bit_index), 4'h1, resp, done);
      end
      begin
        while (cycle < base + 8 + write_delay + offset - 1)
          tick();
        case (bit_index)
          0: send_beat(make_beat(1, 0), 1'b0, 1'b1);
          1: send_beat(make_beat(1, 0), 1'b1, 1'b0);
          default: send_beat(make_beat(0, 3), 1'b0, 1'b0);
        endcase
        source_idle();
      end
    join
    actual = int'(source_last_accept - write_handshake_cycle);
    if (bit_index == 1)
      for (int b = 1; b < 8; b++)
        send_beat(make_beat(1, b), 1'b0, b == 7);
    if (bit_index != 2)
      for (int y = 2; y < 6; y++)
        send_line(y, 8, 1'b0, 1'b1);
    source_idle();
    wait_drained();
    repeat (24) tick();
    read_reg(ADDR_STATUS, status);
    result = status[bit_index];
    foreach (cand[i])
      case (bit_index)
        0: cand[i].width_error = result[0];
        1: cand[i].start_error = result[0];
        default: cand[i].outside_error = result[0];
      endcase
    w1c_to_model = 1'b1;
    clear_errors();
    w1c_to_model = 1'b0;
    quiet_check("after a write-one-to-clear trial");
  endtask

  task automatic w1c_sweeps();
    int transition[3];
    longint base;
    // handshake delay of a write offered to an idle slave
    atick();
    base = cycle;
    while (cycle < base + 8)
      tick();
    write_reg(ADDR_STATUS, 32'h0);
    write_delay = int'(write_handshake_cycle - (base + 8));
    $display("write handshake %0d clk cycles after the request", write_delay);
    w1c_to_model = 1'b0;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      int results[int];
      int previous = -1;
      int steps = 0;
      for (int offset = -4; offset <= 10; offset++) begin
        int result;
        int actual;
        w1c_trial(bit_index, offset, result, actual);
        $display("STATUS bit %0d set %0d cycles after the clearing write's handshake: reads %0d",
                 bit_index, actual, result);
        results[actual] = result;
      end
      transition[bit_index] = 1000;
      for (int k = -20; k <= 20; k++) begin
        if (!results.exists(k))
          continue;
        if (previous == 1 && results[k] == 0)
          fail($sformatf("STATUS bit %0d: a later set was cleared by an earlier write (offset %0d)",
                         bit_index, k));
        if (previous != results[k]) begin
          steps++;
          if (results[k] == 1 && transition[bit_index] == 1000)
            transition[bit_index] = k;
        end
        previous = results[k];
      end
      if (transition[bit_index] == 1000 || steps != 2)
        fail($sformatf("STATUS bit %0d: no single change from cleared to set over the sweep", bit_index));
      $display("STATUS bit %0d stays set when set %0d or more clk cycles after the clearing write",
               bit_index, transition[bit_index]);
    end
    w1c_to_model = 1'b1;
    if (transition[0] != transition[1] || transition[1] != transition[2])
      fail($sformatf("error bits differ in when a clear meets a set: %0d %0d %0d",
                     transition[0], transition[1], transition[2]));
  endtask

  // OUTSIDE_ERROR is set on every edge of a run of beats in idle, so a clear
  // landing on any of them must leave the bit set
  task automatic w1c_continuous();
    bit     done_stream = 1'b0;
    longint stream_end = 0;
    fork
      begin
        for (int n = 0; n < 400; n++)
          send_beat(make_beat(n / 8, n % 8), 1'b0, n % 8 == 7);
        source_idle();
        stream_end = cycle;
        done_stream = 1'b1;
      end
      begin
        repeat (4) atick();
        for (int n = 0; n < 16; n++) begin
          bit [31:0] status;
          clear_errors();
          repeat (n % 4) atick();
          read_reg(ADDR_STATUS, status);
          if (done_stream)
            fail("bench: the stream ended before the reads");
          else if (!status[2])
            fail($sformatf("OUTSIDE_ERROR read clear while set on every cycle (read %0d)", n));
        end
      end
    join
    quiet_check("continuous outside beats");
    clear_errors();
  endtask

  // setting writes around a start of frame: old or new, never a mixture
  task automatic start_of_frame_sweeps();
    int      latency;
    longint  base;
    bit [31:0] old_value;
    bit [31:0] new_value;
    set_geometry(2, 6);
    set_setting(REG_NOISE_R, 64);
    set_estimator(8, 1, 1, 0);
    set_setting(REG_CONTROL, 3);
    clear_field();
    base_level = 1000;
    column_pattern[9] = 8;
    column_pattern[30] = -6;
    column_pattern[47] = 5;
    settle();
    for (int f = 0; f < 3; f++)
      send_frame(8, 6);
    quiet_check("before the start-of-frame sweep");

    // write request to response
    atick();
    base = cycle;
    set_setting(REG_CONTROL, 3);
    latency = int'(last_bvalid_rise - base);
    settle();
    $display("write response rises %0d clk cycles after the request", latency);

    for (int index = 0; index < 2; index++) begin
      int register_index = index == 0 ? REG_CONTROL : REG_ESTIMATOR;
      if (index == 0) begin
        old_value = 32'h1;
        new_value = 32'h2;
      end else begin
        old_value = {4'd0, 2'b0, 10'd1, 4'b0, 4'd1, 4'b0, 4'd8};
        new_value = {4'd6, 2'b0, 10'd3, 4'b0, 4'd2, 4'b0, 4'd2};
        set_setting(REG_CONTROL, 3);
      end
      for (int k = -7; k <= 2; k++) begin
        longint start_edge;
        if (k > latency - 2)
          continue;
        set_setting(register_index, old_value);
        settle();
        wait_drained();
        atick();
        base = cycle;
        start_edge = base + latency - k;
        fork
          set_setting(register_index, new_value);
          begin
            while (cycle < start_edge - 1)
              tick();
            send_frame(8, 6);
            source_idle();
          end
        join
        $display("register %0d: response %0d clk cycles from the start of frame, %0d candidates",
                 register_index, last_bvalid_rise - last_start_edge, cand.size());
        wait_drained();
        set_setting(register_index, old_value);
        if (index == 0)
          set_setting(REG_CONTROL, 3);
        settle();
        send_frame(8, 6);
        quiet_check($sformatf("setting write %0d cycles from a start of frame", k));
        if (cand.size() > 1) begin
          send_frame(8, 6);
          quiet_check("second frame after the start-of-frame write");
        end
      end
    end
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [1:0]  resp;
    bit        done;
    bit [11:0] unmapped[$] = '{12'h020, 12'h024, 12'h03C, 12'h054, 12'h058, 12'h100, 12'h800, 12'hFFC};

    // reset values
    for (int i = 0; i < SETTINGS; i++)
      read_reg(12'(i * 4), value);
    check_status("reset values");

    // fields, byte enables and the ignored low address bits
    for (int n = 0; n < 40; n++) begin
      int index = $urandom_range(SETTINGS - 1, 0);
      write_reg(12'(index * 4 + $urandom_range(3, 0)), $urandom(), 4'($urandom_range(15, 0)));
      read_reg(12'(index * 4 + $urandom_range(3, 0)), value);
    end

    // unmapped addresses and read-only registers
    repeat (4) begin
      int index;
      do
        index = $urandom_range(1023, 0);
      while (index < 8 || (index >= 16 && index <= 20));
      unmapped.push_back(12'(index * 4));
    end
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], $urandom(), 4'hF, resp, done);
      if (resp != 2)
        fail($sformatf("write to unmapped %h answered %0d", unmapped[i], resp));
      axil_read(unmapped[i], value, resp, done);
    end
    for (int i = 0; i < SETTINGS; i++)
      read_reg(12'(i * 4), value);
    restore_defaults(2, 6);
    send_frame(8, 6);
    quiet_check("a frame before the read-only writes");
    write_reg(ADDR_FRAMES, $urandom());
    write_reg(ADDR_STALLS, $urandom());
    write_reg(ADDR_DRIFT, $urandom());
    write_reg(ADDR_ID, $urandom());
    write_reg(ADDR_STATUS, 32'hFFFF_FFF8);
    quiet_check("read-only writes");

    // address or data first
    write_split(12'(REG_PROCESS_Q * 4), 32'd21, 1'b1, 4);
    write_split(12'(REG_PROCESS_Q * 4), 32'd22, 1'b0, 3);
    read_reg(12'(REG_PROCESS_Q * 4), value);

    // a second write offered while the response waits
    s_axil_bready <= 1'b0;
    fork
      axil_write(12'(REG_NOISE_R * 4), 32'd1000, 4'hF, resp, done);
    join_none
    while (!write_outstanding)
      atick();
    repeat (3) atick();
    s_axil_bready <= 1'b1;
    while (write_outstanding)
      atick();
    read_reg(12'(REG_NOISE_R * 4), value);

    // random bready and rready
    random_axil_ready = 1'b1;
    for (int n = 0; n < 30; n++) begin
      int index = $urandom_range(SETTINGS - 1, 2);
      write_reg(12'(index * 4), $urandom());
      read_reg(12'($urandom_range(SETTINGS - 1, 0) * 4), value);
    end
    random_axil_ready = 1'b0;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;

    // reads and writes side by side, some on one register in one edge
    fork
      for (int n = 0; n < 40; n++)
        write_reg(12'($urandom_range(SETTINGS - 1, 2) * 4), $urandom());
      for (int n = 0; n < 40; n++)
        read_reg(12'($urandom_range(SETTINGS - 1, 2) * 4), value);
    join
    for (int delay = 0; delay < 4; delay++)
      for (int order = 0; order < 2; order++)
        fork
          begin
            if (order == 0)
              repeat (delay) atick();
            write_reg(12'(REG_PROCESS_Q * 4), $urandom());
          end
          begin
            if (order == 1)
              repeat (delay) atick();
            read_reg(12'(REG_PROCESS_Q * 4), value);
          end
        join
    $display("a read and a write met on one register in one edge %0d times", same_edge_meetings);
    if (same_edge_meetings == 0)
      fail("no read and write met on one register in one edge");

    restore_defaults(2, 6);
    clear_field();
    base_level = 1000;
    w1c_sweeps();
    w1c_continuous();
    start_of_frame_sweeps();
  endtask

  // ---------------------------------------------------------------------------
  // tall frames, clipped fields and end columns
  // ---------------------------------------------------------------------------

  function automatic bit offsets_equal(int held[COLUMNS], int width);
    for (int c = 0; c < width; c++)
      if (cand[0].offset[c] - cand[0].drift != held[c])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_tall();
    int held[COLUMNS];
    int plateau_start[4] = '{8, 18, 36, 46};
    int height = 1100 * BEAT_STEPS;
    real learned;
    real bound;
    set_geometry(2, height);
    set_setting(REG_NOISE_R, 64);
    set_estimator(8, 1, 16, 5);
    clear_field();
    base_level = 1000;
    // column 10 only early, column 20 only after its counts are frozen
    row_stripes.push_back('{10, 8, 0, 400 * BEAT_STEPS - 1});
    row_stripes.push_back('{20, -8, 600 * BEAT_STEPS, height});
    // column 30 fills its low count first, column 40 its high count
    row_stripes.push_back('{30, -8, 0, 800 * BEAT_STEPS - 1});
    row_stripes.push_back('{40, 8, 700 * BEAT_STEPS, height});
    column_pattern[0] = 5;
    settle();
    send_frame(8, height);
    quiet_check("tall frame, stride 1");
    $display("stride 1: column 10 offset %0d, column 20 offset %0d (1/64 DN)",
             cand[0].offset[10], cand[0].offset[20]);
    $display("stride 1: column 30 offset %0d, column 40 offset %0d (1/64 DN)",
             cand[0].offset[30], cand[0].offset[40]);
    if (cand[0].offset[20] - cand[0].drift < -8)
      fail("column 20 learned a stripe that arrived after its statistics froze");
    if (cand[0].offset[40] - cand[0].drift > 8)
      fail("column 40 learned a stripe that arrived after its statistics froze");

    // a stride of 3 line pairs leaves the counts below saturation
    set_estimator(8, 3, 16, 5);
    row_stripes.delete();
    row_stripes.push_back('{20, -8, 0, height});
    // a stripe that changes from line to line makes the choice of rows visible
    wobble_period = 32;
    wobble_phase = 26;
    settle();
    send_frame(8, height);
    quiet_check("tall frame, stride 3");
    if (cand[0].offset[20] - cand[0].drift > -48)
      fail("column 20 did not learn its stripe at stride 3");

    // At a stride of 12 line pairs only centre rows 24, 25, 48 and 49 of 56
    // lines are used, so a stripe in lines 6 to 11 must leave column 36 alone
    set_geometry(2, 56);
    set_estimator(8, 12, 1, 5);
    clear_field();
    row_stripes.push_back('{36, 16, 6, 11});
    settle();
    send_frame(8, 56);
    send_frame(8, 56);
    quiet_check("tall frame, stride 12");

    // overexposed and black frames hold the offsets
    set_geometry(2, 16);
    set_setting(REG_FULL_SCALE, 4000);
    set_estimator(8, 1, 4, 5);
    settle();
    for (int f = 0; f < 3; f++) begin
      for (int c = 0; c < 64; c++)
        held[c] = cand[0].offset[c] - cand[0].drift;
      flat_value = (f == 0) ? 4095 : (f == 1) ? 4000 : 0;
      send_frame(8, 16);
      quiet_check("clipped frame");
      if (!offsets_equal(held, 64))
        fail($sformatf("offsets moved in a frame of samples at %0d", flat_value));
    end
    set_setting(REG_FULL_SCALE, 16383);
    flat_value = 16383;
    settle();
    for (int c = 0; c < 64; c++)
      held[c] = cand[0].offset[c] - cand[0].drift;
    send_frame(8, 16);
    quiet_check("saturated frame");
    if (!offsets_equal(held, 64))
      fail("offsets moved in a frame at 16,383");

    // stripes in both end columns
    pulse_core_reset();
    wait_drained();
    clear_field();
    column_pattern[0] = 8;
    column_pattern[63] = -8;
    noise_amp = 0;
    learn_frames(8, 16, 24);
    quiet_check("end columns");
    bound = stripe_bound(8.0, 24, 0, 0.0);
    for (int side = 0; side < 2; side++) begin
      int  column = side ? 63 : 0;
      real far = 0.0;
      // against the far columns of the same colour, whose mean the loop cannot see
      for (int c = 16 + side; c < 48; c += 2)
        far += real'(cand[0].offset[c]) / 64.0 / 16.0;
      learned = real'(cand[0].offset[column]) / 64.0 - far;
      $display("column %0d: %.3f DN learned of %0d DN", column, learned, column_pattern[column]);
      if (learned - real'(column_pattern[column]) > bound || real'(column_pattern[column]) - learned > bound)
        fail($sformatf("end column %0d learned %.3f DN of a %0d DN stripe", column, learned,
                       column_pattern[column]));
    end

    // Gradients equal to the threshold are rejected, one below are taken.
    // Columns 12 and 28 step up from line 8 (on odd lines only in the third
    // frame, which only the middle-row gradient sees); their neighbours
    // wobble from line to line so that every rejected row moves the mean.
    set_gate(40, 8);
    set_estimator(8, 1, 1, 5);
    settle();
    for (int step = 20; step >= 19; step--) begin
      clear_field();
      for (int c = 4; c < 64; c += 16)
        column_pattern[c] = step;
      send_frame(8, 16);
      for (int odd = 0; odd < 2; odd++) begin
        clear_field();
        vstep_period = 16;
        vstep_phase = 12;
        vstep_row = 8;
        vstep = step;
        vstep_odd_rows = odd;
        wobble_period = 16;
        wobble_phase = 14;
        send_frame(8, 16);
      end
      quiet_check($sformatf("gradients of %0d DN against a threshold of 20 DN", step));
    end

    // Gradients of 140 DN are rejected like any above the threshold, even
    // though 140 less 128 is below it. At a stride of 4 line pairs only centre
    // rows 8 and 9 of 16 lines are used. Each frame puts one such gradient,
    // of one sign and one direction, alone into the window of row 8 at every
    // column, and row 9 is rejected in any case, so the offsets must be held.
    // The last frame does the same along the line with four plateaus, whose
    // edges reach every lane with both signs and both neighbours.
    set_estimator(8, 4, 1, 5);
    settle();
    for (int shape = 0; shape < 7; shape++) begin
      for (int c = 0; c < 64; c++)
        held[c] = cand[0].offset[c] - cand[0].drift;
      clear_field();
      for (int c = 0; c < COLUMNS; c++)
        column_pattern[c] = (c % 4 < 2) ? 3 : -3;
      case (shape)
        0: begin
          row_level[6] = 140;
          row_level[11] = 140;
        end
        1: begin
          row_level[6] = -140;
          row_level[11] = 140;
        end
        2: row_level[10] = 140;
        3: row_level[10] = -140;
        4: row_level[9] = 140;
        5: row_level[9] = -140;
        default:
          foreach (plateau_start[i])
            for (int c = plateau_start[i]; c < plateau_start[i] + 4; c++)
              column_pattern[c] += 140;
      endcase
      send_frame(8, 16);
      source_idle(2);
      if (shape < 6 && !offsets_equal(held, 64))
        fail($sformatf("bench: a residual was taken from frame %0d of the 140 DN gradients", shape));
    end
    quiet_check("gradients of 140 DN against a threshold of 20 DN");
    set_estimator(8, 1, 1, 5);

    // a sample at full scale in line 5 rejects centre rows 3 to 7 of its column
    set_gate(16383, 16);
    settle();
    clear_field();
    row_stripes.push_back('{28, 16383, 5, 5});
    wobble_period = 32;
    wobble_phase = 30;
    send_frame(8, 16);
    quiet_check("full-scale sample in the window");

    // out-of-range settings: CLIP 0 and 15, STRIDE 0
    restore_defaults(2, 16);
    set_setting(REG_NOISE_R, 64);
    clear_field();
    random_stripes(64, 5, 8);
    wobble_period = 8;
    wobble_phase = 3;
    for (int k = 0; k < 3; k++) begin
      set_estimator(k == 0 ? 0 : k == 1 ? 15 : 6, k == 2 ? 0 : 1, 1, 5);
      settle();
      send_frame(8, 16);
    end
    quiet_check("settings out of range");

    // One accepted row a frame: a step from line 5 rejects centre row 3.
    // N_MIN 0 is taken as 1, and with Q = R = 65,535 the variance must stop
    // at 65,535 for the second blend to keep K at 1/2.
    set_geometry(2, 6);
    set_setting(REG_NOISE_R, 65535);
    set_setting(REG_PROCESS_Q, 65535);
    set_estimator(8, 1, 0, 5);
    clear_field();
    random_stripes(64, 4, 8);
    vstep_period = 1;
    vstep_row = 5;
    vstep = 400;
    settle();
    for (int f = 0; f < 3; f++)
      send_frame(8, 6);
    quiet_check("one row a frame");
  endtask

  // ---------------------------------------------------------------------------
  // dither and leak
  // ---------------------------------------------------------------------------

  task automatic test_dither();
    real mean_out[COLUMNS];
    real fraction;
    real bound;
    real numerator;
    real denominator;
    real pi = 3.14159265358979;

    // A period-4 pattern of 1 DN gives a residual of exactly +-4 at CLIP 4 and
    // a first blend at K = 1/2 of exactly +-32, that is a +-0.5 DN set with
    // zero drift.
    set_geometry(2, 8);
    set_setting(REG_NOISE_R, 1);
    set_estimator(4, 1, 1, 0);
    clear_field();
    for (int c = 0; c < 64; c++)
      column_pattern[c] = (c % 4 < 2) ? 1 : 0;
    settle();
    send_frame(8, 8);
    quiet_check("half-DN set learned");
    for (int c = 0; c < 64; c++)
      if (cand[0].offset[c] != ((c % 4 < 2) ? 32 : -32))
        fail($sformatf("bench: column %0d offset %0d, the half-DN set was not formed", c, cand[0].offset[c]));
    if (cand[0].drift != 0)
      fail("bench: the half-DN set has a drift");

    // Each column sees every threshold once in 64 lines, and each line sees
    // thresholds t >= 32 exactly where y + c is odd, so the rounding errors of
    // +-0.5 DN cancel along every line: no line-mean shift at all.
    set_setting(REG_CONTROL, 1);
    set_geometry(2, 64);
    clear_field();
    settle();
    for (int f = 0; f < 2; f++) begin
      measure_frame(8, mean_out);
      for (int y = 0; y < 64; y++)
        if (capture_line[y] != 0)
          fail($sformatf("line %0d: applied offsets of the half-DN set add up to %0d DN", y, capture_line[y]));
    end
    quiet_check("half-DN set measured");

    // smooth shading against the leak
    pulse_core_reset();
    wait_drained();
    restore_defaults(8, 8);
    set_setting(REG_NOISE_R, 64);
    set_estimator(8, 1, 4, 5);
    clear_field();
    for (int c = 0; c < 256; c++)
      shading[c] = int'(200.0 * $sin(2.0 * pi * real'(c) / 128.0));
    settle();
    for (int f = 0; f < 40; f++) begin
      send_frame(32, 8);
      source_idle(140);
    end
    quiet_check("shading");
    numerator = 0.0;
    denominator = 0.0;
    for (int c = 0; c < 256; c++) begin
      numerator += real'(cand[0].offset[c] - cand[0].drift) / 64.0 * real'(shading[c]);
      denominator += real'(shading[c]) * real'(shading[c]);
    end
    fraction = numerator / denominator;
    // At K = 1/2 a blend feeds 0.0024 of the shading in and the leak takes
    // 1/32 out, so the share learned after N blends is at most
    // 0.0024 / (0.0024 + 1/32) (1 - (1 - 0.0024 - 1/32)^N), about 7 % when
    // settled. A quarter-DN residual floor adds at most 0.125 DN a blend,
    // held by the same loop.
    begin
      real feed = 0.5 * (1.0 - $cos(2.0 * pi * 2.0 / 128.0));
      real leak = 1.0 / 32.0;
      real settle_share = 1.0 - ((1.0 - feed - leak) ** 40);
      bound = (feed / (feed + leak) + 0.125 / 200.0 / (feed + leak)) * settle_share;
    end
    $display("shading: %.2f %% learned after 40 blends, bound %.2f %%", 100.0 * fraction, 100.0 * bound);
    if (fraction > bound || fraction < 0.0)
      fail($sformatf("shading learned %.2f %%, bound %.2f %%", 100.0 * fraction, 100.0 * bound));

    // the 64-line exactness for the learned smooth set
    set_setting(REG_CONTROL, 1);
    set_geometry(8, 64);
    clear_field();
    settle();
    measure_frame(32, mean_out);
    quiet_check("shading set measured");
  endtask

  // ---------------------------------------------------------------------------
  // beat selection of the estimator
  // ---------------------------------------------------------------------------

  // Every column of the width must have accepted residuals from even and from
  // odd rows, so from both of its colours, in the frame that just closed.
  task automatic check_colours(string where, int width);
    int missing = 0;
    for (int c = 0; c < width; c++)
      if (cand[0].colour_count[0][c] == 0 || cand[0].colour_count[1][c] == 0) begin
        if (missing < 4)
          fail($sformatf("%s: column %0d took %0d residuals from even rows and %0d from odd rows",
                         where, c, cand[0].colour_count[0][c], cand[0].colour_count[1][c]));
        missing++;
      end
    if (missing > 0)
      fail($sformatf("%s: %0d of %0d columns without both colours", where, missing, width));
  endtask

  task automatic lanes_frames(string where, int width32, int height, int count, int gap_max);
    int beats_per_line = width32 * 4;
    set_geometry(width32, height);
    settle();
    for (int f = 0; f < count; f++) begin
      send_frame(beats_per_line, height, gap_max);
      source_idle(beats_per_line * BEAT_STEPS + 96);
      if (cand[0].in_frame)
        fail($sformatf("bench: %s frame %0d did not close", where, f));
      check_colours($sformatf("%s, frame %0d", where, f), width32 * 32);
    end
    quiet_check(where);
  endtask

  // At 4 lanes a centre row takes every other beat, odd and even beats in
  // turn from one selected pair to the next. With no horizontal blanking the
  // last beat of an odd pair and beat 0 of the even pair after it arrive on
  // consecutive edges. The frames learn a column pattern that differs between
  // the two colours, so a column that misses some rows ends with other offsets
  // than the model's and the next frame's output shows it.
  task automatic test_lanes();
    int strides[3] = '{3, 2, 4};
    set_setting(REG_NOISE_R, 64);
    clear_field();
    base_level = 1500;
    noise_amp = 3;
    foreach (column_pattern[c]) begin
      column_pattern[c] = int'($urandom_range(12, 0)) - 6;
      colour_pattern[c] = int'($urandom_range(12, 0)) - 6;
    end

    // stride 1 with no horizontal blanking, at the smallest width and a wider one
    set_estimator(8, 1, 4, 5);
    lanes_frames("stride 1, no blanking, 64 columns", 2, 16, 3, 0);
    lanes_frames("stride 1, no blanking, 256 columns", 8, 16, 3, 0);
    $display("FIGURE pair_crossings_back_to_back %0d", taken_back_to_back);
    $display("FIGURE pass_overhead_cycles %0d", pass_extra_max);
    if (taken_back_to_back == 0)
      fail("bench: no taken beats of consecutive lines arrived on consecutive edges");

    // gaps of up to two cycles between beats
    lanes_frames("stride 1, gaps", 3, 16, 2, 2);

    // A stride of 4 selects only even pairs; counting selected pairs still
    // alternates the beats. Stride 3 selects odd and even pairs in turn.
    foreach (strides[i]) begin
      set_estimator(8, strides[i], 2, 5);
      lanes_frames($sformatf("stride %0d", strides[i]), 2, 40, 2, 0);
    end
    set_estimator(8, 1, 4, 5);
  endtask

  // ---------------------------------------------------------------------------
  // random settings, scenes and stalls
  // ---------------------------------------------------------------------------

  function automatic int pick_wide(int limit);
    case ($urandom_range(3, 0))
      0: return $urandom_range(15, 0);
      1: return $urandom_range(255, 0);
      2: return $urandom_range(limit, 0);
      default: return limit;
    endcase
  endfunction

  task automatic random_scene();
    clear_field();
    base_level = $urandom_range(15000, 60);
    noise_amp = $urandom_range(3, 0) == 0 ? $urandom_range(60, 10) : $urandom_range(4, 0);
    random_stripes(256, $urandom_range(12, 3), $urandom_range(12, 2));
    if ($urandom_range(1, 0)) begin
      edge_column = $urandom_range(250, 4);
      edge_row = $urandom_range(12, 2);
      edge_step = int'($urandom_range(800, 0)) - 400;
    end
    speckle_per_mille = $urandom_range(2, 0) == 0 ? $urandom_range(20, 1) : 0;
  endtask

  task automatic test_random();
    int widths[5] = '{2, 3, 4, 5, 8};
    for (int f = 0; f < 60; f++) begin
      int width32 = widths[$urandom_range(4, 0)];
      int height = $urandom_range(14, 6);
      if (f == 30) begin
        quiet_check("strict half");
        strict_ready = 1'b0;
        random_mready = 1'b1;
        set_setting(REG_VAR_P0, $urandom_range(65535, 0));
        settle();
        pulse_core_reset();
        wait_drained();
      end
      if (f % 3 == 0) begin
        source_idle();
        wait_drained();
        set_geometry(width32, height);
        set_setting(REG_CONTROL, $urandom_range(4, 0) == 0 ? $urandom_range(3, 0) : 3);
        set_gate(pick_wide(16383), pick_wide(255));
        set_setting(REG_FULL_SCALE, $urandom_range(3, 0) == 0 ? $urandom_range(16383, 0) : 16383);
        set_estimator(pick_wide(15) % 16, $urandom_range(3, 0) == 0 ? pick_wide(15) % 16 : 1,
                      $urandom_range(1, 0) ? $urandom_range(12, 0) : pick_wide(1023), pick_wide(15) % 16);
        set_setting(REG_NOISE_R, pick_wide(65535));
        set_setting(REG_PROCESS_Q, pick_wide(65535));
        random_scene();
        settle();
        source_beats_per_line = width32 * 4;
        source_lines = height;
      end
      mready_percent = $urandom_range(90, 40);
      send_frame(source_beats_per_line, source_lines, $urandom_range(1, 0) ? 0 : 2);
      if ($urandom_range(2, 0) != 0)
        source_idle($urandom_range(300, 0));
      if (f % 6 == 5)
        quiet_check($sformatf("random frame %0d", f));
    end
  endtask

  // ---------------------------------------------------------------------------
  // main
  // ---------------------------------------------------------------------------

  task automatic power_up();
    repeat (24) tick();
    atick();
    rst_n <= 1'b1;
    s_axil_aresetn <= 1'b1;
    source_idle();
    tick();
    wait_drained();
  endtask

  task automatic finish_run();
    stop_source = 1'b1;
    source_idle();
    random_mready = 1'b0;
    m_axis_tready <= 1'b1;
    random_axil_ready = 1'b0;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    wait_drained();
    repeat (30) tick();
    check_status("end of run");
    if (cand.size() != 1)
      $display("note: %0d candidates left open at the end", cand.size());
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    fpn_model first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < SETTINGS; i++)
      shadow[i] = setting_default(i);
    first = new(LANES);
    cand.push_back(first);
    clear_field();
    case (test_name)
      "workload":     cycle_limit = 40000;
      "tall":         cycle_limit = 60000 * BEAT_STEPS;
      "lanes":        cycle_limit = 60000;
      default:        cycle_limit = 80000;
    endcase
    $display("test %s, seed %0d, clk period %.4f ns, %0d lanes", test_name, seed, period_ns, LANES);
    power_up();
    case (test_name)
      "workload":     test_workload();
      "stripes":      test_stripes();
      "backpressure": test_backpressure();
      "minimum":      test_minimum();
      "errors":       test_errors();
      "reset_core":   test_reset_core();
      "reset_axil":   test_reset_axil();
      "reset_both":   test_reset_both();
      "registers":    test_registers();
      "tall":         test_tall();
      "dither":       test_dither();
      "random":       test_random();
      "lanes":        test_lanes();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
