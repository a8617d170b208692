// tdec top-level testbench

`timescale 1ns/1ps

module tdec_tb;

  // Vector layout
  localparam int SLOT_BEATS = 320;
  localparam int FRAME_BEATS = 256;
  localparam int OUTPUT_BEATS = 32;
  localparam int MAX_VECTORS = 64;
  localparam int MAX_FRAMES = 64;

  // Vector frames
  localparam int VECTOR_RANDOM = 0;
  localparam int VECTOR_RANDOM_ERRORS = 1;
  localparam int VECTOR_ZERO = 2;
  localparam int VECTOR_NOISELESS = 3;
  localparam int VECTOR_NOISELESS_WEAK = 4;
  localparam int VECTOR_EARLY = 5;
  localparam int VECTOR_LONG = 6;
  localparam int VECTOR_ONE = 7;
  localparam int VECTOR_LOW_SNR = 8;
  localparam int VECTOR_WEAK = 9;
  localparam int VECTOR_RESUMED = 10;
  localparam int VECTOR_CARRIED_ALPHA = 11;
  localparam int VECTORS_NEEDED = 12;

  // Vector 10 holds the beats of vector 0 from this beat on
  localparam int RESUMED_BEAT = 100;

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_FRAMES_IN = 8'h0C;
  localparam logic [7:0] ADDRESS_FRAMES_OUT = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h14;
  localparam logic [7:0] ADDRESS_DISAGREE_FRAMES = 8'h18;
  localparam logic [7:0] ADDRESS_LAST_STATUS = 8'h1C;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5444_4543;
  localparam logic [31:0] CONFIG_VALUE = 32'h0400_0602;

  // STATUS register bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_BUFFER_0 = 1;
  localparam int STATUS_BUFFER_1 = 2;
  localparam int STATUS_DECODING = 3;
  localparam int STATUS_OUTPUT_PENDING = 4;

  // Frame status word bits
  localparam int FRAME_AGREE = 11;
  localparam int FRAME_EARLY = 12;
  localparam int FRAME_LONG = 13;

  // Counted events
  localparam int EVENT_IN = 0;
  localparam int EVENT_OUT = 1;
  localparam int EVENT_FRAMING = 2;
  localparam int EVENT_DISAGREE = 3;

  // Output sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STOP = 2;
  localparam int SINK_HOLD_LAST = 3;

  // Limits
  localparam int PROGRESS_LIMIT = 50000;
  localparam longint RUN_LIMIT = 400000;
  localparam int COUNT_SLACK = 3;
  localparam int BUSY_SLACK = 1;
  localparam int ERROR_LIMIT = 20;
  localparam int AXIL_TIMEOUT = 200;

  // Run options
  real period_ns = 1.0;
  string test_name = "workload";
  string vector_folder = "tests/cases";
  int clears_wanted = 1;
  int seed = 1;
  int corrupt = 0;

  // Clocks and resets
  logic clk = 1'b1;
  logic axil_clk = 1'b1;
  logic strobe = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  longint tick = 0;
  bit axil_next = 1'b0;

  // Design ports
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [15:0] m_axis_tuser;
  logic m_axis_tready = 1'b0;
  logic stat_busy;
  logic stat_frame_start;
  logic [7:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [7:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .stat_busy(stat_busy),
    .stat_frame_start(stat_frame_start),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generation
  // Inputs change on the falling edge of clk and every output is sampled a
  // quarter period before the rising edge, so neither RTL nor a zero-delay
  // netlist can race the bench.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 4.0);
      tick++;
      axil_next = !axil_clk;
      strobe = 1'b1;
      #(period_ns / 4.0);
      strobe = 1'b0;
      clk = 1'b1;
      axil_clk = !axil_clk;
    end
  end

  // Error reporting
  int errors = 0;

  task automatic finish_run();
    $display("cycle %0d: %0d errors, %0d frames sent", tick, errors, frame_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", tick, message);
  endfunction

  // Test vectors
  logic [63:0] input_beats [MAX_VECTORS * SLOT_BEATS];
  logic [15:0] input_length [MAX_VECTORS];
  logic [31:0] expect_beats [MAX_VECTORS * OUTPUT_BEATS];
  logic [15:0] expect_status [MAX_VECTORS];
  int vector_count = 0;

  task automatic load_vectors();
    foreach (input_length[index])
      input_length[index] = '1;
    foreach (expect_status[index])
      expect_status[index] = '1;
    $readmemh({vector_folder, "/input_beats.hex"}, input_beats);
    $readmemh({vector_folder, "/input_len.hex"}, input_length);
    $readmemh({vector_folder, "/expect_beats.hex"}, expect_beats);
    $readmemh({vector_folder, "/expect_status.hex"}, expect_status);

    // Count frames and check each against the format
    while (vector_count < MAX_VECTORS && input_length[vector_count] != 16'hFFFF)
      vector_count++;
    $display("vectors: %0d frames from %s", vector_count, vector_folder);
    if (vector_count < VECTORS_NEEDED)
      fail($sformatf("the vectors hold %0d frames, %0d are needed", vector_count, VECTORS_NEEDED));
    for (int vector = 0; vector < vector_count; vector++) begin
      logic [15:0] status;
      int length;
      status = expect_status[vector];
      length = input_length[vector];
      if (length == 0 || length > SLOT_BEATS)
        fail($sformatf("vector %0d offers %0d beats", vector, length));
      if (status[15:14] != 0 || status[10:0] > 1024 || status[FRAME_AGREE] != (status[10:0] == 0))
        fail($sformatf("vector %0d has the malformed status %04h", vector, status));
      if (status[FRAME_EARLY] != (length < FRAME_BEATS) || status[FRAME_LONG] != (length > FRAME_BEATS))
        fail($sformatf("vector %0d offers %0d beats but its status is %04h", vector, length, status));
    end
    if (input_length[VECTOR_EARLY] >= FRAME_BEATS || input_length[VECTOR_LONG] <= FRAME_BEATS)
      fail("the early and long vectors are not where the bench expects them");
    if (input_length[VECTOR_RESUMED] != FRAME_BEATS - RESUMED_BEAT)
      fail($sformatf("the resumed vector offers %0d beats, not %0d", input_length[VECTOR_RESUMED],
                     FRAME_BEATS - RESUMED_BEAT));
    if (errors > 0)
      finish_run();
  endtask

  // Pseudo-random numbers
  // A private generator keeps a run's stalls fixed by +seed alone.
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Frame records
  typedef struct {
    int vector;
    int length;
    longint first_tick;
    longint stored_tick;
    longint start_tick;
    longint output_tick;
    longint done_tick;
    bit accepted;
    bit stored;
    bit started;
    bit output_begun;
    bit done;
    bit dropped;
    int mismatches;
  } frame_t;

  frame_t frames [MAX_FRAMES];
  int frame_count = 0;
  int flight [$];
  int held = 0;
  longint held_change_tick = 0;
  longint progress_tick = 0;

  function automatic int stored_beat(int frame);
    return (frames[frame].length < FRAME_BEATS ? frames[frame].length : FRAME_BEATS) - 1;
  endfunction

  function automatic string frame_name(int frame);
    return $sformatf("frame %0d (vector %0d)", frame, frames[frame].vector);
  endfunction

  // Counter model
  typedef struct {
    longint tick;
    int kind;
    logic [15:0] status;
  } count_event_t;

  count_event_t count_events [$];
  longint clear_ticks [$];
  int clears_accepted = 0;

  function automatic void count(int kind, logic [15:0] status);
    count_event_t entry;
    entry.tick = tick;
    entry.kind = kind;
    entry.status = status;
    count_events.push_back(entry);
  endfunction

  // A register read accepted at edge T returns what the core held before that
  // edge. An event at edge E is counted at E + delay, with the delay unknown
  // to the bench but fixed, and a clear accepted at edge C acts at C + 1 and
  // wins over an event counted at the same edge.
  function automatic logic [31:0] counter_value(int kind, longint accept_tick, int delay);
    longint last_clear;
    logic [31:0] value;
    last_clear = -1;
    foreach (clear_ticks[index])
      if (clear_ticks[index] <= accept_tick - 1 && clear_ticks[index] > last_clear)
        last_clear = clear_ticks[index];
    value = 0;
    foreach (count_events[index]) begin
      longint counted;
      counted = count_events[index].tick + delay;
      if (counted > last_clear && counted <= accept_tick - 1) begin
        if (kind < 0 && count_events[index].kind == EVENT_OUT)
          value = {16'h0, count_events[index].status};
        else if (count_events[index].kind == kind)
          value++;
      end
    end
    return value;
  endfunction

  function automatic bit counter_allows(int kind, longint accept_tick, logic [31:0] value);
    for (int delay = 0; delay <= COUNT_SLACK; delay++)
      if (counter_value(kind, accept_tick, delay) == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Stream source
  int source_queue [$];
  int source_frame = -1;
  int source_beat = 0;
  int source_pause_frame = -1;
  int source_pause_beat = 0;
  bit source_abort = 1'b0;
  bit input_fire = 1'b0;

  function automatic int send(int vector);
    int frame;
    frame = frame_count;
    frame_count++;
    frames[frame] = '{vector: vector, length: input_length[vector], default: 0};
    source_queue.push_back(frame);
    return frame;
  endfunction

  always @(negedge clk) begin
    if (source_abort) begin
      if (source_frame >= 0)
        frames[source_frame].dropped = 1'b1;
      foreach (source_queue[index])
        frames[source_queue[index]].dropped = 1'b1;
      source_queue.delete();
      source_frame = -1;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      source_abort = 1'b0;
    end else begin
      if (input_fire) begin
        source_beat++;
        if (source_beat == frames[source_frame].length)
          source_frame = -1;
      end

      // Hold an offered beat until it is taken
      if (!s_axis_tvalid || input_fire) begin
        if (source_frame < 0 && source_queue.size() > 0) begin
          source_frame = source_queue.pop_front();
          source_beat = 0;
        end
        if (source_frame >= 0 && !(source_frame == source_pause_frame && source_beat == source_pause_beat)) begin
          s_axis_tdata = input_beats[frames[source_frame].vector * SLOT_BEATS + source_beat];
          s_axis_tlast = (source_beat == frames[source_frame].length - 1);
          s_axis_tvalid = 1'b1;
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
        end
      end
    end
  end

  // Output sink
  int sink_mode = SINK_READY;
  int sink_ready_percent = 60;
  longint sink_release_tick = 0;
  bit output_fire = 1'b0;
  int output_beat = 0;

  always @(negedge clk) begin
    case (sink_mode)
      SINK_READY: m_axis_tready = 1'b1;
      SINK_RANDOM: m_axis_tready = (random_next() % 100) < sink_ready_percent;
      SINK_STOP: m_axis_tready = 1'b0;
      SINK_HOLD_LAST: m_axis_tready = (output_beat != OUTPUT_BEATS - 1) || (tick + 1 >= sink_release_tick);
      default: m_axis_tready = 1'b1;
    endcase
  end

  // Core reset monitor
  // R0 and R1 are the first clk edges that sample rst_n low and high again.
  // A0 is the first axil_clk edge at or after R0, and A1 the first at or
  // after R1 + 3.
  longint edge_r0 = -1;
  longint edge_r1 = -1;
  longint edge_a0 = -1;
  longint edge_a1 = -1;
  bit core_reset_low = 1'b0;
  bit ports_closed = 1'b0;
  bit reset_acted = 1'b0;
  int reset_beat_frame = -1;
  int reset_beat_index = -1;
  logic [7:0] busy_history = '0;

  task automatic drop_all();
    int dropped;
    dropped = 0;
    for (int frame = 0; frame < frame_count; frame++)
      if (frames[frame].accepted && !frames[frame].done && !frames[frame].dropped) begin
        frames[frame].dropped = 1'b1;
        dropped++;
      end
    flight.delete();
    output_beat = 0;
    held = 0;
    source_abort = 1'b1;
    $display("cycle %0d: core reset at R0, %0d frames dropped, A0 at cycle %0d", tick, dropped, edge_a0);
  endtask

  task automatic watch_core_reset();
    // Number the reset edges
    if (!rst_n && !core_reset_low) begin
      core_reset_low = 1'b1;
      edge_r0 = tick;
      edge_a0 = axil_next ? tick : tick + 1;
      edge_r1 = -1;
      edge_a1 = -1;
      reset_beat_frame = -1;
      reset_beat_index = -1;
    end else if (rst_n && core_reset_low) begin
      core_reset_low = 1'b0;
      edge_r1 = tick;
      edge_a1 = axil_next ? tick + 4 : tick + 3;
      $display("cycle %0d: core reset ends at R1, A1 at cycle %0d", tick, edge_a1);
    end
    ports_closed = edge_r0 >= 0 && tick > edge_r0 && (core_reset_low || tick <= edge_r1 + 3);

    // Count the core logic reset as a clear
    if (edge_r0 >= 0 && tick >= edge_r0 + 3 && (core_reset_low || tick <= edge_r1 + 2))
      clear_ticks.push_back(tick);

    // Check outputs from the edge after R0 to R1 + 3
    if (ports_closed) begin
      held_change_tick = tick;
      progress_tick = tick;
      if (s_axis_tready || m_axis_tvalid || m_axis_tlast || m_axis_tuser != 0 || stat_busy || stat_frame_start)
        fail($sformatf("outputs not low in core reset: tready %b tvalid %b tlast %b tuser %04h busy %b start %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, stat_busy, stat_frame_start));
    end
  endtask

  // Input monitor
  task automatic watch_input();
    int frame;
    int beat;
    input_fire = s_axis_tvalid && s_axis_tready;
    if (!input_fire)
      return;
    frame = source_frame;
    beat = source_beat;
    progress_tick = tick;
    if (ports_closed)
      fail($sformatf("a beat was accepted after R0 at cycle %0d and before R1 + 4", edge_r0));

    // Note a beat taken at R0, which is dropped with its frame
    if (tick == edge_r0) begin
      reset_beat_frame = frame;
      reset_beat_index = beat;
    end
    if (frame < 0) begin
      fail("a beat was accepted with no frame offered");
      return;
    end
    if (beat == 0) begin
      int waiting;
      waiting = 0;
      foreach (flight[index])
        if (!frames[flight[index]].started)
          waiting++;
      if (waiting >= 2)
        fail($sformatf("%s was accepted while both buffers held frames", frame_name(frame)));
      frames[frame].accepted = 1'b1;
      frames[frame].first_tick = tick;
      if (held == 0)
        held_change_tick = tick;
      held++;
    end
    if (beat == stored_beat(frame)) begin
      frames[frame].stored = 1'b1;
      frames[frame].stored_tick = tick;
      flight.push_back(frame);
      count(EVENT_IN, 0);
      if (frames[frame].length != FRAME_BEATS)
        count(EVENT_FRAMING, 0);
      $display("cycle %0d: %s stored, %0d beats offered", tick, frame_name(frame), frames[frame].length);
    end
  endtask

  // Frame start monitor
  bit previous_frame_start = 1'b0;

  task automatic watch_frame_start();
    bit found;
    if (!ports_closed && stat_frame_start) begin
      if (previous_frame_start)
        fail("stat_frame_start is high for two cycles");
      found = 1'b0;
      foreach (flight[index])
        if (!found && !frames[flight[index]].started) begin
          frames[flight[index]].started = 1'b1;
          frames[flight[index]].start_tick = tick;
          found = 1'b1;
          progress_tick = tick;
        end
      if (!found)
        fail("stat_frame_start pulses with no stored frame waiting");
    end
    previous_frame_start = !ports_closed && stat_frame_start;
  endtask

  // Output monitor
  bit previous_stalled = 1'b0;
  logic [31:0] previous_tdata = '0;
  logic previous_tlast = 1'b0;
  logic [15:0] previous_tuser = '0;
  bit unexplained_valid = 1'b0;
  bit corrupt_pending = 1'b0;

  task automatic check_beat();
    int frame;
    int vector;
    logic [31:0] expected_data;
    logic expected_last;
    logic [15:0] expected_user;
    if (flight.size() == 0) begin
      fail($sformatf("output beat %08h tlast %b tuser %04h that no frame explains", m_axis_tdata, m_axis_tlast, m_axis_tuser));
      return;
    end
    frame = flight[0];
    vector = frames[frame].vector;
    expected_data = expect_beats[vector * OUTPUT_BEATS + output_beat];
    expected_last = (output_beat == OUTPUT_BEATS - 1);
    expected_user = expected_last ? expect_status[vector] : 16'h0;
    if (corrupt_pending) begin
      expected_data[0] = !expected_data[0];
      corrupt_pending = 1'b0;
    end

    // Time the first beat
    if (output_beat == 0) begin
      frames[frame].output_begun = 1'b1;
      frames[frame].output_tick = tick;
      if (!frames[frame].started)
        fail($sformatf("%s is output without a stat_frame_start pulse", frame_name(frame)));
      $display("cycle %0d: %s first beat, started at cycle %0d, stored at cycle %0d, %0d cycles from its start, %0d from its last stored beat",
               tick, frame_name(frame), frames[frame].start_tick, frames[frame].stored_tick,
               tick - frames[frame].start_tick, tick - frames[frame].stored_tick);
    end

    // Compare with the vectors
    if (m_axis_tdata != expected_data || m_axis_tlast != expected_last || m_axis_tuser != expected_user) begin
      if (frames[frame].mismatches == 0)
        fail($sformatf("%s beat %0d: expected data %08h tlast %b tuser %04h, got %08h %b %04h", frame_name(frame),
                       output_beat, expected_data, expected_last, expected_user, m_axis_tdata, m_axis_tlast, m_axis_tuser));
      frames[frame].mismatches++;
    end
    output_beat++;

    // Close the frame
    if (output_beat == OUTPUT_BEATS) begin
      frames[frame].done = 1'b1;
      frames[frame].done_tick = tick;
      void'(flight.pop_front());
      held--;
      if (held == 0)
        held_change_tick = tick;
      output_beat = 0;
      count(EVENT_OUT, expect_status[vector]);
      if (!expect_status[vector][FRAME_AGREE])
        count(EVENT_DISAGREE, 0);
      if (frames[frame].mismatches == 0)
        $display("cycle %0d: %s out, 32 beats match, status %04h, %0d cycles after its last stored beat", tick,
                 frame_name(frame), expect_status[vector], frames[frame].output_tick - frames[frame].stored_tick);
      else
        $display("cycle %0d: %s out, %0d of 32 beats differ", tick, frame_name(frame), frames[frame].mismatches);
    end
  endtask

  task automatic watch_output();
    output_fire = m_axis_tvalid && m_axis_tready;

    // Hold data while stalled
    if (!ports_closed && previous_stalled) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was accepted");
      else if (m_axis_tdata != previous_tdata || m_axis_tlast != previous_tlast || m_axis_tuser != previous_tuser)
        fail($sformatf("stalled output beat changed from %08h %b %04h to %08h %b %04h", previous_tdata, previous_tlast,
                       previous_tuser, m_axis_tdata, m_axis_tlast, m_axis_tuser));
    end

    // Keep tuser zero outside beat 31
    if (!ports_closed && !(m_axis_tvalid && m_axis_tlast) && m_axis_tuser != 0)
      fail($sformatf("m_axis_tuser is %04h outside beat 31", m_axis_tuser));

    // Allow valid only for a started frame
    if (!ports_closed && m_axis_tvalid && (flight.size() == 0 || !frames[flight[0]].started)) begin
      if (!unexplained_valid)
        fail("m_axis_tvalid is high with no started frame to output");
      unexplained_valid = 1'b1;
    end else begin
      unexplained_valid = 1'b0;
    end

    if (output_fire) begin
      progress_tick = tick;
      check_beat();
    end
    previous_stalled = !ports_closed && m_axis_tvalid && !m_axis_tready;
    previous_tdata = m_axis_tdata;
    previous_tlast = m_axis_tlast;
    previous_tuser = m_axis_tuser;
    if (previous_stalled)
      progress_tick = tick;
  endtask

  // Busy monitor
  task automatic watch_busy();
    busy_history = {busy_history[6:0], stat_busy};
    if (!ports_closed && tick - held_change_tick >= BUSY_SLACK && stat_busy != (held > 0))
      fail($sformatf("stat_busy is %b with %0d frames held", stat_busy, held));
  endtask

  // AXI4-Lite monitor
  typedef struct {
    logic [7:0] address;
    longint tick;
    bit busy;
    bit busy_steady;
  } read_request_t;

  read_request_t read_requests [$];
  int write_outstanding = 0;
  int write_waiting = 0;
  int write_latency = -1;

  function automatic int write_delay();
    return write_latency < 0 ? 0 : write_latency;
  endfunction
  bit axil_reset_previous = 1'b0;
  bit write_latency_exempt = 1'b0;
  bit write_fired = 1'b0;
  bit write_answered = 1'b0;
  bit read_fired = 1'b0;
  bit read_answered = 1'b0;
  bit write_fired_previous = 1'b0;
  bit read_fired_previous = 1'b0;
  longint write_fire_tick = 0;
  longint read_fire_tick = 0;
  logic [31:0] read_answer = '0;
  bit previous_b_stalled = 1'b0;
  bit previous_r_stalled = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;

  task automatic check_read(read_request_t request, logic [31:0] data);
    logic [31:0] expected;
    bit known;
    known = 1'b1;
    case (request.address[7:2])
      ADDRESS_ID[7:2]: expected = ID_VALUE;
      ADDRESS_CONFIG[7:2]: expected = CONFIG_VALUE;
      ADDRESS_STATUS[7:2]: begin
        known = 1'b0;
        if (data[31:5] != 0)
          fail($sformatf("STATUS reads %08h, bits 31:5 must be zero", data));
        if (request.busy_steady && data[STATUS_BUSY] != request.busy)
          fail($sformatf("STATUS reads %08h while stat_busy is %b", data, request.busy));
      end
      ADDRESS_FRAMES_IN[7:2], ADDRESS_FRAMES_OUT[7:2], ADDRESS_FRAMING_ERRORS[7:2], ADDRESS_DISAGREE_FRAMES[7:2],
      ADDRESS_LAST_STATUS[7:2]: begin
        int kind;
        known = 1'b0;
        case (request.address[7:2])
          ADDRESS_FRAMES_IN[7:2]: kind = EVENT_IN;
          ADDRESS_FRAMES_OUT[7:2]: kind = EVENT_OUT;
          ADDRESS_FRAMING_ERRORS[7:2]: kind = EVENT_FRAMING;
          ADDRESS_DISAGREE_FRAMES[7:2]: kind = EVENT_DISAGREE;
          default: kind = -1;
        endcase
        if (!counter_allows(kind, request.tick, data))
          fail($sformatf("register %02h reads %08h, expected %08h", request.address, data,
                         counter_value(kind, request.tick, 0)));
      end
      default: expected = 32'h0;
    endcase
    if (known && data != expected)
      fail($sformatf("register %02h reads %08h, expected %08h", request.address, data, expected));
  endtask

  task automatic watch_axil();
    bit core_free;
    bit core_closed;
    write_fired = 1'b0;
    write_answered = 1'b0;
    read_fired = 1'b0;
    read_answered = 1'b0;

    // Check register reset
    if (!axil_rst_n) begin
      if (axil_reset_previous && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
        fail($sformatf("AXI4-Lite outputs not low in register reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      write_outstanding = 0;
      write_waiting = 0;
      read_requests.delete();
      write_fired_previous = 1'b0;
      read_fired_previous = 1'b0;
      previous_b_stalled = 1'b0;
      previous_r_stalled = 1'b0;
      axil_reset_previous = 1'b1;
      return;
    end
    axil_reset_previous = 1'b0;
    if (s_axil_bresp != 2'b00 || s_axil_rresp != 2'b00)
      fail($sformatf("bresp %0d and rresp %0d must always be OKAY", s_axil_bresp, s_axil_rresp));

    // Close the slave after A0, and owe transfers again from the edge after A1
    core_closed = edge_a0 >= 0 && tick > edge_a0 && (core_reset_low || tick <= edge_a1);
    core_free = !core_closed;

    // Check write acceptance
    if (s_axil_awready != s_axil_wready)
      fail($sformatf("awready %b and wready %b differ", s_axil_awready, s_axil_wready));
    if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
      fail("awready is high without both awvalid and wvalid");
    write_fired = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    if (write_fired && s_axil_bvalid)
      fail("a write was accepted while its response was pending");
    if (write_fired && core_closed)
      fail($sformatf("a write was accepted after A0 at cycle %0d and before the edge after A1", edge_a0));

    // A write may wait one cycle for its ready, but the wait must be the same
    // every time.
    if (write_fired && write_latency_exempt)
      write_latency_exempt = 1'b0;
    else if (write_fired && core_free) begin
      if (write_latency < 0)
        write_latency = write_waiting;
      else if (write_waiting != write_latency)
        fail($sformatf("a write was accepted after %0d cycles, earlier writes after %0d", write_waiting, write_latency));
    end
    if (s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid && core_free && !write_fired)
      write_waiting++;
    else
      write_waiting = 0;
    if (write_waiting > 1)
      fail($sformatf("a write to %02h waited %0d cycles with no response pending", s_axil_awaddr, write_waiting));

    // Check write response
    if (write_fired_previous && !s_axil_bvalid)
      fail("bvalid did not rise in the cycle after the write was accepted");
    if (previous_b_stalled && (!s_axil_bvalid || s_axil_bresp != previous_bresp))
      fail("a stalled write response changed before it was taken");
    if (s_axil_bvalid && write_outstanding == 0)
      fail("bvalid is high with no write accepted");
    if (s_axil_bvalid && s_axil_bready && write_outstanding > 0) begin
      write_outstanding--;
      write_answered = 1'b1;
    end
    previous_b_stalled = s_axil_bvalid && !s_axil_bready;
    previous_bresp = s_axil_bresp;

    // Record a clear
    if (write_fired) begin
      write_outstanding++;
      write_fire_tick = tick;
      if (s_axil_awaddr[7:2] == ADDRESS_CONTROL[7:2] && s_axil_wstrb[0] && s_axil_wdata[0]) begin
        clear_ticks.push_back(tick + 1);
        clears_accepted++;
        $display("cycle %0d: clear %0d accepted", tick, clears_accepted);
      end
    end
    write_fired_previous = write_fired;

    // Check read acceptance
    read_fired = s_axil_arvalid && s_axil_arready;
    if (read_fired && s_axil_rvalid)
      fail("a read was accepted while its response was pending");
    if (read_fired && core_closed)
      fail($sformatf("a read was accepted after A0 at cycle %0d and before the edge after A1", edge_a0));
    if (s_axil_arvalid && !s_axil_rvalid && core_free && !read_fired)
      fail($sformatf("a read of %02h was not accepted with no response pending", s_axil_araddr));

    // Check read data
    if (read_fired_previous && !s_axil_rvalid)
      fail("rvalid did not rise in the cycle after the read was accepted");
    if (previous_r_stalled && (!s_axil_rvalid || s_axil_rdata != previous_rdata || s_axil_rresp != previous_rresp))
      fail("a stalled read response changed before it was taken");
    if (s_axil_rvalid && read_requests.size() == 0)
      fail("rvalid is high with no read accepted");
    if (s_axil_rvalid && s_axil_rready && read_requests.size() > 0) begin
      check_read(read_requests.pop_front(), s_axil_rdata);
      read_answered = 1'b1;
      read_answer = s_axil_rdata;
    end
    previous_r_stalled = s_axil_rvalid && !s_axil_rready;
    previous_rdata = s_axil_rdata;
    previous_rresp = s_axil_rresp;
    if (read_fired) begin
      read_requests.push_back('{address: s_axil_araddr, tick: tick, busy: stat_busy,
                                busy_steady: busy_history[3:0] == 4'h0 || busy_history[3:0] == 4'hF});
      read_fire_tick = tick;
    end
    read_fired_previous = read_fired;
  endtask

  // Watchdog
  task automatic watch_progress();
    bit owed;
    owed = flight.size() > 0 || source_frame >= 0 || source_queue.size() > 0;
    if (!owed)
      progress_tick = tick;
    if (tick - progress_tick > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: nothing moved for %0d cycles with %0d frames held", PROGRESS_LIMIT, flight.size()));
      finish_run();
    end
    if (tick > RUN_LIMIT) begin
      fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT));
      finish_run();
    end
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // Sample every port before each rising edge
  always @(posedge strobe) begin
    watch_core_reset();

    // Judge the core ports only after the power-up R0 edge. Before it they
    // still hold the power-up values of their flops.
    if (reset_acted) begin
      watch_input();
      watch_frame_start();
      watch_output();
      watch_busy();
    end
    reset_acted = edge_r0 >= 0;

    if (axil_next)
      watch_axil();
    if (tick == edge_r0)
      drop_all();
    watch_progress();
  end

  // Waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_stored(int frame);
    while (!frames[frame].stored && !frames[frame].dropped)
      @(negedge clk);
  endtask

  task automatic wait_started(int frame);
    while (!frames[frame].started && !frames[frame].dropped)
      @(negedge clk);
  endtask

  task automatic wait_done(int frame);
    while (!frames[frame].done && !frames[frame].dropped)
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (flight.size() > 0 || source_frame >= 0 || source_queue.size() > 0)
      @(negedge clk);
  endtask

  // AXI4-Lite master
  // Requests change on the falling edge of clk just after a rising edge of
  // axil_clk, so each holds for one and a half clk periods before it is sampled.
  task automatic axil_step();
    do
      @(negedge clk);
    while (!axil_clk);
  endtask

  task automatic axil_sync();
    if (clk || !axil_clk)
      axil_step();
  endtask

  task automatic axil_wait_response(bit is_write);
    int cycles;
    cycles = 0;
    while (!(is_write ? write_answered : read_answered) && cycles < AXIL_TIMEOUT) begin
      axil_step();
      cycles++;
    end
    if (cycles >= AXIL_TIMEOUT)
      fail($sformatf("no %s response after %0d cycles", is_write ? "write" : "read", AXIL_TIMEOUT));
  endtask

  task automatic axil_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobes);
    int cycles;
    axil_sync();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    cycles = 0;
    do begin
      axil_step();
      cycles++;
    end while (!write_fired && cycles < AXIL_TIMEOUT);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!write_fired)
      fail($sformatf("write to %02h not accepted after %0d cycles", address, AXIL_TIMEOUT));
    else if (s_axil_bready)
      axil_wait_response(1'b1);
  endtask

  task automatic axil_read(logic [7:0] address, output logic [31:0] data);
    int cycles;
    axil_sync();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycles = 0;
    do begin
      axil_step();
      cycles++;
    end while (!read_fired && cycles < AXIL_TIMEOUT);
    s_axil_arvalid = 1'b0;
    data = 'x;
    if (!read_fired)
      fail($sformatf("read of %02h not accepted after %0d cycles", address, AXIL_TIMEOUT));
    else if (s_axil_rready) begin
      axil_wait_response(1'b0);
      data = read_answer;
    end
  endtask

  task automatic clear_counters();
    axil_write(ADDRESS_CONTROL, 32'h1, 4'h1);
  endtask

  // Read the counters, which the monitor checks against its own count
  task automatic read_counters(string label);
    logic [31:0] frames_in;
    logic [31:0] frames_out;
    logic [31:0] framing;
    logic [31:0] disagree;
    logic [31:0] last_status;
    axil_read(ADDRESS_FRAMES_IN, frames_in);
    axil_read(ADDRESS_FRAMES_OUT, frames_out);
    axil_read(ADDRESS_FRAMING_ERRORS, framing);
    axil_read(ADDRESS_DISAGREE_FRAMES, disagree);
    axil_read(ADDRESS_LAST_STATUS, last_status);
    $display("cycle %0d: %s: frames in %0d, out %0d, with framing faults %0d, disagreeing %0d, last status %04h",
             tick, label, frames_in, frames_out, framing, disagree, last_status);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string label);
    logic [31:0] data;
    axil_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", label, address, data, expected));
  endtask

  // Resets
  // rst_n falls so that R0 is on an axil_clk edge or between two. A counter
  // read can be offered with it so that the slave first sees the read at A0.
  task automatic core_reset_begin(bit on_axil_edge, bit read_at_close);
    axil_sync();
    if (read_at_close) begin
      s_axil_araddr = ADDRESS_FRAMES_IN;
      s_axil_arvalid = 1'b1;
    end
    if (on_axil_edge)
      @(negedge clk);
    rst_n = 1'b0;
    if (on_axil_edge)
      $display("cycle %0d: core reset asserted, R0 on an axil_clk edge", tick);
    else
      $display("cycle %0d: core reset asserted, R0 between axil_clk edges", tick);
  endtask

  // Release rst_n so that R1 is R0 + cycles
  task automatic core_reset_end(int cycles);
    while (!core_reset_low)
      @(negedge clk);

    // Take any pending response while the core is in reset
    while (tick < edge_r0 + 2)
      @(negedge clk);
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;

    while (tick < edge_r0 + cycles - 1)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic core_reset(int cycles, bit on_axil_edge, bit clear_after);
    core_reset_begin(on_axil_edge, 1'b0);
    core_reset_end(cycles);
    hold_access(clear_after, 1'b1, 0);
  endtask

  task automatic axil_reset(int cycles, bit clear_after);
    axil_sync();
    axil_rst_n = 1'b0;
    $display("cycle %0d: register reset asserted", tick);
    repeat (cycles)
      axil_step();
    axil_rst_n = 1'b1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    hold_access(clear_after, 1'b0, tick + 2);
  endtask

  // Offer a clear or a read of FRAMES_IN and hold it until it is taken. After
  // a core reset it is owed at the axil_clk edge after A1, a write included,
  // because its ready was raised while the slave was closed. After a register
  // reset the read is owed at first_tick and the write follows the usual wait.
  task automatic hold_access(bit clear, bit core, longint first_tick);
    longint offered_tick;
    longint expected_tick;
    string reason;
    offered_tick = tick + 1;
    reason = core ? "after the core reset" : "after the register reset";
    write_latency_exempt = core && clear;
    if (clear) begin
      s_axil_awaddr = ADDRESS_CONTROL;
      s_axil_wdata = 32'h1;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      do
        axil_step();
      while (!write_fired && tick < offered_tick + 2 * AXIL_TIMEOUT);
      expected_tick = core ? edge_a1 + 2 : first_tick + 2 * write_delay();
      if (!write_fired || write_fire_tick != expected_tick)
        fail($sformatf("the clear held %s was accepted at cycle %0d, not %0d", reason, write_fire_tick,
                       expected_tick));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      axil_wait_response(1'b1);
      $display("cycle %0d: clear offered at cycle %0d and held %s, accepted at cycle %0d", tick, offered_tick, reason,
               write_fire_tick);
    end else begin
      s_axil_araddr = ADDRESS_FRAMES_IN;
      s_axil_arvalid = 1'b1;
      do
        axil_step();
      while (!read_fired && tick < offered_tick + 2 * AXIL_TIMEOUT);
      expected_tick = core ? edge_a1 + 2 : first_tick;
      if (!read_fired || read_fire_tick != expected_tick)
        fail($sformatf("the read held %s was accepted at cycle %0d, not %0d", reason, read_fire_tick, expected_tick));
      s_axil_arvalid = 1'b0;
      axil_wait_response(1'b0);
      $display("cycle %0d: read offered at cycle %0d and held %s, accepted at cycle %0d, FRAMES_IN %0d", tick,
               offered_tick, reason, read_fire_tick, read_answer);
    end
  endtask

  // Runs
  task automatic run_workload();
    int sent [8];
    int vectors [8] = '{VECTOR_RANDOM, VECTOR_RANDOM_ERRORS, VECTOR_ONE, VECTOR_ZERO, VECTOR_NOISELESS,
                        VECTOR_NOISELESS_WEAK, VECTOR_WEAK, VECTOR_CARRIED_ALPHA};
    longint interval;
    longint steady;
    longint start_to_output;
    int latency;

    // Offer every frame back to back
    foreach (vectors[index])
      sent[index] = send(vectors[index]);
    wait_quiet();
    read_counters("after the workload");

    // Check frame times
    steady = 0;
    for (int index = 1; index < $size(sent); index++) begin
      interval = frames[sent[index]].start_tick - frames[sent[index - 1]].start_tick;
      $display("frame start %0d to %0d: %0d cycles", index - 1, index, interval);
      if (index == 2)
        steady = interval;
      else if (index > 2 && interval != steady)
        fail($sformatf("frame time %0d differs from the steady %0d", interval, steady));
    end

    // Check start to first output
    start_to_output = frames[sent[0]].output_tick - frames[sent[0]].start_tick;
    foreach (sent[index]) begin
      longint measured;
      measured = frames[sent[index]].output_tick - frames[sent[index]].start_tick;
      if (measured != start_to_output)
        fail($sformatf("frame %0d takes %0d cycles from its start to output, frame 0 took %0d", index, measured,
                       start_to_output));
    end
    $display("start to first output: %0d cycles for all %0d frames", start_to_output, $size(sent));

    latency = frames[sent[0]].output_tick - frames[sent[0]].stored_tick;
    $display("latency %0d", latency);
    $display("FIGURE frame_cycles %0d", steady);
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE start_to_output_cycles %0d", start_to_output);
  endtask

  task automatic run_idle();
    // Read every register with no frame
    expect_register(ADDRESS_ID, ID_VALUE, "idle");
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "idle");
    expect_register(ADDRESS_STATUS, 32'h0, "idle");
    read_counters("idle");
    wait_cycles(2000);
    $display("cycle %0d: 2000 idle cycles, nothing came out", tick);

    // Reset each domain while idle
    core_reset(6, 1'b1, 1'b0);
    wait_cycles(200);
    axil_reset(3, 1'b0);
    wait_cycles(1000);
    expect_register(ADDRESS_STATUS, 32'h0, "idle after resets");
    expect_register(ADDRESS_ID, ID_VALUE, "idle after resets");
    read_counters("idle after resets");
    wait_cycles(1000);
  endtask

  task automatic run_latency();
    int vectors [3] = '{VECTOR_RANDOM, VECTOR_EARLY, VECTOR_LONG};
    int latency [3];

    // Send each frame to a free decoder
    foreach (vectors[index]) begin
      int frame;
      logic [31:0] status;
      frame = send(vectors[index]);

      // Check STATUS part way through the decode
      wait_started(frame);
      wait_cycles(3000);
      axil_read(ADDRESS_STATUS, status);
      $display("cycle %0d: STATUS %08h part way through the decode", tick, status);
      if (status[31:5] != 0 || status[4:3] != 2'b01 || status[0] != 1'b1 || status[2] == status[1])
        fail($sformatf("STATUS reads %08h while one frame decodes, expected busy, decoding and one buffer", status));
      wait_done(frame);
      latency[index] = frames[frame].output_tick - frames[frame].stored_tick;
      $display("latency %0d for vector %0d", latency[index], vectors[index]);
      if (latency[index] != latency[0])
        fail($sformatf("latency %0d of vector %0d differs from %0d", latency[index], vectors[index], latency[0]));
      wait_cycles(50);
    end
    read_counters("after the latency frames");
    $display("FIGURE latency_cycles %0d", latency[0]);
  endtask

  task automatic run_backpressure();
    int first;
    int second;
    int third;
    int last;
    int stall;
    logic [31:0] data;

    // Stall at random over frames back to back
    sink_mode = SINK_RANDOM;
    first = send(VECTOR_RANDOM);
    second = send(VECTOR_RANDOM_ERRORS);
    third = send(VECTOR_ONE);
    void'(send(VECTOR_ZERO));

    // Stall the first frame long enough that the second waits for it
    wait_started(first);
    while (!frames[first].output_begun)
      @(negedge clk);
    sink_mode = SINK_STOP;
    stall = (frames[first].output_tick - frames[first].start_tick) * 6 / 5;
    $display("cycle %0d: output stopped for %0d cycles", tick, stall);
    wait_cycles(stall / 2);
    axil_read(ADDRESS_STATUS, data);
    if (!data[STATUS_OUTPUT_PENDING] || !data[STATUS_BUSY])
      fail($sformatf("STATUS reads %08h with a stalled output frame", data));
    wait_cycles(stall / 2);
    sink_mode = SINK_RANDOM;
    wait_done(second);

    // Reset while the third frame is stalled part way out
    while (!(frames[third].output_begun && output_beat >= 7))
      @(negedge clk);
    sink_mode = SINK_STOP;
    wait_cycles(200);
    $display("cycle %0d: %s stalled at beat %0d", tick, frame_name(third), output_beat);
    core_reset(6, 1'b0, 1'b0);
    sink_mode = SINK_RANDOM;
    wait_cycles(2000);

    // Decode a new frame after the reset
    last = send(VECTOR_NOISELESS);
    wait_done(last);
    wait_cycles(20);
    read_counters("after the reset");
  endtask

  task automatic run_framing();
    int vectors [4] = '{VECTOR_EARLY, VECTOR_LONG, VECTOR_RANDOM, VECTOR_LONG};
    int sent [4];
    int framing;
    logic [31:0] data;

    foreach (vectors[index])
      sent[index] = send(vectors[index]);
    wait_done(sent[1]);
    read_counters("after two framing errors");
    wait_quiet();
    wait_cycles(20);

    // Count framing errors from the offered lengths
    framing = 0;
    foreach (vectors[index]) begin
      logic [15:0] status;
      status = expect_status[vectors[index]];
      if (frames[sent[index]].length != FRAME_BEATS)
        framing++;
      $display("%s: %0d beats offered, status %04h", frame_name(sent[index]), frames[sent[index]].length, status);
    end
    axil_read(ADDRESS_FRAMING_ERRORS, data);
    if (data != framing)
      fail($sformatf("FRAMING_ERRORS reads %0d, %0d frames had framing errors", data, framing));
    read_counters("after the framing frames");
  endtask

  // Accept a clear at edge T and the last output beat of a held frame at
  // edge T + offset, then read FRAMES_OUT. The clear acts at T + 1 and wins
  // over an event in that cycle, so the frame stays counted only for an
  // offset of 2 or more.
  task automatic clear_against_output(int frame, int offset);
    longint accept_tick;
    logic [31:0] frames_out;
    logic [31:0] last_status;

    // Wait for the held last beat
    wait_started(frame);
    while (!(frames[frame].output_begun && output_beat == OUTPUT_BEATS - 1 && m_axis_tvalid))
      @(negedge clk);
    wait_cycles(20);
    expect_register(ADDRESS_FRAMES_OUT, 32'h0, "before the clear");

    // Schedule the clear and the release
    axil_step();
    accept_tick = tick + 8;
    sink_release_tick = accept_tick + offset;
    repeat (3 - write_delay())
      axil_step();
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = 32'h1;
    s_axil_wstrb = 4'h1;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (write_delay())
      axil_step();
    s_axil_araddr = ADDRESS_FRAMES_IN;
    s_axil_arvalid = 1'b1;
    axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!write_fired || write_fire_tick != accept_tick)
      fail($sformatf("the clear was not accepted at cycle %0d", accept_tick));
    if (!read_fired || read_fire_tick != accept_tick)
      fail($sformatf("the read of FRAMES_IN was not accepted at cycle %0d", accept_tick));
    axil_wait_response(1'b0);
    $display("cycle %0d: FRAMES_IN read %0d in the cycle the clear was accepted", tick, read_answer);
    while (!frames[frame].done)
      @(negedge clk);
    sink_release_tick = RUN_LIMIT;
    wait_cycles(10);

    // Check the outcome
    axil_read(ADDRESS_FRAMES_OUT, frames_out);
    axil_read(ADDRESS_LAST_STATUS, last_status);
    $display("clear at cycle %0d, last beat at cycle %0d: FRAMES_OUT %0d LAST_STATUS %04h", accept_tick,
             frames[frame].done_tick, frames_out, last_status);
    if (frames[frame].done_tick != accept_tick + offset)
      fail($sformatf("the last beat was accepted at cycle %0d, not %0d", frames[frame].done_tick, accept_tick + offset));
    if (frames_out != (offset >= 2))
      fail($sformatf("FRAMES_OUT reads %0d with the last beat %0d cycles after the clear", frames_out, offset));
    clear_counters();
  endtask

  task automatic finish_split_write(string label);
    repeat (write_delay() + 1)
      axil_step();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (!write_fired)
      fail($sformatf("a write with %s was not accepted once both halves were valid", label));
    else
      axil_wait_response(1'b1);
  endtask

  task automatic run_axil();
    logic [31:0] data;
    logic [7:0] unmapped [5] = '{8'h24, 8'h28, 8'h3C, 8'h80, 8'hFC};
    int first;
    int second;
    int third;

    // Read every register and alias
    for (int address = 0; address <= ADDRESS_CONTROL; address += 4) begin
      axil_read(address[7:0], data);
      $display("register %02h reads %08h", address, data);
    end
    expect_register(8'h01, ID_VALUE, "ID alias");
    expect_register(8'h07, CONFIG_VALUE, "CONFIG alias");
    expect_register(8'h23, 32'h0, "CONTROL alias");
    foreach (unmapped[index])
      expect_register(unmapped[index], 32'h0, "unmapped");

    // Write where nothing must change
    axil_write(ADDRESS_ID, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDRESS_CONFIG, 32'hFFFF_FFFF, 4'hF);
    axil_write(ADDRESS_FRAMES_IN, 32'hFFFF_FFFF, 4'hF);
    foreach (unmapped[index])
      axil_write(unmapped[index], 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDRESS_ID, ID_VALUE, "after writes to read-only registers");
    expect_register(ADDRESS_CONFIG, CONFIG_VALUE, "after writes to read-only registers");
    expect_register(ADDRESS_FRAMES_IN, 32'h0, "after writes to read-only registers");
    $display("cycle %0d: writes to read-only and unmapped addresses ignored", tick);

    // Split writes both ways
    axil_sync();
    s_axil_awaddr = ADDRESS_CONTROL;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    repeat (3)
      axil_step();
    s_axil_wvalid = 1'b1;
    finish_split_write("late data");
    s_axil_awaddr = ADDRESS_ID;
    s_axil_wvalid = 1'b1;
    repeat (3)
      axil_step();
    s_axil_awvalid = 1'b1;
    finish_split_write("a late address");
    $display("cycle %0d: split writes accepted when both halves were valid", tick);

    // Write and read in the same cycle, then back to back
    fork
      axil_write(ADDRESS_CONTROL, 32'h0, 4'hF);
      axil_read(ADDRESS_ID, data);
    join
    if (write_fire_tick != read_fire_tick + 2 * write_delay())
      fail($sformatf("a write and a read presented together were accepted at cycles %0d and %0d", write_fire_tick,
                     read_fire_tick));
    for (int index = 0; index < 4; index++)
      expect_register(8'(index * 4), index == 0 ? ID_VALUE : index == 1 ? CONFIG_VALUE : 32'h0, "back to back");
    for (int index = 0; index < 3; index++)
      axil_write(ADDRESS_CONTROL, 32'h0, 4'hF);

    // Hold off both responses
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    fork
      axil_write(ADDRESS_CONTROL, 32'h0, 4'hF);
      axil_read(ADDRESS_CONFIG, data);
    join
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDRESS_ID;
    repeat (4)
      axil_step();
    if (write_fired || read_fired)
      fail("a second transfer was accepted while a response was pending");
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    axil_step();
    axil_step();
    if (!read_fired)
      fail("the waiting read was not accepted in the cycle after its response was taken");
    s_axil_arvalid = 1'b0;
    repeat (write_delay())
      axil_step();
    if (!write_fired)
      fail("the waiting write was not accepted once its response was taken");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    wait_cycles(8);
    $display("cycle %0d: stalled responses held and next transfers waited", tick);

    // Check counters and status over frames
    sink_mode = SINK_HOLD_LAST;
    sink_release_tick = RUN_LIMIT;
    first = send(VECTOR_RANDOM_ERRORS);
    second = send(VECTOR_RANDOM);
    third = send(VECTOR_LOW_SNR);
    wait_started(first);
    wait_stored(second);
    wait_cycles(500);
    axil_read(ADDRESS_STATUS, data);
    $display("cycle %0d: STATUS %08h with one frame decoding and one waiting", tick, data);
    if (data[4:0] != 5'b01111)
      fail($sformatf("STATUS reads %08h, expected busy, both buffers and decoding", data));
    read_counters("two frames stored");

    // Write one address bit away from CONTROL
    for (int bit_index = 2; bit_index < 8; bit_index++)
      axil_write(ADDRESS_CONTROL ^ (8'h1 << bit_index), 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDRESS_FRAMES_IN, 32'h2, "writes next to CONTROL");

    // Clear with wstrb[0] low, then high
    axil_write(ADDRESS_CONTROL, 32'h1, 4'hE);
    expect_register(ADDRESS_FRAMES_IN, 32'h2, "clear with wstrb[0] low");
    axil_write(ADDRESS_CONTROL, 32'hFFFF_FFFE, 4'hF);
    expect_register(ADDRESS_FRAMES_IN, 32'h2, "write of CONTROL with bit 0 low");
    axil_write(8'h23, 32'h1, 4'h1);
    expect_register(ADDRESS_FRAMES_IN, 32'h0, "clear through address 23");

    // Clear against a counted event
    axil_write(ADDRESS_CONTROL, 32'h1, 4'h1);
    clear_against_output(first, 1);
    clear_against_output(second, 2);
    clear_against_output(third, 0);
    sink_mode = SINK_READY;
    wait_quiet();
    axil_read(ADDRESS_STATUS, data);
    if (data != 0)
      fail($sformatf("STATUS reads %08h with no frame held", data));
    read_counters("after the clears");
  endtask

  task automatic run_reset_core();
    bit on_axil_edge;
    bit clear_after;
    int first;
    int second;
    int resumed;
    int cut;
    int last;
    int stored;

    // Take R0 on an axil_clk edge on odd runs and between edges on even runs
    on_axil_edge = clears_wanted % 2 == 1;
    clear_after = clears_wanted % 2 == 0;

    // Hold vector 0 part way in on odd runs, and keep a whole frame waiting on even runs
    first = send(VECTOR_RANDOM);
    if (clears_wanted % 2 == 1) begin
      second = send(VECTOR_RANDOM);
      source_pause_frame = second;
      source_pause_beat = RESUMED_BEAT;
    end else begin
      second = send(VECTOR_ONE);
    end

    // Clear while the first frame loads, so that the counters hold it at the reset
    for (int index = 0; index < clears_wanted; index++) begin
      clear_counters();
      read_counters($sformatf("after clear %0d", index + 1));
    end
    if (frames[first].stored)
      fail("the first frame was stored before the last clear");
    wait_stored(first);
    wait_cycles(3000);
    if (clears_wanted % 2 == 0 && !frames[second].stored)
      fail("the second frame is not waiting in its buffer");
    stored = frames[first].stored + frames[second].stored;

    // Reset with a read of FRAMES_IN taken at A0, its response held across the reset
    s_axil_rready = 1'b0;
    core_reset_begin(on_axil_edge, 1'b1);
    axil_step();
    s_axil_arvalid = 1'b0;
    if (!read_fired || read_fire_tick != edge_a0)
      fail($sformatf("the read offered for A0 at cycle %0d was not accepted there", edge_a0));
    fork
      core_reset_end(7);
      begin
        axil_wait_response(1'b0);
        $display("cycle %0d: read of FRAMES_IN accepted at A0, cycle %0d, R0 + %0d, returned %0d", tick,
                 read_fire_tick, read_fire_tick - edge_r0, read_answer);
        if (read_answer == 0 || read_answer != stored)
          fail($sformatf("the read accepted at A0 returned FRAMES_IN %0d, not the %0d frames stored before the reset",
                         read_answer, stored));

        // Resume the held frame from beat 100 as a new frame
        if (clears_wanted % 2 == 1) begin
          source_pause_frame = -1;
          resumed = send(VECTOR_RESUMED);
        end

        // Offer the next access during the reset and hold it
        hold_access(clear_after, 1'b1, 0);
      end
    join
    $display("cycle %0d: slave checked closed after A0 at cycle %0d up to A1 at cycle %0d, %0d errors so far", tick,
             edge_a0, edge_a1, errors);

    // Check the resumed frame and its counts
    if (clears_wanted % 2 == 1) begin
      wait_stored(resumed);
      $display("cycle %0d: resumed frame began at cycle %0d, R1 + %0d", tick, frames[resumed].first_tick,
               frames[resumed].first_tick - edge_r1);
      wait_cycles(20);
      expect_register(ADDRESS_FRAMES_IN, 32'h1, "after the resumed frame was stored");
      expect_register(ADDRESS_FRAMING_ERRORS, 32'h1, "after the resumed frame was stored");
      wait_done(resumed);
      wait_cycles(20);
      expect_register(ADDRESS_FRAMES_OUT, 32'h1, "after the resumed frame");
      expect_register(ADDRESS_LAST_STATUS, {16'h0, expect_status[VECTOR_RESUMED]}, "after the resumed frame");
      if (!frames[resumed].done || frames[resumed].mismatches != 0 || !expect_status[VECTOR_RESUMED][FRAME_EARLY])
        fail($sformatf("the resumed frame did not come out as vector %0d with EARLY set", VECTOR_RESUMED));
      else
        $display("cycle %0d: resumed frame out as one frame, %0d beats from beat %0d of vector %0d, status %04h",
                 tick, frames[resumed].length, RESUMED_BEAT, VECTOR_RANDOM, expect_status[VECTOR_RESUMED]);
    end

    // Cut a frame with a beat taken at R0, and send it again during the reset
    cut = send(VECTOR_ZERO);
    while (!(source_frame == cut && source_beat >= 40))
      @(negedge clk);
    core_reset_begin(!on_axil_edge, 1'b0);
    wait_cycles(2);
    last = send(VECTOR_ZERO);
    core_reset_end(6);
    if (reset_beat_frame != cut)
      fail($sformatf("no beat of %s was accepted at R0, cycle %0d", frame_name(cut), edge_r0));
    else if (!frames[cut].dropped)
      fail($sformatf("%s was not dropped with the beat accepted at R0", frame_name(cut)));
    else
      $display("cycle %0d: beat %0d of %s accepted at R0, cycle %0d, and dropped with its frame", tick,
               reset_beat_index, frame_name(cut), edge_r0);
    wait_stored(last);
    if (frames[last].first_tick < edge_r1 + 4)
      fail($sformatf("the first beat after the reset was accepted at cycle %0d, before R1 + 4", frames[last].first_tick));
    $display("cycle %0d: first beat after the reset accepted at cycle %0d, R1 + %0d", tick, frames[last].first_tick,
             frames[last].first_tick - edge_r1);

    // Decode the frame sent again, then clear once
    wait_done(last);
    wait_cycles(20);
    read_counters("after the reset");
    clear_counters();
    read_counters("after a clear");
  endtask

  task automatic run_reset_axil();
    int first;
    int second;
    int third;
    logic [31:0] data;

    first = send(VECTOR_RANDOM);
    second = send(VECTOR_RANDOM_ERRORS);
    third = send(VECTOR_ONE);
    wait_stored(second);
    for (int index = 0; index < clears_wanted; index++) begin
      wait_cycles(300);
      clear_counters();
      read_counters($sformatf("after clear %0d", index + 1));
    end

    // Reset with frames counted since the last clear
    wait_done(first);
    wait_stored(third);
    wait_cycles(500);
    read_counters("before the register reset");
    s_axil_rready = 1'b0;
    axil_read(ADDRESS_FRAMES_IN, data);
    axil_reset(3, 1'b0);
    if (read_answer != 1)
      fail($sformatf("FRAMES_IN reads %0d after the register reset, expected 1", read_answer));
    read_counters("after the register reset");

    // Reset with a clear accepted and its response pending
    wait_done(second);
    wait_cycles(100);
    s_axil_bready = 1'b0;
    clear_counters();
    axil_reset(2, 1'b0);
    expect_register(ADDRESS_FRAMES_OUT, 32'h0, "after a clear cut short by the register reset");
    wait_done(third);
    wait_cycles(20);
    read_counters("at the end");
    expect_register(ADDRESS_FRAMES_OUT, 32'h1, "at the end");
  endtask

  // Main run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_folder));
    void'($value$plusargs("clears=%d", clears_wanted));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    random_state = 32'h9E37_79B9 ^ seed;
    corrupt_pending = corrupt != 0;
    $display("test %s, clears %0d, seed %0d, clk period %0.3f ns", test_name, clears_wanted, seed, period_ns);
    load_vectors();

    // Apply both resets
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_cycles(8);
    while (axil_clk)
      @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_cycles(20);
    $display("cycle %0d: out of reset", tick);

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "axil": run_axil();
      "reset_core": run_reset_core();
      "reset_axil": run_reset_axil();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Drain and check the books
    wait_quiet();
    wait_cycles(50);
    for (int frame = 0; frame < frame_count; frame++)
      if (!frames[frame].done && !frames[frame].dropped)
        fail($sformatf("%s never came out", frame_name(frame)));
    finish_run();
  end

endmodule
