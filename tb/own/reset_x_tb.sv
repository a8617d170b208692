// Reset four-state testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD_NS = 2.0;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  wire  [15:0] scan_out;
  wire  [31:0] m_axis_tdata;
  wire  [15:0] m_axis_tuser;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_bresp;
  wire  [1:0]  s_axil_rresp;
  wire m_axis_tvalid, m_axis_tlast, s_axis_tready, stat_busy, stat_frame_start;
  wire s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid;

  tdec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axil_clk         (axil_clk),
    .axil_rst_n       (axil_rst_n),
    .s_axis_tdata     (64'd0),
    .s_axis_tvalid    (1'b0),
    .s_axis_tlast     (1'b0),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (1'b1),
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
    .s_axil_bready    (1'b1),
    .s_axil_araddr    (8'd0),
    .s_axil_arvalid   (1'b0),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (1'b1),
    .scan_en          (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // axil_clk rises on every second clk rising edge
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) axil_clk <= ~axil_clk;

  // Control outputs, one bit each
  wire [25:0] controls = {
    s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, stat_busy, stat_frame_start,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid
  };
  string names [26];

  initial begin
    int unknown;
    int first_bad;

    names[25] = "s_axis_tready";
    names[24] = "m_axis_tvalid";
    names[23] = "m_axis_tlast";
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      names[7 + bit_index] = $sformatf("m_axis_tuser[%0d]", bit_index);
    end
    names[6] = "stat_busy";
    names[5] = "stat_frame_start";
    names[4] = "s_axil_awready";
    names[3] = "s_axil_wready";
    names[2] = "s_axil_bvalid";
    names[1] = "s_axil_arready";
    names[0] = "s_axil_rvalid";

    // Hold both resets with the clocks running
    $display("Holding rst_n and axil_rst_n low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    while (axil_clk !== 1'b1) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("Resets released at %0t ps", $time);

    // Check every control output after reset
    unknown = 0;
    first_bad = -1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < 26; bit_index++) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (unknown < 10) begin
            $display("Cycle %0d after reset: %s is %b", cycle, names[bit_index], controls[bit_index]);
          end
          unknown++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      if (cycle % 16 == 0) begin
        $display("Cycle %0d after reset: controls %b", cycle, controls);
      end
    end

    if (unknown > 0) begin
      $display("RESET FAIL: %0d unknown control output samples in %0d cycles, first in cycle %0d", unknown, CHECK_CYCLES, first_bad);
    end else begin
      $display("RESET PASS: 26 control output bits known for %0d cycles", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
