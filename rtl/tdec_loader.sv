// Frame loader

module tdec_loader (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            rst_n,

  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tvalid,
  input  logic            s_axis_tlast,
  output logic            s_axis_tready,
  input  logic            core_open,

  output logic [1:0]      write_enable,
  output logic [7:0]      write_address,
  output logic [63:0]     write_data,

  input  logic [1:0]      release_buffer,
  output logic [1:0]      full,
  output logic [1:0][8:0] beat_count,
  output logic [1:0]      early,
  output logic [1:0]      long,
  output logic            filling,
  output logic            stored,
  output logic            stored_error
);

  logic       fill_buffer;
  logic       accept;
  logic [7:0] beat;
  logic       discarding;
  logic       store;
  logic       last_beat;
  logic       cut;

  logic       finish;
  logic       finish_buffer;
  logic [8:0] finish_count;
  logic       finish_early;
  logic       finish_long;

  logic [1:0] full_next;
  logic       fill_buffer_next;
  logic       discarding_next;

  // Classify the accepted beat
  assign accept = s_axis_tvalid && s_axis_tready;
  assign store = accept && !discarding;
  assign cut = beat == 8'd255;
  assign last_beat = store && (s_axis_tlast || cut);

  // Capture the beat for its write
  always_ff @(posedge gated_clk) begin
    if (store) begin
      write_data <= s_axis_tdata;
      write_address <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= store && !fill_buffer;
      write_enable[1] <= store && fill_buffer;
    end
  end

  // Count beats and switch buffers at the last stored beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (last_beat) begin
      beat <= '0;
    end else if (store) begin
      beat <= beat + 1'b1;
    end
  end

  assign fill_buffer_next = last_beat ? !fill_buffer : fill_buffer;

  always_comb begin
    discarding_next = discarding;
    if (accept && discarding && s_axis_tlast) begin
      discarding_next = 1'b0;
    end
    if (last_beat && !s_axis_tlast) begin
      discarding_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_buffer <= 1'b0;
      discarding <= 1'b0;
    end else begin
      fill_buffer <= fill_buffer_next;
      discarding <= discarding_next;
    end
  end

  // Hold the framing of the frame until its last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (last_beat) begin
      finish_buffer <= fill_buffer;
      finish_count <= {1'b0, beat} + 1'b1;
      finish_early <= s_axis_tlast && !cut;
      finish_long <= !s_axis_tlast;
    end
  end

  // Hand the buffer over once its last beat is written
  always_comb begin
    full_next = full & ~release_buffer;
    if (finish) begin
      full_next[finish_buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      stored <= 1'b0;
      stored_error <= 1'b0;
    end else begin
      full <= full_next;
      stored <= finish;
      stored_error <= finish && (finish_early || finish_long);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (finish && finish_buffer == 1'(index)) begin
        beat_count[index] <= finish_count;
        early[index] <= finish_early;
        long[index] <= finish_long;
      end
    end
  end

  // Track a frame from its first beat until the handover
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
    end else if (store) begin
      filling <= 1'b1;
    end else if (finish) begin
      filling <= 1'b0;
    end
  end

  // Accept while discarding or while the buffer to fill is free
  // core_open closes the port from the first edge of a core reset, three
  // cycles before rst_n reaches this unit, so that no beat is accepted into
  // a loader about to be reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= core_open && (discarding_next || !full_next[fill_buffer_next]);
    end
  end

endmodule
