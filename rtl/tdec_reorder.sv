// Output reorder buffer

module tdec_reorder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        capture,
  input  logic        compare,
  input  logic        decision_valid,
  input  logic [7:0]  decision_step,
  input  logic [3:0]  decision,

  input  logic        output_start,
  input  logic        frame_early,
  input  logic        frame_long,
  output logic        output_busy,
  output logic        last_accept,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser,
  input  logic        m_axis_tready
);

  logic [3:0][255:0] chain;
  logic              take;
  logic              shift;
  logic              output_shift;

  logic              mismatch_valid;
  logic [3:0]        mismatch;
  logic [10:0]       disagree;

  logic              early;
  logic              long;
  logic              staged;
  logic [4:0]        beat;
  logic [4:0]        shift_count;
  logic              load;
  logic [31:0]       beat_data;
  logic [15:0]       status;

  // Shift each window's decisions in arrival order, oldest at bit 0
  assign take = capture && decision_valid;
  assign shift = take || output_shift;

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int window = 0; window < 4; window++) begin
        if (take) begin
          chain[window] <= {decision[window], chain[window][255:1]};
        end else if (window < 3) begin
          chain[window] <= {chain[window+1][0], chain[window][255:1]};
        end else begin
          chain[window] <= {1'b0, chain[window][255:1]};
        end
      end
    end
  end

  // Count decisions that changed since the stored pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_valid <= 1'b0;
    end else begin
      mismatch_valid <= take && compare;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int window = 0; window < 4; window++) begin
        mismatch[window] <= chain[window][0] ^ decision[window];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !compare) begin
      disagree <= '0;
    end else if (mismatch_valid) begin
      disagree <= disagree + 11'(mismatch[0]) + 11'(mismatch[1]) + 11'(mismatch[2]) + 11'(mismatch[3]);
    end
  end

  // Hold the framing flags of the frame being output
  always_ff @(posedge clk) begin
    if (output_start) begin
      early <= frame_early;
      long <= frame_long;
    end
  end

  // Pace the beats, 32 shifts apart
  assign last_accept = m_axis_tvalid && m_axis_tready && m_axis_tlast;
  assign load = staged && (!m_axis_tvalid || m_axis_tready);
  assign output_shift = output_busy && !staged && beat != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_busy <= 1'b0;
      staged <= 1'b0;
      beat <= '0;
      shift_count <= '0;
    end else if (output_start) begin
      output_busy <= 1'b1;
      staged <= 1'b1;
      beat <= '0;
      shift_count <= '0;
    end else begin
      if (last_accept) begin
        output_busy <= 1'b0;
      end
      if (load) begin
        staged <= 1'b0;
        beat <= beat + 1'b1;
        shift_count <= '0;
      end else if (output_shift) begin
        shift_count <= shift_count + 1'b1;
        staged <= shift_count == 5'd31;
      end
    end
  end

  // Undo the backward order of each 16-step sub-window
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      beat_data[bit_index] = chain[0][{3'b000, bit_index[4], ~bit_index[3:0]}];
    end
  end

  assign status = {2'b00, long, early, disagree == 11'd0, disagree};

  // Present the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (load) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= beat == 5'd31;
      m_axis_tuser <= beat == 5'd31 ? status : 16'd0;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= beat_data;
    end
  end

`ifndef SYNTHESIS
  logic [7:0] arrival;

  // Check the arrival order that the chain relies on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else if (take) begin
      arrival <= arrival + 1'b1;
      assert (decision_step == {arrival[7:4], ~arrival[3:0]})
        else $error("decision for step %0d arrived in slot %0d", decision_step, arrival);
    end
  end
`endif

endmodule
