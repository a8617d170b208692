// Activity dump around the bench

`timescale 1ns/1ps

module activity_tb;

  tdec_tb bench ();

  // Dump the design's switching activity, since the bench writes no files
  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) begin
      file = "activity.saif";
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
