// Outer SISO window

module tdec_outer_window #(
  parameter int STEPS = 256,
  parameter int RANGES = 1,
  localparam int INDEX_BITS = $clog2(STEPS / 16)
) (
  input  logic                        clk,

  input  logic                        alpha_load,
  input  logic [RANGES-1:0][3:0][9:0] alpha_start,
  output logic [RANGES-1:0][3:0][9:0] alpha_end,
  input  logic [RANGES-1:0][3:1][9:0] edge_in,
  output logic [RANGES-1:0][3:1][9:0] edge_out,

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

  input  logic [7:0]                  even_llr,
  input  logic [7:0]                  odd_llr,
  output logic [7:0]                  even_ext,
  output logic [7:0]                  odd_ext,
  output logic                        decision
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

  logic signed [7:0]  even_input;
  logic signed [7:0]  odd_input;

  logic signed [7:0]  forward_even;
  logic signed [7:0]  forward_odd;
  logic signed [8:0]  forward_both;
  logic signed [8:0]  forward_cross;
  logic signed [9:0]  alpha [RANGES][4];
  logic signed [9:0]  start_metric [RANGES][4];
  logic signed [9:0]  alpha_next [4];
  logic signed [9:0]  alpha_low_difference;
  logic signed [9:0]  alpha_high_difference;

  logic [15:0]        input_buffer [RANGES][16];
  logic [29:0]        alpha_buffer [RANGES][16];
  logic [15:0]        stored_input;
  logic signed [7:0]  stored_even;
  logic signed [7:0]  stored_odd;
  logic [29:0]        stored_alpha;

  logic signed [7:0]  backward_even;
  logic signed [7:0]  backward_odd;
  logic signed [8:0]  backward_both;
  logic signed [8:0]  backward_cross;
  logic signed [9:0]  beta [RANGES][4];
  logic signed [9:0]  beta_next [4];
  logic signed [9:0]  beta_zero_difference;
  logic signed [9:0]  beta_one_difference;
  logic [29:0]        beta_start;
  logic signed [9:0]  beta_last [4];
  logic [29:0]        boundary [RANGES][SUB_WINDOWS];

  logic signed [9:0]  alpha_relative [1:3];
  logic signed [9:0]  beta_relative [1:3];
  logic signed [7:0]  output_even;
  logic signed [7:0]  output_odd;
  logic signed [8:0]  output_both;

  logic signed [11:0] plain_even;
  logic signed [11:0] plain_odd;
  logic signed [11:0] plain_both;
  logic signed [11:0] plain_alpha;
  logic signed [11:0] plain_beta;
  logic signed [11:0] sum_3_odd;
  logic signed [11:0] sum_3_even;
  logic signed [11:0] sum_3_both;
  logic signed [11:0] sum_4;
  logic signed [11:0] sum_4_odd;
  logic signed [11:0] sum_5;
  logic signed [11:0] sum_5_even;
  logic signed [11:0] sum_6;
  logic signed [11:0] sum_6_even;
  logic signed [11:0] sum_7;
  logic signed [11:0] sum_7_odd;

  logic signed [11:0] even_zero_pair [2];
  logic signed [11:0] odd_zero_pair [2];
  logic signed [11:0] info_zero_pair [2];
  logic signed [11:0] info_one_pair [2];
  logic signed [11:0] common_one;
  logic signed [11:0] even_one_other;
  logic signed [11:0] odd_one_other;

  logic signed [11:0] even_zero_best;
  logic signed [11:0] even_one_best;
  logic signed [11:0] odd_zero_best;
  logic signed [11:0] odd_one_best;
  logic signed [11:0] info_zero_best;
  logic signed [11:0] info_one_best;

  logic signed [7:0]  even_scaled;
  logic signed [7:0]  odd_scaled;

  // Register inputs
  always_ff @(posedge clk) begin
    even_input <= even_llr;
    odd_input <= odd_llr;
  end

  // Form forward branch metrics
  always_ff @(posedge clk) begin
    forward_even <= even_input;
    forward_odd <= odd_input;
    forward_both <= 9'(even_input) + 9'(odd_input);
    forward_cross <= 9'(odd_input) - 9'(even_input);
  end

  // Write the input buffer
  always_ff @(posedge clk) begin
    if (input_write) begin
      input_buffer[input_half][input_slot] <= {even_input, odd_input};
    end
  end

  // Run the forward recursion on the range in alpha[0]
  assign alpha_low_difference = alpha[0][0] - alpha[0][1];
  assign alpha_high_difference = alpha[0][2] - alpha[0][3];
  assign alpha_next[0] = survivor(alpha_low_difference, 12'(forward_both),
                                  alpha[0][0] + 10'(forward_both), alpha[0][1]);
  assign alpha_next[1] = survivor(alpha_high_difference, 12'(forward_cross),
                                  alpha[0][2] + 10'(forward_odd), alpha[0][3] + 10'(forward_even));
  assign alpha_next[2] = survivor(alpha_low_difference, -12'(forward_both),
                                  alpha[0][0], alpha[0][1] + 10'(forward_both));
  assign alpha_next[3] = survivor(alpha_high_difference, -12'(forward_cross),
                                  alpha[0][2] + 10'(forward_even), alpha[0][3] + 10'(forward_odd));

  // Rotate the ranges through the recursion, so that each range keeps a single-cycle loop while the
  // ranges take turns.
  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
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
    for (genvar state = 0; state < 4; state++) begin : g_state
      assign start_metric[range][state] = alpha_start[range][state];
      assign alpha_end[range][state] = alpha[range][state];
    end
  end

  // Write relative alphas
  always_ff @(posedge clk) begin
    if (forward_enable) begin
      alpha_buffer[alpha_half][alpha_slot] <= {alpha[0][3] - alpha[0][0],
                                               alpha[0][2] - alpha[0][0],
                                               alpha[0][1] - alpha[0][0]};
    end
  end

  // Read each slot in the cycle that the forward recursion rewrites it, so that one buffer serves
  // both recursions.
  assign stored_input = input_buffer[input_half][input_slot];
  assign stored_even = stored_input[15:8];
  assign stored_odd = stored_input[7:0];

  // Form backward branch metrics
  always_ff @(posedge clk) begin
    backward_even <= stored_even;
    backward_odd <= stored_odd;
    backward_both <= 9'(stored_even) + 9'(stored_odd);
    backward_cross <= 9'(stored_odd) - 9'(stored_even);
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
  assign beta_zero_difference = beta[0][0] - beta[0][2];
  assign beta_one_difference = beta[0][1] - beta[0][3];
  assign beta_next[0] = survivor(beta_zero_difference, 12'(backward_both),
                                 beta[0][0] + 10'(backward_both), beta[0][2]);
  assign beta_next[1] = survivor(beta_zero_difference, -12'(backward_both),
                                 beta[0][0], beta[0][2] + 10'(backward_both));
  assign beta_next[2] = survivor(beta_one_difference, 12'(backward_cross),
                                 beta[0][1] + 10'(backward_odd), beta[0][3] + 10'(backward_even));
  assign beta_next[3] = survivor(beta_one_difference, -12'(backward_cross),
                                 beta[0][1] + 10'(backward_even), beta[0][3] + 10'(backward_odd));

  // Rotate the ranges, loading the start of the range that enters next
  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      if (backward_enable) begin
        for (int range = 0; range < RANGES - 1; range++) begin
          beta[range][state] <= beta[range+1][state];
        end
        beta[RANGES-1][state] <= beta_next[state];
      end
    end
    if (beta_load) begin
      beta[0][0] <= '0;
      beta[0][1] <= beta_start[9:0];
      beta[0][2] <= beta_start[19:10];
      beta[0][3] <= beta_start[29:20];
    end
  end

  // Keep the sub-window end beta
  always_ff @(posedge clk) begin
    if (backward_enable && beta_finish) begin
      for (int state = 0; state < 4; state++) begin
        beta_last[state] <= beta_next[state];
      end
    end
  end

  // Store boundary betas relative to state 0 to save storage. A start offset by a constant in every state
  // gives the same outputs and the same later starts.
  always_ff @(posedge clk) begin
    if (boundary_write) begin
      boundary[boundary_half][boundary_index] <= {beta_last[3] - beta_last[0],
                                                  beta_last[2] - beta_last[0],
                                                  beta_last[1] - beta_last[0]};
    end
  end

  always_comb begin
    for (int range = 0; range < RANGES; range++) begin
      edge_out[range] = boundary[range][0];
    end
  end

  // Take relative metrics
  assign stored_alpha = alpha_buffer[alpha_half][alpha_slot];

  always_ff @(posedge clk) begin
    alpha_relative[1] <= stored_alpha[9:0];
    alpha_relative[2] <= stored_alpha[19:10];
    alpha_relative[3] <= stored_alpha[29:20];
    for (int state = 1; state < 4; state++) begin
      beta_relative[state] <= beta[0][state] - beta[0][0];
    end
    output_even <= backward_even;
    output_odd <= backward_odd;
    output_both <= backward_both;
  end

  // Sum transition candidates. Each sum is named after its transition 2 s + u (state s, input u) and
  // the a priori term that it adds.
  always_ff @(posedge clk) begin
    plain_even <= 12'(output_even);
    plain_odd <= 12'(output_odd);
    plain_both <= 12'(output_both);
    plain_alpha <= 12'(alpha_relative[1]);
    plain_beta <= 12'(beta_relative[2]);
    sum_3_odd <= 12'(alpha_relative[1]) + 12'(beta_relative[2]) + 12'(output_odd);
    sum_3_even <= 12'(alpha_relative[1]) + 12'(beta_relative[2]) + 12'(output_even);
    sum_3_both <= 12'(alpha_relative[1]) + 12'(beta_relative[2]) + 12'(output_both);
    sum_4 <= 12'(alpha_relative[2]) + 12'(beta_relative[1]);
    sum_4_odd <= 12'(alpha_relative[2]) + 12'(beta_relative[1]) + 12'(output_odd);
    sum_5 <= 12'(alpha_relative[2]) + 12'(beta_relative[3]);
    sum_5_even <= 12'(alpha_relative[2]) + 12'(beta_relative[3]) + 12'(output_even);
    sum_6 <= 12'(alpha_relative[3]) + 12'(beta_relative[1]);
    sum_6_even <= 12'(alpha_relative[3]) + 12'(beta_relative[1]) + 12'(output_even);
    sum_7 <= 12'(alpha_relative[3]) + 12'(beta_relative[3]);
    sum_7_odd <= 12'(alpha_relative[3]) + 12'(beta_relative[3]) + 12'(output_odd);
  end

  // Take pairwise maxima
  always_ff @(posedge clk) begin
    even_zero_pair[0] <= maximum(plain_odd, sum_3_odd);
    even_zero_pair[1] <= maximum(sum_5, sum_6);
    even_one_other <= maximum(sum_4_odd, sum_7_odd);
    odd_zero_pair[0] <= maximum(plain_even, sum_3_even);
    odd_zero_pair[1] <= maximum(sum_4, sum_7);
    odd_one_other <= maximum(sum_5_even, sum_6_even);
    common_one <= maximum(plain_beta, plain_alpha);
    info_zero_pair[0] <= maximum(plain_both, plain_alpha);
    info_zero_pair[1] <= maximum(sum_4_odd, sum_6_even);
    info_one_pair[0] <= maximum(plain_beta, sum_3_both);
    info_one_pair[1] <= maximum(sum_5_even, sum_7_odd);
  end

  // Take group maxima
  always_ff @(posedge clk) begin
    even_zero_best <= maximum(even_zero_pair[0], even_zero_pair[1]);
    even_one_best <= maximum(common_one, even_one_other);
    odd_zero_best <= maximum(odd_zero_pair[0], odd_zero_pair[1]);
    odd_one_best <= maximum(common_one, odd_one_other);
    info_zero_best <= maximum(info_zero_pair[0], info_zero_pair[1]);
    info_one_best <= maximum(info_one_pair[0], info_one_pair[1]);
  end

  // Scale the extrinsics
  tdec_siso_scale u_even_scale (
    .zero_best (even_zero_best),
    .one_best  (even_one_best),
    .scaled    (even_scaled)
  );

  tdec_siso_scale u_odd_scale (
    .zero_best (odd_zero_best),
    .one_best  (odd_one_best),
    .scaled    (odd_scaled)
  );

  always_ff @(posedge clk) begin
    even_ext <= even_scaled;
    odd_ext <= odd_scaled;
    decision <= info_zero_best < info_one_best;
  end

endmodule
