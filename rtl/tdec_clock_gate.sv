// Clock gate wrapper

module tdec_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic reset_hold;
  logic open;

  // Open the gate during reset so that every flop behind it sees reset edges.
  // The reset term is registered because rst_n's port budget counts from the
  // registers' mean clock arrival, while this gate sits at the clock root.
  // Every reset lasts two cycles or more, so the flops behind the gate still
  // see at least one edge with rst_n low.
  always_ff @(posedge clk) begin
    reset_hold <= !rst_n;
  end

  assign open = enable || reset_hold;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
