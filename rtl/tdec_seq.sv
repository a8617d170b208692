// Pass sequencer

module tdec_seq #(
  parameter int WINDOWS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  output logic            clock_enable,

  input  logic [1:0]      full,
  input  logic [1:0][8:0] beat_count,
  input  logic [1:0]      early,
  input  logic [1:0]      long,
  output logic [1:0]      release_buffer,

  output logic            frame_buffer,
  output logic [8:0]      frame_beats,
  output logic            frame_early,
  output logic            frame_long,
  output logic            decoding,
  output logic            stat_frame_start,

  output logic            prefetch_start,
  output logic [8:0]      step,
  output logic            inner_step_valid,
  output logic            middle_step_valid,
  output logic            outer_step_valid,
  output logic            inner_zero,
  output logic            middle_zero,
  output logic            in_half,

  output logic            inner_pass_start,
  output logic            inner_first_pass,
  output logic            inner_in_valid,
  output logic            inner_clock_enable,
  input  logic            inner_pass_done,

  output logic            middle_pass_start,
  output logic            middle_first_pass,
  output logic            middle_in_valid,
  output logic            middle_clock_enable,
  input  logic            middle_pass_done,

  output logic            outer_pass_start,
  output logic            outer_first_pass,
  output logic            outer_in_valid,
  output logic            outer_clock_enable,
  input  logic            outer_pass_done,

  output logic            capture,
  output logic            compare,
  output logic            output_start,
  input  logic            output_busy
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    DRAIN,
    HOLD
  } phase_t;

  localparam logic [4:0] LAST_PASS = 5'd22;
  localparam logic [4:0] STORE_PASS = 5'd18;
  localparam int RANGES = 4 / WINDOWS;

  phase_t      phase;
  logic [4:0]  pass;
  logic [1:0]  lead;
  logic        decode_buffer;
  logic        inner_kind;
  logic        middle_kind;
  logic        outer_kind;

  logic        frame_ready;
  logic        pass_done;
  logic        half;
  logic        step_end;
  logic        final_step;
  logic        last_step;
  logic        begin_pass;
  logic [4:0]  begin_index;

  logic [2:0]  valid_pipe;
  logic [2:0]  half_pipe;
  logic [1:0]  start_pipe;
  logic        start_step;
  logic        settled;

  // Pass kind by position in the iteration
  function automatic logic is_inner(input logic [4:0] index);
    return index[1:0] == 2'd0;
  endfunction

  function automatic logic is_outer(input logic [4:0] index);
    return index[1:0] == 2'd2;
  endfunction

  assign frame_ready = full[decode_buffer];
  assign pass_done = (inner_kind && inner_pass_done) || (middle_kind && middle_pass_done) || (outer_kind && outer_pass_done);
  assign final_step = outer_kind ? step == 9'd255 : step == 9'd511;
  assign last_step = final_step && step_end;

  // Hold each step for both halves
  assign step_end = RANGES == 1 || half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
    end else if (RANGES == 1 || begin_pass) begin
      half <= 1'b0;
    end else if (phase == RUN) begin
      half <= !half;
    end
  end

  // Decide when the next pass begins
  always_comb begin
    begin_pass = 1'b0;
    begin_index = pass;
    case (phase)
      IDLE: begin
        begin_pass = frame_ready;
        begin_index = '0;
      end
      DRAIN: begin
        begin_index = pass + 1'b1;
        begin_pass = pass_done && pass != LAST_PASS && !(begin_index == STORE_PASS && output_busy);
      end
      HOLD: begin
        begin_pass = !output_busy;
      end
      default: begin
      end
    endcase
  end

  // Step through the phases of a pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      pass <= '0;
      lead <= '0;
      step <= '0;
      inner_kind <= 1'b0;
      middle_kind <= 1'b0;
      outer_kind <= 1'b0;
    end else if (begin_pass) begin
      phase <= is_inner(begin_index) ? LEAD : RUN;
      pass <= begin_index;
      lead <= '0;
      step <= '0;
      inner_kind <= is_inner(begin_index);
      middle_kind <= !is_inner(begin_index) && !is_outer(begin_index);
      outer_kind <= is_outer(begin_index);
    end else begin
      case (phase)
        LEAD: begin
          lead <= lead + 1'b1;
          if (lead == 2'd2) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (step_end) begin
            step <= step + 1'b1;
          end
          if (last_step) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (pass_done) begin
            inner_kind <= 1'b0;
            middle_kind <= 1'b0;
            outer_kind <= 1'b0;
            if (pass == LAST_PASS) begin
              phase <= IDLE;
            end else begin
              phase <= HOLD;
              pass <= pass + 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Issue each step to the address stages once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_step_valid <= 1'b0;
      middle_step_valid <= 1'b0;
      outer_step_valid <= 1'b0;
    end else begin
      inner_step_valid <= phase == LEAD && lead == 2'd2 && inner_kind || phase == RUN && step_end && !final_step && inner_kind;
      middle_step_valid <= (begin_pass || phase == RUN && step_end && !final_step) && (begin_pass ? !is_inner(begin_index) && !is_outer(begin_index) : middle_kind);
      outer_step_valid <= (begin_pass || phase == RUN && step_end && !final_step) && (begin_pass ? is_outer(begin_index) : outer_kind);
    end
  end

  // Start the prefetch three cycles ahead of the first inner step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_start <= 1'b0;
    end else begin
      prefetch_start <= begin_pass && is_inner(begin_index);
    end
  end

  // Force unwritten a priori inputs to zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_zero <= 1'b0;
      middle_zero <= 1'b0;
    end else if (begin_pass) begin
      inner_zero <= begin_index == 5'd0;
      middle_zero <= begin_index == 5'd1;
    end
  end

  // Delay the step valid to the array inputs
  assign start_step = phase == RUN && step == 9'd0 && !half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      half_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], phase == RUN};
      half_pipe <= {half_pipe[1:0], half};
      start_pipe <= {start_pipe[0], start_step};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_in_valid <= 1'b0;
      middle_in_valid <= 1'b0;
      outer_in_valid <= 1'b0;
      inner_pass_start <= 1'b0;
      middle_pass_start <= 1'b0;
      outer_pass_start <= 1'b0;
      in_half <= 1'b0;
    end else begin
      inner_in_valid <= valid_pipe[2] && inner_kind;
      middle_in_valid <= valid_pipe[2] && middle_kind;
      outer_in_valid <= valid_pipe[2] && outer_kind;
      inner_pass_start <= start_pipe[1] && inner_kind;
      middle_pass_start <= start_pipe[1] && middle_kind;
      outer_pass_start <= start_pipe[1] && outer_kind;
      in_half <= half_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    if (start_pipe[1]) begin
      inner_first_pass <= pass == 5'd0;
      middle_first_pass <= pass == 5'd1;
      outer_first_pass <= pass == 5'd2;
    end
  end

  // Clock each array from its pass start until its pass done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inner_clock_enable <= 1'b0;
      middle_clock_enable <= 1'b0;
      outer_clock_enable <= 1'b0;
    end else begin
      inner_clock_enable <= start_pipe[1] && inner_kind || inner_clock_enable && !inner_pass_done;
      middle_clock_enable <= start_pipe[1] && middle_kind || middle_clock_enable && !middle_pass_done;
      outer_clock_enable <= start_pipe[1] && outer_kind || outer_clock_enable && !outer_pass_done;
    end
  end

  // Keep the sequencer clocked until it has settled
  // In IDLE with no frame ready and these bits low, the other registers hold
  // or load zeros, and the registered flag keeps the gate open for that one
  // edge. The gate adds the full flags for the edge that takes a frame.
  assign settled = phase == IDLE && !half && valid_pipe == '0 && half_pipe == '0 && start_pipe == '0
    && !inner_clock_enable && !middle_clock_enable && !outer_clock_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= frame_ready || !settled;
    end
  end

  // Take the next frame and release its buffer at the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_buffer <= 1'b0;
      decoding <= 1'b0;
      stat_frame_start <= 1'b0;
      release_buffer <= '0;
      output_start <= 1'b0;
    end else begin
      stat_frame_start <= phase == IDLE && frame_ready;
      release_buffer <= '0;
      output_start <= 1'b0;
      if (phase == IDLE && frame_ready) begin
        decode_buffer <= !decode_buffer;
        decoding <= 1'b1;
      end
      if (phase == DRAIN && pass_done && pass == LAST_PASS) begin
        decoding <= 1'b0;
        release_buffer[frame_buffer] <= 1'b1;
        output_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && frame_ready) begin
      frame_buffer <= decode_buffer;
      frame_beats <= beat_count[decode_buffer];
      frame_early <= early[decode_buffer];
      frame_long <= long[decode_buffer];
    end
  end

  // Mark the outer passes whose decisions go to the reorder buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      compare <= 1'b0;
    end else if (begin_pass) begin
      capture <= begin_index == STORE_PASS || begin_index == LAST_PASS;
      compare <= begin_index == LAST_PASS;
    end else if (phase == DRAIN && pass_done) begin
      capture <= 1'b0;
      compare <= 1'b0;
    end
  end

endmodule
