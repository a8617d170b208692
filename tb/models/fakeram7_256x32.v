// 256x32 SRAM simulation model

// Simulation model only. A write replaces the stored word, and the read data
// goes unknown after any edge with chip enable low.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] memory [0:255];
  integer    row;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      // Corrupt everything on an unknown control
      if ((ce_in === 1'bx) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 256; row = row + 1) begin
          memory[row] <= 32'bx;
        end
        rd_out <= 32'bx;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
