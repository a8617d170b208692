// SISO step control

module tdec_siso_control #(
  parameter int STEPS = 512,
  parameter int OUTPUT_STAGES = 5,
  parameter int RANGES = 1,
  localparam int STEP_BITS = $clog2(STEPS),
  localparam int INDEX_BITS = $clog2(STEPS / 16)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pass_start,
  input  logic                        first_pass,
  input  logic                        in_valid,
  input  logic                        in_half,

  output logic                        zero_start,
  output logic                        input_write,
  output logic [3:0]                  input_slot,
  output logic                        input_half,
  output logic                        beta_load,
  output logic                        beta_edge,
  output logic [INDEX_BITS-1:0]       beta_index,

  output logic                        forward_enable,
  output logic [3:0]                  alpha_slot,
  output logic                        alpha_half,
  output logic                        backward_enable,
  output logic                        beta_finish,
  output logic                        boundary_write,
  output logic [INDEX_BITS-1:0]       boundary_index,
  output logic                        boundary_half,

  output logic                        out_valid,
  output logic [STEP_BITS-1:0]        out_step,
  output logic                        out_half,
  output logic                        pass_done
);

  localparam int SUB_WINDOWS = STEPS / 16;
  localparam logic LAST_HALF = 1'(RANGES - 1);

  logic                 forward_input;
  logic                 draining;
  logic                 advance;
  logic [STEP_BITS:0]   count;
  logic [STEP_BITS-4:0] count_sub_window;
  logic [3:0]           count_offset;
  logic                 active;
  logic                 backward_input;

  logic [INDEX_BITS-1:0] finish_index;
  logic [INDEX_BITS-1:0] store_index;
  logic [STEP_BITS-1:0]  backward_step;
  logic [STEP_BITS-1:0]  recursion_step;
  logic                  recursion_half;

  logic [OUTPUT_STAGES-1:0] output_valid;
  logic [OUTPUT_STAGES-1:0] output_half;
  logic [STEP_BITS-1:0]     output_step [OUTPUT_STAGES];

  // Hold the start rule for the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_start <= 1'b1;
    end else if (pass_start) begin
      zero_start <= first_pass;
    end
  end

  // Track the input stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_input <= 1'b0;
    end else begin
      forward_input <= in_valid;
    end
  end

  // Keep alternating the halves while the last sub-window drains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_half <= 1'b0;
    end else if (RANGES == 1) begin
      input_half <= 1'b0;
    end else if (in_valid) begin
      input_half <= in_half;
    end else begin
      input_half <= !input_half;
    end
  end

  // Run the count 16 steps past the window to read back the last sub-window
  assign advance = active && input_half == LAST_HALF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      draining <= 1'b0;
    end else if (pass_start) begin
      count <= '0;
      draining <= 1'b0;
    end else if (advance) begin
      count <= count + 1'b1;
      if (forward_input && count == (STEP_BITS + 1)'(STEPS - 1)) begin
        draining <= 1'b1;
      end
      if (draining && count == (STEP_BITS + 1)'(STEPS + 15)) begin
        draining <= 1'b0;
      end
    end
  end

  assign count_sub_window = count[STEP_BITS:4];
  assign count_offset = count[3:0];
  assign active = forward_input || draining;
  assign backward_input = active && count_sub_window != '0;

  // Mirror odd sub-windows in the buffers
  assign input_write = forward_input;
  assign input_slot = count[4] ? ~count_offset : count_offset;

  // Select the backward start
  assign beta_load = backward_input && count_offset == 4'd0;
  assign beta_edge = count_sub_window == (STEP_BITS - 3)'(SUB_WINDOWS);
  assign beta_index = count_sub_window[INDEX_BITS-1:0];

  // Form the recursion stage
  assign finish_index = INDEX_BITS'(count_sub_window - 1'b1);
  assign backward_step = {finish_index, ~count_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_enable <= 1'b0;
      backward_enable <= 1'b0;
    end else begin
      forward_enable <= forward_input;
      backward_enable <= backward_input;
    end
  end

  // Delay the slot to the recursion stage
  always_ff @(posedge clk) begin
    alpha_slot <= input_slot;
    alpha_half <= input_half;
    beta_finish <= count_offset == 4'd15;
    store_index <= finish_index;
  end

  // Store the finished boundary beta
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_write <= 1'b0;
    end else begin
      boundary_write <= backward_enable && beta_finish;
    end
  end

  always_ff @(posedge clk) begin
    boundary_index <= store_index;
    boundary_half <= alpha_half;
  end

  // Delay the output step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recursion_step <= '0;
      recursion_half <= 1'b0;
      output_valid <= '0;
      output_half <= '0;
      for (int stage = 0; stage < OUTPUT_STAGES; stage++) begin
        output_step[stage] <= '0;
      end
    end else begin
      recursion_step <= backward_step;
      recursion_half <= input_half;
      output_valid <= {output_valid[OUTPUT_STAGES-2:0], backward_enable};
      output_half <= {output_half[OUTPUT_STAGES-2:0], recursion_half};
      output_step[0] <= recursion_step;
      for (int stage = 1; stage < OUTPUT_STAGES; stage++) begin
        output_step[stage] <= output_step[stage-1];
      end
    end
  end

  assign out_valid = output_valid[OUTPUT_STAGES-1];
  assign out_step = output_step[OUTPUT_STAGES-1];
  assign out_half = output_half[OUTPUT_STAGES-1];

  // Flag the last output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= out_valid && out_step == STEP_BITS'(STEPS - 16) && out_half == LAST_HALF;
    end
  end

endmodule
