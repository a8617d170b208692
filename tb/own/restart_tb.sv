// Restart after an output stall, measured around the bench
//
// A frame that reaches its iteration-5 outer pass while the previous frame's
// output is stalled waits there. This wrapper prints, for each such wait, the
// edge at which the pass starts, the edge that accepted the stalled frame's
// last output beat, and the edges from the start to the fall of DECODING.
// It measures and judges nothing; scripts/restart_record.py reads its lines.

`timescale 1ns/1ps

module restart_tb;

  tdec_tb bench ();

  localparam logic [2:0] PHASE_HOLD = 3'd4;

  longint edge_count = 0;
  longint last_beat_edge = -1;
  longint restart_edge = -1;
  logic decoding_before = 1'b0;

  // Each block runs at a rising edge of clk and reads the values from
  // before it, since the design's registers change after the active region
  always @(posedge bench.clk) begin
    edge_count++;
    if (bench.m_axis_tvalid && bench.m_axis_tready && bench.m_axis_tlast)
      last_beat_edge = edge_count;
    if (bench.dut.u_seq.phase == PHASE_HOLD && bench.dut.u_seq.begin_pass) begin
      restart_edge = edge_count;
      $display("RESTART start edge %0d, last output beat accepted at edge %0d", restart_edge, last_beat_edge);
    end
    // DECODING read low now and high before fell at the previous edge
    if (decoding_before && !bench.dut.u_seq.decoding && restart_edge >= 0) begin
      $display("RESTART decoding fell at edge %0d, %0d edges after the start", edge_count - 1,
               edge_count - 1 - restart_edge);
      restart_edge = -1;
    end
    decoding_before = bench.dut.u_seq.decoding;
  end

endmodule
