// Inner channel prefetch

module tdec_inner_prefetch #(
  parameter int WINDOWS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            buffer,
  input  logic [8:0]      beat_count,

  output logic [1:0]      read_enable,
  output logic [7:0]      read_address,
  input  logic [63:0]     read_data_0,
  input  logic [63:0]     read_data_1,

  output logic [3:0][5:0] llr,
  output logic            busy
);

  localparam int RANGES = 4 / WINDOWS;
  localparam int SLOT_BITS = 8 + RANGES;
  localparam logic LAST_PHASE = 1'(RANGES - 1);

  logic                       active;
  logic [SLOT_BITS-1:0]       slot;
  logic                       slot_active;
  logic [SLOT_BITS-1:0]       slot_current;
  logic [7:0]                 row;
  logic                       row_read;

  logic                       fetch_valid;
  logic                       fetch_row_valid;
  logic [1:0]                 fetch_window;
  logic                       fetch_parity;
  logic                       load_valid;
  logic                       load_row_valid;
  logic [1:0]                 load_window;
  logic                       load_parity;
  logic [63:0]                load_data;

  logic [3:0][1:0][7:0][5:0]  store;

  logic                       output_start;
  logic                       output_active;
  logic                       output_phase;
  logic                       output_advance;
  logic [8:0]                 output_step;
  logic [3:0]                 output_valid;
  logic [3:0][3:0]            output_select;

  // Count read slots from the start pulse
  assign slot_active = start || active;
  assign slot_current = start ? '0 : slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
    end else if (slot_active) begin
      active <= slot_current != SLOT_BITS'(512 * RANGES - 1);
      slot <= slot_current + 1'b1;
    end
  end

  // Read row 64w + i for range w in the first four cycles of every eight steps
  assign row = {slot_current[1:0], slot_current[SLOT_BITS-1:SLOT_BITS-6]};
  assign row_read = slot_active && slot_current[2 +: RANGES] == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      fetch_valid <= 1'b0;
    end else begin
      read_enable[0] <= row_read && !buffer && {1'b0, row} < beat_count;
      read_enable[1] <= row_read && buffer && {1'b0, row} < beat_count;
      fetch_valid <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read) begin
      read_address <= row;
      fetch_row_valid <= {1'b0, row} < beat_count;
      fetch_window <= slot_current[1:0];
      fetch_parity <= slot_current[SLOT_BITS-6];
    end
  end

  // Follow the read data out of the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      load_row_valid <= fetch_row_valid;
      load_window <= fetch_window;
      load_parity <= fetch_parity;
    end
  end

  // Keep the six LLR bits of each lane, zero beyond the stored beats
  assign load_data = buffer ? read_data_1 : read_data_0;

  always_ff @(posedge clk) begin
    for (int window = 0; window < 4; window++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (load_valid && load_window == 2'(window) && load_parity == 1'(parity)) begin
          for (int lane = 0; lane < 8; lane++) begin
            store[window][parity][lane] <= load_row_valid ? load_data[lane*8 +: 6] : 6'd0;
          end
        end
      end
    end
  end

  // Start the output steps three cycles before the first in_valid, one cycle per half
  assign output_start = slot_active && slot_current == SLOT_BITS'(5);
  assign output_advance = output_active && output_phase == LAST_PHASE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_active <= 1'b0;
      output_phase <= 1'b0;
      output_step <= '0;
    end else if (output_start) begin
      output_active <= 1'b1;
      output_phase <= 1'b0;
      output_step <= '0;
    end else if (output_active) begin
      output_phase <= RANGES == 1 ? 1'b0 : !output_phase;
      if (output_advance) begin
        output_active <= output_step != 9'd511;
        output_step <= output_step + 1'b1;
      end
    end
  end

  // Copy the lane select per window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= '0;
    end else begin
      for (int window = 0; window < 4; window++) begin
        output_valid[window] <= output_start || (output_advance && output_step != 9'd511);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int window = 0; window < 4; window++) begin
      if (output_start) begin
        output_select[window] <= '0;
      end else if (output_advance) begin
        output_select[window] <= output_step[3:0] + 1'b1;
      end
    end
  end

  // Convert the LLR, reading -32 as -31
  always_ff @(posedge clk) begin
    for (int window = 0; window < 4; window++) begin
      if (output_valid[window]) begin
        llr[window] <= convert(store[window][output_select[window][3]][output_select[window][2:0]]);
      end
    end
  end

  // Hold the clock gate open until the last stage is empty
  // With the start pulse, these four flops cover every register that can
  // change, because read_enable is only high with fetch_valid and
  // output_valid only with output_active.
  assign busy = active || fetch_valid || load_valid || output_active;

  function automatic logic [5:0] convert(input logic [5:0] value);
    return value == 6'b100000 ? 6'b100001 : value;
  endfunction

endmodule
