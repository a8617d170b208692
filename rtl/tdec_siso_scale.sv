// Extrinsic scaling

module tdec_siso_scale (
  input  logic signed [11:0] zero_best,
  input  logic signed [11:0] one_best,
  output logic signed [7:0]  scaled
);

  logic signed [13:0] triple;
  logic signed [11:0] quarter;

  // Sum three times the difference in one carry-save tree, so that the subtraction and the scaling share
  // a cycle.
  assign triple = 14'(zero_best) + (14'(zero_best) <<< 1) - 14'(one_best) - (14'(one_best) <<< 1);
  assign quarter = 12'(triple >>> 2);

  // Saturate to 127
  always_comb begin
    if (quarter > 12'sd127) begin
      scaled = 8'sd127;
    end else if (quarter < -12'sd127) begin
      scaled = -8'sd127;
    end else begin
      scaled = 8'(quarter);
    end
  end

endmodule
