// AXI4-Lite register block

module tdec_regs #(
  parameter int WINDOWS = 2
) (
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        core_open,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [4:0]  status,
  input  logic [31:0] frames_in,
  input  logic [31:0] frames_out,
  input  logic [31:0] framing_errors,
  input  logic [31:0] disagree_frames,
  input  logic [15:0] last_status,
  output logic        clear_request
);

  localparam logic [31:0] IDENTITY = 32'h5444_4543;
  localparam logic [31:0] CONFIGURATION = {16'd1024, 8'd6, 8'(WINDOWS)};

  logic        core_running;
  logic        write_ready;
  logic        write_accept;
  logic        write_response;
  logic        read_accept;
  logic        read_response;
  logic [31:0] read_value;

  // Gate the handshakes with the resets. Taking axil_rst_n straight to the
  // outputs keeps them low for the whole reset, as the port timing allows.
  assign s_axil_awready = write_ready && core_running && axil_rst_n;
  assign s_axil_wready = s_axil_awready;
  assign s_axil_bvalid = write_response && axil_rst_n;
  assign s_axil_arready = !read_response && core_running && axil_rst_n;
  assign s_axil_rvalid = read_response && axil_rst_n;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Follow the core reset
  // The ready outputs must come from axil_clk flops to meet the port budget,
  // so the core's state is sampled here. core_open falls with rst_n and rises
  // once the core logic is out of reset.
  always_ff @(posedge axil_clk) begin
    core_running <= core_open;
  end

  // Accept a write one cycle after address and data are both offered
  assign write_accept = s_axil_awready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      write_ready <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_accept && !write_response;
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (s_axil_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // Pulse the clear for one register cycle
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= write_accept && s_axil_awaddr[7:2] == 6'h08 && s_axil_wstrb[0] && s_axil_wdata[0];
    end
  end

  // Read the register map
  always_comb begin
    case (s_axil_araddr[7:2])
      6'h00: read_value = IDENTITY;
      6'h01: read_value = CONFIGURATION;
      6'h02: read_value = {27'd0, status};
      6'h03: read_value = frames_in;
      6'h04: read_value = frames_out;
      6'h05: read_value = framing_errors;
      6'h06: read_value = disagree_frames;
      6'h07: read_value = {16'd0, last_status};
      default: read_value = '0;
    endcase
  end

  assign read_accept = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      read_response <= 1'b0;
    end else if (read_accept) begin
      read_response <= 1'b1;
    end else if (s_axil_rready) begin
      read_response <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
