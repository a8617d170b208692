// Middle SISO array

module tdec_middle_array #(
  parameter int WINDOWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pass_start,
  input  logic                    first_pass,
  input  logic                    in_valid,
  input  logic                    in_half,
  input  logic [WINDOWS-1:0][7:0] in_apri_m,
  input  logic [WINDOWS-1:0][7:0] in_apri_a,
  output logic                    out_valid,
  output logic [8:0]              out_step,
  output logic                    out_half,
  output logic [WINDOWS-1:0][7:0] out_ext_m,
  output logic [WINDOWS-1:0][7:0] out_ext_a,
  output logic                    pass_done
);

  localparam int STEPS = 512;
  localparam int RANGES = 4 / WINDOWS;
  localparam int INDEX_BITS = $clog2(STEPS / 16);

  // Range 0 starts in state zero, the others at -256
  localparam logic [19:0] STATE_ZERO = {10'h300, 10'h000};

  if (WINDOWS != 2 && WINDOWS != 4) begin : g_windows_check
    $error("tdec_middle_array: WINDOWS = %0d, only 2 and 4 are built", WINDOWS);
  end

  logic                  zero_start;
  logic                  input_write;
  logic [3:0]            input_slot;
  logic                  input_half;
  logic                  beta_load;
  logic                  beta_edge;
  logic [INDEX_BITS-1:0] beta_index;
  logic                  forward_enable;
  logic [3:0]            alpha_slot;
  logic                  alpha_half;
  logic                  backward_enable;
  logic                  beta_finish;
  logic                  boundary_write;
  logic [INDEX_BITS-1:0] boundary_index;
  logic                  boundary_half;

  logic [3:0][1:0][9:0]  range_alpha_start;
  logic [3:0][1:0][9:0]  range_alpha_end;
  logic [4:0][9:0]       range_edge;

  tdec_siso_control #(
    .STEPS         (STEPS),
    .OUTPUT_STAGES (4),
    .RANGES        (RANGES)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .first_pass      (first_pass),
    .in_valid        (in_valid),
    .in_half         (in_half),
    .zero_start      (zero_start),
    .input_write     (input_write),
    .input_slot      (input_slot),
    .input_half      (input_half),
    .beta_load       (beta_load),
    .beta_edge       (beta_edge),
    .beta_index      (beta_index),
    .forward_enable  (forward_enable),
    .alpha_slot      (alpha_slot),
    .alpha_half      (alpha_half),
    .backward_enable (backward_enable),
    .beta_finish     (beta_finish),
    .boundary_write  (boundary_write),
    .boundary_index  (boundary_index),
    .boundary_half   (boundary_half),
    .out_valid       (out_valid),
    .out_step        (out_step),
    .out_half        (out_half),
    .pass_done       (pass_done)
  );

  // Chain end alphas and edge betas by range
  assign range_alpha_start[0] = STATE_ZERO;
  assign range_edge[4] = '0;

  for (genvar range = 1; range < 4; range++) begin : g_start
    assign range_alpha_start[range] = first_pass ? '0 : range_alpha_end[range-1];
  end

  // Serve range w + WINDOWS h from window w in half h
  for (genvar window = 0; window < WINDOWS; window++) begin : g_window
    logic [RANGES-1:0][1:0][9:0] alpha_start;
    logic [RANGES-1:0][1:0][9:0] alpha_end;
    logic [RANGES-1:0][9:0]      edge_in;
    logic [RANGES-1:0][9:0]      edge_out;

    for (genvar half = 0; half < RANGES; half++) begin : g_range
      assign alpha_start[half] = range_alpha_start[window + WINDOWS * half];
      assign range_alpha_end[window + WINDOWS * half] = alpha_end[half];
      assign edge_in[half] = range_edge[window + WINDOWS * half + 1];
      assign range_edge[window + WINDOWS * half] = edge_out[half];
    end

    tdec_siso_accumulator_window #(
      .CODE_WIDTH  (8),
      .CODE_OUTPUT (1'b1),
      .STEPS       (STEPS),
      .RANGES      (RANGES)
    ) u_window (
      .clk             (clk),
      .alpha_load      (pass_start),
      .alpha_start     (alpha_start),
      .alpha_end       (alpha_end),
      .edge_in         (edge_in),
      .edge_out        (edge_out),
      .zero_start      (zero_start),
      .input_write     (input_write),
      .input_slot      (input_slot),
      .input_half      (input_half),
      .beta_load       (beta_load),
      .beta_edge       (beta_edge),
      .beta_index      (beta_index),
      .forward_enable  (forward_enable),
      .alpha_slot      (alpha_slot),
      .alpha_half      (alpha_half),
      .backward_enable (backward_enable),
      .beta_finish     (beta_finish),
      .boundary_write  (boundary_write),
      .boundary_index  (boundary_index),
      .boundary_half   (boundary_half),
      .info_llr        (in_apri_a[window]),
      .code_llr        (in_apri_m[window]),
      .info_ext        (out_ext_a[window]),
      .code_ext        (out_ext_m[window])
    );
  end

endmodule
