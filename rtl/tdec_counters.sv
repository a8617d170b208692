// Core frame counters

module tdec_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear_request,
  input  logic        frame_stored,
  input  logic        frame_error,
  input  logic        frame_sent,
  input  logic [15:0] frame_status,

  output logic [31:0] frames_in,
  output logic [31:0] frames_out,
  output logic [31:0] framing_errors,
  output logic [31:0] disagree_frames,
  output logic [15:0] last_status,
  output logic        clear_change
);

  logic clear_seen;
  logic clear;

  // Act once on each clear pulse. The follower is never reset, so a reset of
  // either domain alone cannot turn a held or dropped pulse into a new edge.
  always_ff @(posedge clk) begin
    clear_seen <= clear_request;
  end

  assign clear = clear_request && !clear_seen;

  // Open the clock gate on either edge
  // The follower is clocked only through the gate, so the request's fall must
  // open it as well as its rise.
  assign clear_change = clear_request != clear_seen;

  // Count the frame events, the clear winning
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      frames_in <= '0;
      frames_out <= '0;
      framing_errors <= '0;
      disagree_frames <= '0;
      last_status <= '0;
    end else begin
      if (frame_stored) begin
        frames_in <= frames_in + 1'b1;
      end
      if (frame_stored && frame_error) begin
        framing_errors <= framing_errors + 1'b1;
      end
      if (frame_sent) begin
        frames_out <= frames_out + 1'b1;
        last_status <= frame_status;
      end
      if (frame_sent && !frame_status[11]) begin
        disagree_frames <= disagree_frames + 1'b1;
      end
    end
  end

endmodule
