// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_bresp;
  wire  [1:0]  s_axil_rresp;
  wire m_axis_tvalid, m_axis_tlast, s_axis_tready, stat_busy, stat_frame_start;
  wire s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;

  int lengths [CHAINS];
  int longest;
  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int seed;

  tdec dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axil_clk         (axil_clk),
    .axil_rst_n       (1'b1),
    .s_axis_tdata     (64'd0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tlast     (1'b0),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (1'b0),
    .stat_busy        (stat_busy),
    .stat_frame_start (stat_frame_start),
    .s_axil_awaddr    (8'd0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (1'b0),
    .s_axil_araddr    (8'd0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks run at the shift period with aligned rising edges
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) axil_clk = ~axil_clk;

  initial begin
    // Read the expected chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int length;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    cycles = longest + 200;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops are longer than this testbench holds", longest);
      $finish;
    end
    $display("Shifting %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    // Drive a random pattern on the falling edge, sample on the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          // Each SDFH stage inverts, so a chain of odd length inverts
          bit expected;
          expected = sent[chain][cycle - lengths[chain]] ^ (lengths[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3) begin
              $display("Chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain][cycle] = $urandom(seed) & 1;
        seed = seed + 1;
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 256 == 0) begin
        $display("Cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("Chain %0d: length %0d, %0d bits checked, %0d wrong", chain, lengths[chain], checked[chain], errors[chain]);
        if (errors[chain] > 0 || checked[chain] == 0) begin
          failed++;
        end
      end
      if (failed > 0) begin
        $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN PASS: %0d chains", CHAINS);
      end
    end
    $finish;
  end

endmodule
