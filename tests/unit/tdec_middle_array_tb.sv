// Middle array unit bench

module tdec_middle_array_tb;

  timeunit 1ns;
  timeprecision 10ps;

  import tdec_unit_trace::*;

  localparam int STEPS = 512;
  parameter int WINDOWS = 4;
  localparam int RANGES = 4;
  localparam int HALVES = RANGES / WINDOWS;
  localparam int INPUT_DIGITS = 16;
  localparam int OUTPUT_DIGITS = 16;
  localparam int REPORT_LIMIT = 10;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     pass_start = 1'b0;
  logic                     first_pass = 1'b0;
  logic                     in_valid = 1'b0;
  logic                     in_half = 1'b0;
  logic [WINDOWS-1:0][7:0]  in_apri_m = '0;
  logic [WINDOWS-1:0][7:0]  in_apri_a = '0;
  logic                     out_valid;
  logic                     out_half;
  logic [8:0]               out_step;
  logic [WINDOWS-1:0][7:0]  out_ext_m;
  logic [WINDOWS-1:0][7:0]  out_ext_a;
  logic                     pass_done;

  trace_line_t              flags [$];
  trace_line_t              inputs [$];
  trace_line_t              outputs [$];
  int                       faults = 0;
  int                       mismatches = 0;
  int                       checked = 0;
  int                       current = 0;
  int                       seen [STEPS][2];
  logic                     previous_valid = 1'b0;
  logic                     previous_half = 1'b0;
  int                       previous_step = 0;

  always #0.5 clk = ~clk;

`include "tdec_unit_load.svh"

  tdec_middle_array #(
    .WINDOWS (WINDOWS)
  ) u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pass_start (pass_start),
    .first_pass (first_pass),
    .in_valid   (in_valid),
    .in_half    (in_half),
    .in_apri_m  (in_apri_m),
    .in_apri_a  (in_apri_a),
    .out_valid  (out_valid),
    .out_step   (out_step),
    .out_half   (out_half),
    .out_ext_m  (out_ext_m),
    .out_ext_a  (out_ext_a),
    .pass_done  (pass_done)
  );

  // Check every output step
  always @(posedge clk) begin
    if (rst_n && (^{out_valid, out_step, out_half, pass_done}) === 1'bx) begin
      $display("ERROR: unknown control output after reset");
      faults++;
    end
    if (out_valid && out_half && !(previous_valid && !previous_half && previous_step == int'(out_step))) begin
      $display("ERROR: pass %0d step %0d: the second half does not follow the first", current, out_step);
      faults++;
    end
    previous_valid = out_valid;
    previous_half = out_half;
    previous_step = int'(out_step);

    if (out_valid) begin
      trace_line_t expected;
      int line;
      line = current * STEPS + int'(out_step);
      expected = outputs[line];
      seen[out_step][out_half]++;
      for (int window = 0; window < WINDOWS; window++) begin
        logic [7:0] extrinsic_m;
        logic [7:0] extrinsic_a;
        int range;
        range = window + WINDOWS * int'(out_half);
        extrinsic_m = expected[(RANGES - 1 - range) * 16 + 8 +: 8];
        extrinsic_a = expected[(RANGES - 1 - range) * 16 +: 8];
        checked++;
        if (out_ext_m[window] !== extrinsic_m || out_ext_a[window] !== extrinsic_a) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("MISMATCH pass %0d range %0d step %0d: m %0d a %0d, expected %0d %0d", current, range,
                     out_step, $signed(out_ext_m[window]), $signed(out_ext_a[window]), $signed(extrinsic_m),
                     $signed(extrinsic_a));
          end
        end
      end
    end
  end

  initial begin
    string folder;
    int passes;
    int latency;
    int reference_latency;
    int missing;
    trace_line_t flag;

    // Load the traces
    if (!$value$plusargs("traces=%s", folder)) begin
      $display("ERROR: no +traces=FOLDER given");
      $fatal(1);
    end
    load_trace({folder, "/passes.hex"}, 1, 0);
    load_trace({folder, "/inputs.hex"}, INPUT_DIGITS, 1);
    load_trace({folder, "/outputs.hex"}, OUTPUT_DIGITS, 2);
    passes = flags.size();
    if (passes == 0 || inputs.size() != passes * STEPS || outputs.size() != passes * STEPS) begin
      $display("ERROR: %0d passes need %0d input and output lines, read %0d and %0d", passes, passes * STEPS,
               inputs.size(), outputs.size());
      faults++;
    end
    if (faults != 0) begin
      $display("FAILED: %0d faults in the traces", faults);
      $fatal(1);
    end
    $display("loaded %0d passes from %s", passes, folder);

    // Leave reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    reference_latency = -1;
    for (int pass = 0; pass < passes; pass++) begin
      current = pass;
      foreach (seen[step, half]) begin
        seen[step][half] = 0;
      end

      // Start the pass after a short gap
      repeat (pass % 3) @(negedge clk);
      flag = flags[pass];
      pass_start = 1'b1;
      first_pass = flag[0];
      @(negedge clk);
      pass_start = 1'b0;
      first_pass = ~flag[0];

      // Drive every step
      latency = 0;
      for (int step = 0; step < STEPS; step++) begin
        trace_line_t line;
        line = inputs[pass * STEPS + step];
        for (int half = 0; half < HALVES; half++) begin
          in_valid = 1'b1;
          in_half = 1'(half);
          for (int window = 0; window < WINDOWS; window++) begin
            int range;
            range = window + WINDOWS * half;
            in_apri_m[window] = line[(RANGES - 1 - range) * 16 + 8 +: 8];
            in_apri_a[window] = line[(RANGES - 1 - range) * 16 +: 8];
          end
          @(negedge clk);
        end
      end
      in_valid = 1'b0;
      in_half = 1'b0;
      in_apri_m = $random;
      in_apri_a = $random;

      // Wait for the end of the pass
      while (!pass_done && latency < 4 * STEPS * HALVES) begin
        @(negedge clk);
        latency++;
      end
      if (!pass_done) begin
        $display("ERROR: pass %0d: no pass_done", pass);
        faults++;
      end
      if (reference_latency < 0) begin
        reference_latency = latency;
      end else if (latency != reference_latency) begin
        $display("ERROR: pass %0d: pass_done %0d cycles after the last step, first pass %0d", pass, latency,
                 reference_latency);
        faults++;
      end

      missing = 0;
      foreach (seen[step, half]) begin
        if (seen[step][half] != (half < HALVES ? 1 : 0)) begin
          missing++;
        end
      end
      if (missing != 0) begin
        $display("ERROR: pass %0d: %0d steps not presented exactly once", pass, missing);
        faults++;
      end
      $display("pass %0d (%s): %0d outputs checked, %0d mismatches, done %0d cycles after the last step",
               pass, flag[0] ? "first" : "later", checked, mismatches, latency);
    end

    if (faults != 0 || mismatches != 0 || checked != passes * STEPS * RANGES) begin
      $display("FAILED: %0d faults, %0d mismatches, %0d outputs checked", faults, mismatches, checked);
      $fatal(1);
    end
    $display("PASSED: %0d passes, %0d outputs checked", passes, checked);
    $finish;
  end

endmodule
