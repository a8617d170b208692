// Window output gather

module tdec_row_gather #(
  parameter int WINDOWS = 4,
  parameter int WIDTH = 8
) (
  input  logic                         clk,
  input  logic                         out_valid,
  input  logic                         out_half,
  input  logic [WINDOWS-1:0][WIDTH-1:0] out_data,
  output logic                         row_valid,
  output logic [3:0][WIDTH-1:0]        row_data
);

  if (WINDOWS == 4) begin : g_direct

    assign row_valid = out_valid;
    assign row_data = out_data;

  end else begin : g_pair

    logic [1:0][WIDTH-1:0] held;

    // Hold ranges 0 and 1 for the row write with ranges 2 and 3, so that every row is written once with
    // all four lanes.
    always_ff @(posedge clk) begin
      if (out_valid && !out_half) begin
        held <= out_data;
      end
    end

    assign row_valid = out_valid && out_half;
    assign row_data = {out_data, held};

  end

endmodule
