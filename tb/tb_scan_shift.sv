// Scan shift of a dasyure_fpn netlist with stitched chains

`timescale 1ps/100fs

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam int AXIL_CHAIN = 7;
  localparam time SHIFT_PERIOD = 10ns;
  localparam int FLUSH_EXTRA = 64;

  // ports
  // The resets stay released. They are synchronous, and every flop loads SI while scan_en is high.
  logic         clk = 1'b0;
  logic         s_axil_aclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         s_axil_aresetn = 1'b1;
  logic [111:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [111:0] m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b1;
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

  // expected chains, from the netlist trace
  int  chain_length [CHAINS];
  bit  chain_invert [CHAINS];

  // every bit shifted into each chain, and the edges it has seen
  bit  shifted [CHAINS][$];
  int  edges [CHAINS];
  int  compared [CHAINS];
  int  mismatches [CHAINS];
  int  total_mismatches = 0;

  function automatic bit on_axil_clock(int chain);
    return chain == AXIL_CHAIN;
  endfunction

  // Every chain is compared at the middle of every shift cycle, also when
  // its clock is stopped, so a chain that moves without its own clock fails.
  task automatic compare_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      bit known;
      known = edges[chain] >= chain_length[chain];
      expected = known ? shifted[chain][edges[chain] - chain_length[chain]] ^ chain_invert[chain] : 1'bx;
      if (known ? scan_out[chain] !== expected : !$isunknown(scan_out[chain])) begin
        mismatches[chain]++;
        total_mismatches++;
        if (mismatches[chain] <= 5) begin
          $display("FAIL chain %0d after %0d edges: scan_out=%b, expected %b", chain, edges[chain],
                   scan_out[chain], expected);
        end
      end
      if (known) begin
        compared[chain]++;
      end
    end
  endtask

  // shift cycles on the chosen clocks
  task automatic shift(int cycles, bit run_core, bit run_axil);
    repeat (cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_axil_clock(chain) ? run_axil : run_core) begin
          scan_in[chain] = 1'($urandom);
        end
      end
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_axil_clock(chain) ? run_axil : run_core) begin
          shifted[chain].push_back(scan_in[chain]);
          edges[chain]++;
        end
      end
      clk = run_core;
      s_axil_aclk = run_axil;
      #(SHIFT_PERIOD / 2);
      compare_chains();
      clk = 1'b0;
      s_axil_aclk = 1'b0;
      #(SHIFT_PERIOD / 4);
    end
  endtask

  initial begin
    int core_longest;
    int missing;

    core_longest = 0;
    missing = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), chain_invert[chain]) ||
          chain_length[chain] < 1) begin
        $display("FAIL chain %0d has no length or inversion plusarg", chain);
        missing++;
      end
      if (!on_axil_clock(chain) && chain_length[chain] > core_longest) begin
        core_longest = chain_length[chain];
      end
    end
    if (missing != 0) begin
      $error("scan shift: %0d chains without plusargs", missing);
      $display("FAIL scan shift");
      $finish;
    end

    // both clocks from an unknown start, then each clock alone
    shift((core_longest > chain_length[AXIL_CHAIN] ? core_longest : chain_length[AXIL_CHAIN]) + FLUSH_EXTRA,
          1'b1, 1'b1);
    shift(core_longest + FLUSH_EXTRA, 1'b1, 1'b0);
    shift(chain_length[AXIL_CHAIN] + FLUSH_EXTRA, 1'b0, 1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d %s, %0d edges, %0d bits compared, %0d mismatches",
               chain, chain_length[chain], chain_invert[chain] ? "inverted" : "true", edges[chain],
               compared[chain], mismatches[chain]);
    end
    if (total_mismatches != 0) begin
      $error("scan shift: %0d mismatches", total_mismatches);
      $display("FAIL scan shift");
    end else begin
      $display("PASS scan shift");
    end
    $finish;
  end

endmodule
