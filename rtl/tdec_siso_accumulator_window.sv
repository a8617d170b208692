// Accumulator SISO window

module tdec_siso_accumulator_window #(
  parameter int CODE_WIDTH = 8,
  parameter bit CODE_OUTPUT = 1'b1,
  parameter int STEPS = 512,
  parameter int RANGES = 1,
  localparam int INDEX_BITS = $clog2(STEPS / 16)
) (
  input  logic                        clk,

  input  logic                        alpha_load,
  input  logic [RANGES-1:0][1:0][9:0] alpha_start,
  output logic [RANGES-1:0][1:0][9:0] alpha_end,
  input  logic [RANGES-1:0][9:0]      edge_in,
  output logic [RANGES-1:0][9:0]      edge_out,

  input  logic                        zero_start,
  input  logic                        input_write,
  input  logic [3:0]                  input_slot,
  input  logic                        input_half,
  input  logic                        beta_load,
  input  logic                        beta_edge,
  input  logic [INDEX_BITS-1:0]       beta_index,
  input  logic                        forward_enable,
  input  logic [3:0]                  alpha_slot,
  input  logic                        alpha_half,
  input  logic                        backward_enable,
  input  logic                        beta_finish,
  input  logic                        boundary_write,
  input  logic [INDEX_BITS-1:0]       boundary_index,
  input  logic                        boundary_half,

  input  logic [7:0]                  info_llr,
  input  logic [CODE_WIDTH-1:0]       code_llr,
  output logic [7:0]                  info_ext,
  output logic [7:0]                  code_ext
);

  localparam int SUB_WINDOWS = STEPS / 16;

  // Keep the first candidate when d >= 0
  function automatic logic signed [9:0] survivor(
    input logic signed [9:0]  difference,
    input logic signed [11:0] branch_difference,
    input logic signed [9:0]  first,
    input logic signed [9:0]  second
  );
    logic signed [11:0] compare;
    compare = 12'(difference) + branch_difference;
    return compare[11] ? second : first;
  endfunction

  function automatic logic signed [11:0] maximum(
    input logic signed [11:0] first,
    input logic signed [11:0] second
  );
    return (first >= second) ? first : second;
  endfunction

  logic signed [7:0]            info_input;
  logic signed [CODE_WIDTH-1:0] code_input;

  logic signed [7:0]            forward_info;
  logic signed [7:0]            forward_code;
  logic signed [8:0]            forward_both;
  logic signed [9:0]            alpha [RANGES][2];
  logic signed [9:0]            start_metric [RANGES][2];
  logic signed [9:0]            alpha_next [2];
  logic signed [9:0]            alpha_difference;

  logic [7+CODE_WIDTH:0]        input_buffer [RANGES][16];
  logic [9:0]                   alpha_buffer [RANGES][16];
  logic [7+CODE_WIDTH:0]        stored_input;
  logic signed [7:0]            stored_info;
  logic signed [CODE_WIDTH-1:0] stored_code;

  logic signed [7:0]            backward_info;
  logic signed [7:0]            backward_code;
  logic signed [8:0]            backward_both;
  logic signed [8:0]            backward_cross;
  logic signed [9:0]            beta [RANGES][2];
  logic signed [9:0]            beta_next [2];
  logic signed [9:0]            beta_difference;
  logic signed [9:0]            beta_start;
  logic signed [9:0]            beta_last [2];
  logic [9:0]                   boundary [RANGES][SUB_WINDOWS];

  logic signed [9:0]            alpha_relative;
  logic signed [9:0]            beta_relative;
  logic signed [7:0]            output_info;
  logic signed [7:0]            output_code;

  logic signed [11:0]           info_zero;
  logic signed [11:0]           info_one;
  logic signed [11:0]           info_plain;
  logic signed [11:0]           info_beta;
  logic signed [11:0]           info_zero_best;
  logic signed [11:0]           info_one_best;
  logic signed [7:0]            info_scaled;

  // Register inputs
  always_ff @(posedge clk) begin
    info_input <= info_llr;
    code_input <= code_llr;
  end

  // Form forward branch metrics
  always_ff @(posedge clk) begin
    forward_info <= info_input;
    forward_code <= 8'(code_input);
    forward_both <= 9'(info_input) + 9'(code_input);
  end

  // Write the input buffer
  always_ff @(posedge clk) begin
    if (input_write) begin
      input_buffer[input_half][input_slot] <= {info_input, code_input};
    end
  end

  // Run the forward recursion on the range in alpha[0]
  assign alpha_difference = alpha[0][0] - alpha[0][1];
  assign alpha_next[0] = survivor(alpha_difference, 12'(forward_info),
                                  alpha[0][0] + 10'(forward_both), alpha[0][1] + 10'(forward_code));
  assign alpha_next[1] = survivor(alpha_difference, -12'(forward_info),
                                  alpha[0][0], alpha[0][1] + 10'(forward_info));

  // Rotate the ranges through the recursion, so that each range keeps a single-cycle loop while the
  // ranges take turns.
  always_ff @(posedge clk) begin
    for (int state = 0; state < 2; state++) begin
      if (alpha_load) begin
        for (int range = 0; range < RANGES; range++) begin
          alpha[range][state] <= start_metric[range][state];
        end
      end else if (forward_enable) begin
        for (int range = 0; range < RANGES - 1; range++) begin
          alpha[range][state] <= alpha[range+1][state];
        end
        alpha[RANGES-1][state] <= alpha_next[state];
      end
    end
  end

  // Unpack the start and end metrics
  for (genvar range = 0; range < RANGES; range++) begin : g_range
    for (genvar state = 0; state < 2; state++) begin : g_state
      assign start_metric[range][state] = alpha_start[range][state];
      assign alpha_end[range][state] = alpha[range][state];
    end
  end

  // Write relative alphas
  always_ff @(posedge clk) begin
    if (forward_enable) begin
      alpha_buffer[alpha_half][alpha_slot] <= alpha[0][1] - alpha[0][0];
    end
  end

  // Read each slot in the cycle that the forward recursion rewrites it, so that one buffer serves
  // both recursions.
  assign stored_input = input_buffer[input_half][input_slot];
  assign stored_info = stored_input[7+CODE_WIDTH:CODE_WIDTH];
  assign stored_code = stored_input[CODE_WIDTH-1:0];

  // Form backward branch metrics
  always_ff @(posedge clk) begin
    backward_info <= stored_info;
    backward_code <= 8'(stored_code);
    backward_both <= 9'(stored_info) + 9'(stored_code);
    backward_cross <= 9'(stored_code) - 9'(stored_info);
  end

  // Select the backward start
  always_comb begin
    if (beta_edge) begin
      beta_start = edge_in[input_half];
    end else if (zero_start) begin
      beta_start = '0;
    end else begin
      beta_start = boundary[input_half][beta_index];
    end
  end

  // Run the backward recursion on the range in beta[0]
  assign beta_difference = beta[0][0] - beta[0][1];
  assign beta_next[0] = survivor(beta_difference, 12'(backward_both),
                                 beta[0][0] + 10'(backward_both), beta[0][1]);
  assign beta_next[1] = survivor(beta_difference, 12'(backward_cross),
                                 beta[0][0] + 10'(backward_code), beta[0][1] + 10'(backward_info));

  // Rotate the ranges, loading the start of the range that enters next
  always_ff @(posedge clk) begin
    for (int state = 0; state < 2; state++) begin
      if (backward_enable) begin
        for (int range = 0; range < RANGES - 1; range++) begin
          beta[range][state] <= beta[range+1][state];
        end
        beta[RANGES-1][state] <= beta_next[state];
      end
    end
    if (beta_load) begin
      beta[0][0] <= '0;
      beta[0][1] <= beta_start;
    end
  end

  // Keep the sub-window end beta
  always_ff @(posedge clk) begin
    if (backward_enable && beta_finish) begin
      beta_last[0] <= beta_next[0];
      beta_last[1] <= beta_next[1];
    end
  end

  // Store boundary betas relative to state 0 to save storage. A start offset by a constant in every state
  // gives the same outputs and the same later starts.
  always_ff @(posedge clk) begin
    if (boundary_write) begin
      boundary[boundary_half][boundary_index] <= beta_last[1] - beta_last[0];
    end
  end

  always_comb begin
    for (int range = 0; range < RANGES; range++) begin
      edge_out[range] = boundary[range][0];
    end
  end

  // Take relative metrics
  always_ff @(posedge clk) begin
    alpha_relative <= alpha_buffer[alpha_half][alpha_slot];
    beta_relative <= beta[0][1] - beta[0][0];
    output_info <= backward_info;
    output_code <= backward_code;
  end

  // Sum extrinsic candidates on the info bit
  always_ff @(posedge clk) begin
    info_zero <= 12'(alpha_relative) + 12'(beta_relative);
    info_one <= 12'(alpha_relative) + 12'(output_code);
    info_plain <= 12'(output_code);
    info_beta <= 12'(beta_relative);
  end

  // Take the info maxima
  always_ff @(posedge clk) begin
    info_zero_best <= maximum(info_plain, info_zero);
    info_one_best <= maximum(info_beta, info_one);
  end

  // Scale the info extrinsic
  tdec_siso_scale u_info_scale (
    .zero_best (info_zero_best),
    .one_best  (info_one_best),
    .scaled    (info_scaled)
  );

  always_ff @(posedge clk) begin
    info_ext <= info_scaled;
  end

  // Extrinsic on the accumulator output bit
  if (CODE_OUTPUT) begin : g_code

    logic signed [11:0] code_zero_info;
    logic signed [11:0] code_zero_alpha;
    logic signed [11:0] code_one;
    logic signed [11:0] code_zero_best;
    logic signed [11:0] code_one_best;
    logic signed [7:0]  code_scaled;

    // Sum code candidates less the beta
    always_ff @(posedge clk) begin
      code_zero_info <= 12'(output_info) - 12'(beta_relative);
      code_zero_alpha <= 12'(alpha_relative) - 12'(beta_relative);
      code_one <= 12'(alpha_relative) + 12'(output_info);
    end

    // Take the code maxima
    always_ff @(posedge clk) begin
      code_zero_best <= maximum(code_zero_info, code_zero_alpha);
      code_one_best <= maximum(12'sd0, code_one);
    end

    // Scale the code extrinsic
    tdec_siso_scale u_code_scale (
      .zero_best (code_zero_best),
      .one_best  (code_one_best),
      .scaled    (code_scaled)
    );

    always_ff @(posedge clk) begin
      code_ext <= code_scaled;
    end

  end else begin : g_no_code

    assign code_ext = '0;

  end

endmodule
