// Middle SISO array

module tdec_middle_array (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pass_start,
  input  logic            first_pass,
  input  logic            in_valid,
  input  logic [3:0][7:0] in_apri_m,
  input  logic [3:0][7:0] in_apri_a,
  output logic            out_valid,
  output logic [8:0]      out_step,
  output logic [3:0][7:0] out_ext_m,
  output logic [3:0][7:0] out_ext_a,
  output logic            pass_done
);

  localparam int STEPS = 512;
  localparam int INDEX_BITS = $clog2(STEPS / 16);

  // Window 0 starts in state zero, the others at -256
  localparam logic [19:0] STATE_ZERO = {10'h300, 10'h000};

  logic                  zero_start;
  logic                  input_write;
  logic [3:0]            input_slot;
  logic                  beta_load;
  logic                  beta_edge;
  logic [INDEX_BITS-1:0] beta_index;
  logic                  forward_enable;
  logic [3:0]            alpha_slot;
  logic                  backward_enable;
  logic                  beta_finish;
  logic                  boundary_write;
  logic [INDEX_BITS-1:0] boundary_index;

  logic [3:0][1:0][9:0]  alpha_start;
  logic [3:0][1:0][9:0]  alpha_end;
  logic [4:0][9:0]       edge_beta;

  tdec_siso_control #(
    .STEPS         (STEPS),
    .OUTPUT_STAGES (4)
  ) u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .pass_start      (pass_start),
    .first_pass      (first_pass),
    .in_valid        (in_valid),
    .zero_start      (zero_start),
    .input_write     (input_write),
    .input_slot      (input_slot),
    .beta_load       (beta_load),
    .beta_edge       (beta_edge),
    .beta_index      (beta_index),
    .forward_enable  (forward_enable),
    .alpha_slot      (alpha_slot),
    .backward_enable (backward_enable),
    .beta_finish     (beta_finish),
    .boundary_write  (boundary_write),
    .boundary_index  (boundary_index),
    .out_valid       (out_valid),
    .out_step        (out_step),
    .pass_done       (pass_done)
  );

  // Chain end alphas and edge betas
  assign alpha_start[0] = STATE_ZERO;
  assign edge_beta[4] = '0;

  for (genvar window = 1; window < 4; window++) begin : g_start
    assign alpha_start[window] = first_pass ? '0 : alpha_end[window-1];
  end

  for (genvar window = 0; window < 4; window++) begin : g_window
    tdec_siso_accumulator_window #(
      .CODE_WIDTH  (8),
      .CODE_OUTPUT (1'b1),
      .STEPS       (STEPS)
    ) u_window (
      .clk             (clk),
      .alpha_load      (pass_start),
      .alpha_start     (alpha_start[window]),
      .alpha_end       (alpha_end[window]),
      .edge_in         (edge_beta[window+1]),
      .edge_out        (edge_beta[window]),
      .zero_start      (zero_start),
      .input_write     (input_write),
      .input_slot      (input_slot),
      .beta_load       (beta_load),
      .beta_edge       (beta_edge),
      .beta_index      (beta_index),
      .forward_enable  (forward_enable),
      .alpha_slot      (alpha_slot),
      .backward_enable (backward_enable),
      .beta_finish     (beta_finish),
      .boundary_write  (boundary_write),
      .boundary_index  (boundary_index),
      .info_llr        (in_apri_a[window]),
      .code_llr        (in_apri_m[window]),
      .info_ext        (out_ext_a[window]),
      .code_ext        (out_ext_m[window])
    );
  end

endmodule
