// Four-state check of a dasyure_fpn netlist: control outputs known after reset

`timescale 1ps/100fs

module tb_fourstate;

  localparam time CLK_PERIOD = 689.6ps;
  localparam time AXIL_PERIOD = 2 * CLK_PERIOD;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 512;

  // ports, every input at a known value from time 0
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

  // clocks, edge-aligned
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(AXIL_PERIOD / 2) s_axil_aclk = ~s_axil_aclk;

  // resets at their minimum lengths, released on a falling edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (AXIL_RESET_CYCLES) @(posedge s_axil_aclk);
    @(negedge s_axil_aclk);
    s_axil_aresetn = 1'b1;
  end

  // checks, sampled mid-cycle once both resets are released
  int unsigned unknown_count = 0;
  int unsigned core_samples = 0;
  int unsigned axil_samples = 0;
  bit tready_seen = 1'b0;
  int unsigned unknown_at_start = 0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("FAIL %s is %b at %0t", name, value, $realtime);
      end
    end
  endtask

  task automatic expect_known_with(string name, logic qualifier, logic [127:0] value);
    if (qualifier === 1'b1 && $isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("FAIL %s has unknown bits while its valid is high at %0t", name, $realtime);
      end
    end
  endtask

  // The check proves nothing unless the netlist starts unknown.
  initial begin
    $timeformat(-12, 1, " ps", 0);
    #(CLK_PERIOD / 4);
    unknown_at_start = $isunknown(s_axis_tready) + $isunknown(m_axis_tvalid) + $isunknown(m_axis_tuser)
                     + $isunknown(m_axis_tlast) + $isunknown(s_axil_awready) + $isunknown(s_axil_wready)
                     + $isunknown(s_axil_bvalid) + $isunknown(s_axil_arready) + $isunknown(s_axil_rvalid);
  end

  always @(negedge clk) begin
    if (rst_n && s_axil_aresetn) begin
      core_samples++;
      expect_known("s_axis_tready", s_axis_tready);
      expect_known("m_axis_tvalid", m_axis_tvalid);
      expect_known("m_axis_tuser", m_axis_tuser);
      expect_known("m_axis_tlast", m_axis_tlast);
      expect_known_with("m_axis_tdata", m_axis_tvalid, 128'(m_axis_tdata));
      if (s_axis_tready === 1'b1) begin
        tready_seen = 1'b1;
      end
    end
  end

  always @(negedge s_axil_aclk) begin
    if (rst_n && s_axil_aresetn) begin
      axil_samples++;
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known_with("s_axil_bresp", s_axil_bvalid, 128'(s_axil_bresp));
      expect_known_with("s_axil_rresp", s_axil_rvalid, 128'(s_axil_rresp));
      expect_known_with("s_axil_rdata", s_axil_rvalid, 128'(s_axil_rdata));
    end
  end

  // end of run
  initial begin
    wait (rst_n && s_axil_aresetn);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("fourstate: %0d of 9 control outputs unknown before the first clk edge",
             unknown_at_start);
    $display("fourstate: %0d clk and %0d s_axil_aclk samples after reset", core_samples, axil_samples);
    $display("fourstate: at the end s_axis_tready=%b m_axis_tvalid=%b awready=%b wready=%b arready=%b",
             s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_arready);
    $display("fourstate: unknown bits at the end, m_axis_tdata %0d, s_axil_rdata %0d (data, not checked)",
             count_unknown(128'(m_axis_tdata)), count_unknown(128'(s_axil_rdata)));
    if (!tready_seen) begin
      $display("fourstate: note s_axis_tready never rose within %0d cycles", CHECK_CYCLES);
    end

    if (unknown_at_start == 0) begin
      $display("FAIL fourstate: the netlist did not start unknown");
    end
    if (unknown_count != 0 || unknown_at_start == 0 || core_samples == 0 || axil_samples == 0) begin
      $error("fourstate: %0d unknown control samples", unknown_count);
      $display("FAIL fourstate");
    end else begin
      $display("PASS fourstate");
    end
    $finish;
  end

  function automatic int count_unknown(logic [127:0] value);
    int count = 0;
    for (int i = 0; i < 128; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

endmodule
