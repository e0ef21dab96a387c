// =============================================================================
// echo_synth_tb.sv : self-checking top-level testbench
// =============================================================================

`timescale 1ns/1ps

module echo_synth_tb;

  // ---- Sizes and codes -------------------------------------------------------

  localparam int OPS_SIZE     = 16384;
  localparam int SAMPLES_SIZE = 65536;
  localparam int ECHOES_SIZE  = 8192;
  localparam int NODE         = 5;

  localparam logic [1:0] ST_DONE    = 2'b01;
  localparam logic [1:0] ST_RETRY   = 2'b10;
  localparam logic [1:0] ST_REFUSED = 2'b11;
  localparam logic [1:0] ST_LOST    = 2'b00;

  localparam logic [7:0] OP_WRITE          = 8'h01;
  localparam logic [7:0] OP_READ           = 8'h02;
  localparam logic [7:0] OP_AT             = 8'h03;
  localparam logic [7:0] OP_PULSE          = 8'h04;
  localparam logic [7:0] OP_LOAD           = 8'h05;
  localparam logic [7:0] OP_LOAD_ARMED     = 8'h06;
  localparam logic [7:0] OP_ARM            = 8'h07;
  localparam logic [7:0] OP_DISARM         = 8'h08;
  localparam logic [7:0] OP_WALK_FIGURE    = 8'h09;
  localparam logic [7:0] OP_PHASE_PREFIX   = 8'h0A;
  localparam logic [7:0] OP_LANES          = 8'h0B;
  localparam logic [7:0] OP_CORE_RESET     = 8'h0C;
  localparam logic [7:0] OP_TRANSFER_RESET = 8'h0D;
  localparam logic [7:0] OP_READ_CHOICE    = 8'h0E;
  localparam logic [7:0] OP_READ_FIRST     = 8'h0F;
  localparam logic [7:0] OP_READ_DELTA     = 8'h10;
  localparam logic [7:0] OP_RAW_FRAME      = 8'h11;
  localparam logic [7:0] OP_WATCHDOG       = 8'h12;
  localparam logic [7:0] OP_NOISE          = 8'h14;
  localparam logic [7:0] OP_BOTH_RESET     = 8'h15;
  localparam logic [7:0] OP_MARK           = 8'h16;
  localparam logic [7:0] OP_DISARM_AT      = 8'h17;
  localparam logic [7:0] OP_HELD_READ      = 8'h18;
  localparam logic [7:0] OP_END            = 8'h1F;
  localparam logic [7:0] OP_WALK_POINT     = 8'h20;

  // ---- Clocks ----------------------------------------------------------------

  real core_period = 12.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts 7.3 ns late so that its edges never meet the core's.
  initial begin
    #7.3;
    forever begin
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // ---- Design ----------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pulse_valid = 1'b0;
  logic [31:0] pulse_time = '0;
  logic [15:0] pulse_number = '0;
  logic        pulse_time_load = 1'b0;
  logic        sample_valid;
  logic [23:0] sample_i;
  logic [23:0] sample_q;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_sof = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic [15:0] ring_out_data;
  logic [7:0]  scan_out;

  echo_synth dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .pulse_valid     (pulse_valid),
    .pulse_time      (pulse_time),
    .pulse_number    (pulse_number),
    .pulse_time_load (pulse_time_load),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_sof     (ring_in_sof),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_sof    (ring_out_sof),
    .ring_out_data   (ring_out_data),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ---- Run state -------------------------------------------------------------

  string       test_name;
  int          lanes;
  logic [127:0] ops [OPS_SIZE];
  logic [127:0] samples [SAMPLES_SIZE];
  logic [127:0] echoes [ECHOES_SIZE];
  int          op_index;

  real         watchdog_deadline;

  logic        failed = 1'b0;

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (test %s, sample time %0d, %0t)", message, test_name, now_time, $realtime);
    $finish;
  endtask

  // ---- Core side: sample time, pulse port and sample checks --------------------

  longint      now_time;
  longint      core_cycle;
  logic        checking;

  longint      schedule_time [1024];
  logic [31:0] schedule_pulse [1024];
  logic [15:0] schedule_number [1024];
  int          schedule_head;
  int          schedule_tail;

  logic        load_request;
  logic        noise_active;
  logic        load_is_armed;
  logic [31:0] load_word;
  longint      load_time;

  logic        valid_allowed;
  logic        valid_required;
  logic        core_in_reset;
  int          reset_cycles;

  int          sample_index;
  int          echo_index;
  logic [63:0] nonzero_history;
  int          latency_min;
  int          latency_max;
  int          latency_count;
  longint      samples_checked;
  longint      last_valid_time;
  longint      nonzero_checked;

  // walk_writes point checking
  logic        point_active;
  longint      point_base;
  longint      point_end;
  int          point_first;
  int          point_last;
  logic        point_miss_old;
  logic        point_miss_new;

  function automatic logic [47:0] expected_sample(input longint time_value);
    while (sample_index < SAMPLES_SIZE && samples[sample_index][127:64] != '1
           && longint'(samples[sample_index][127:64]) < time_value && samples[sample_index][15:8] == 8'd0)
      sample_index++;
    if (sample_index < SAMPLES_SIZE && samples[sample_index][15:8] == 8'd0
        && longint'(samples[sample_index][127:64]) == time_value)
      return samples[sample_index][63:16];
    return '0;
  endfunction

  longint      point_first_seen;

  task automatic check_point_sample();
    logic [47:0] expect_old;
    logic [47:0] expect_new;
    longint offset;
    expect_old = '0;
    expect_new = '0;
    offset = now_time - point_base;
    for (int k = point_first; k < point_last; k++) begin
      if (longint'(samples[k][127:64]) == offset) begin
        if (samples[k][15:8] == 8'd1) expect_old = samples[k][63:16];
        if (samples[k][15:8] == 8'd2) expect_new = samples[k][63:16];
      end
    end
    if (point_first_seen < 0 && {sample_i, sample_q} != 0) point_first_seen = now_time;
    if ({sample_i, sample_q} != expect_old) point_miss_old = 1'b1;
    if ({sample_i, sample_q} != expect_new) point_miss_new = 1'b1;
  endtask

  task automatic check_latencies();
    while (echo_index < ECHOES_SIZE && echoes[echo_index][127:64] != '1
           && longint'(echoes[echo_index][127:64]) + 17 <= now_time) begin
      if (echoes[echo_index][48]) begin
        int found;
        longint due;
        due = longint'(echoes[echo_index][127:64]);
        found = 0;
        for (int k = 1; k <= 16 && found == 0; k++)
          if (nonzero_history[6'(due + longint'(k))]) found = k;
        if (found == 0)
          fail($sformatf("echo of target %0d due %0d never reached the bus",
                         echoes[echo_index][63:56], due));
        if (found < latency_min) latency_min = found;
        if (found > latency_max) latency_max = found;
        latency_count++;
      end
      echo_index++;
    end
  endtask

  always @(negedge core_clk) begin
    logic [47:0] expect_value;
    core_cycle = core_cycle + 1;
    now_time = now_time + 1;
    pulse_valid = 1'b0;
    pulse_time_load = 1'b0;

    // Pulse port
    if (noise_active) begin
      pulse_valid = 1'($urandom);
      pulse_time_load = 1'($urandom);
      pulse_time = $urandom;
      pulse_number = 16'($urandom);
    end else if (load_request) begin
      if (schedule_head != schedule_tail && schedule_time[schedule_head % 1024] == now_time)
        fail("time base load meets a scheduled pulse");
      pulse_time_load = 1'b1;
      pulse_time = load_word;
      if (!load_is_armed) now_time = load_time;
      load_request = 1'b0;
    end else if (schedule_head != schedule_tail) begin
      if (schedule_time[schedule_head % 1024] < now_time)
        fail($sformatf("pulse for %0d was scheduled too late", schedule_time[schedule_head % 1024]));
      if (schedule_time[schedule_head % 1024] == now_time) begin
        pulse_valid = 1'b1;
        pulse_time = schedule_pulse[schedule_head % 1024];
        pulse_number = schedule_number[schedule_head % 1024];
        schedule_head++;
      end
    end

    if (now_time >= trace_from && now_time <= trace_to)
      $display("core %0d: valid %b (%b%b) i %0d q %0d pulse %b %0d load %b", now_time, sample_valid, valid_allowed, valid_required,
               $signed(sample_i), $signed(sample_q), pulse_valid, pulse_time, pulse_time_load);

    // Sample bus
    if (sample_valid) last_valid_time = now_time;
    if (checking) begin
      if (!core_rst_n) reset_cycles++;
      if (core_in_reset && reset_cycles >= 2 && (sample_valid || sample_i != 0 || sample_q != 0))
        fail("sample bus not low one cycle into a core reset");
      if (sample_valid && !valid_allowed) fail("sample_valid high while the block is not armed");
      if (!sample_valid && valid_required) fail("sample_valid fell while armed");
      if (!sample_valid && (sample_i != 0 || sample_q != 0)) fail("sample bus not zero while invalid");
      nonzero_history[6'(now_time)] = sample_valid && (sample_i != 0 || sample_q != 0);
      if (sample_valid && point_active && now_time >= point_base && now_time <= point_end) begin
        check_point_sample();
      end else if (sample_valid) begin
        expect_value = expected_sample(now_time);
        samples_checked++;
        if (expect_value != 0) nonzero_checked++;
        if ({sample_i, sample_q} != expect_value)
          fail($sformatf("sample at %0d is (%0d, %0d), expected (%0d, %0d)", now_time,
                         $signed(sample_i), $signed(sample_q),
                         $signed(expect_value[47:24]), $signed(expect_value[23:0])));
      end else begin
        void'(expected_sample(now_time));
      end
      check_latencies();
    end
  end

  // ---- Ring side: word driver, forwarding monitor ------------------------------

  // A word queued for the ring: valid, sof, data and its expected treatment.
  // kind 0 is forwarded unchanged, 1 to 4 are the words of a complete frame
  // for this node, and read_frame marks a read.
  logic [15:0] tx_data [256];
  logic        tx_valid [256];
  logic        tx_sof [256];
  logic [2:0]  tx_kind [256];
  logic        tx_read [256];
  longint      tx_cycle [256];
  int          tx_head;
  int          tx_tail;

  longint      ring_cycle;
  logic [15:0] log_data [16];
  logic        log_valid [16];
  logic        log_sof [16];
  logic [2:0]  log_kind [16];
  logic        log_read [16];
  logic        log_lost [16];
  logic [15:0] out_data [16];
  logic        out_valid [16];
  logic        out_sof [16];
  logic        ring_checking;
  int          edges_after_rise;
  logic [1:0]  frame_status;
  logic        ring_trace;
  longint      trace_from;
  longint      trace_to;

  // Sample time of the core cycle that holds a header's ring edge, which is
  // now_time while core_clk is low and one more while it is high.
  longint      header_time;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) edges_after_rise = 0;
    else if (edges_after_rise < 1000) edges_after_rise++;
    log_lost[4'(ring_cycle)] = !ring_rst_n || edges_after_rise <= 2;
    if (ring_in_valid && ring_in_sof) header_time = now_time + longint'(core_clk);
  end

  always @(negedge ring_clk) begin
    int slot;
    logic forward;
    ring_cycle = ring_cycle + 1;
    slot = int'(ring_cycle % 16);

    if (ring_trace)
      $display("ring %0d: out %b %b %04h rst %b", ring_cycle, ring_out_valid, ring_out_sof,
               ring_out_data, ring_rst_n);

    // Observe this cycle's output
    out_data[slot] = ring_out_data;
    out_valid[slot] = ring_out_valid;
    out_sof[slot] = ring_out_sof;

    if (ring_checking && ring_cycle > 8) begin
      int past;
      past = int'((ring_cycle - 4) % 16);
      forward = ring_rst_n;
      for (int k = 1; k <= 4; k++)
        if (log_lost[4'(ring_cycle - longint'(k))]) forward = 1'b0;
      if (!forward) begin
        if (ring_out_valid || ring_out_sof || ring_out_data != 0)
          fail("ring output not low during or just after a ring reset");
      end else if (ring_out_valid != log_valid[past] || ring_out_sof != log_sof[past]) begin
        fail($sformatf("ring word %0d not forwarded four cycles later", ring_cycle - 4));
      end else begin
        case (log_kind[past])
          3'd1: begin
            frame_status = ring_out_data[9:8];
            if ((ring_out_data & 16'hFCFF) != (log_data[past] & 16'hFCFF))
              fail("header fields changed by the node");
            if (frame_status == 2'b00) fail("frame for this node answered without a status");
          end
          3'd3, 3'd4: begin
            if (!(log_read[past] && frame_status == ST_DONE) && ring_out_data != log_data[past])
              fail("data word changed in a frame that returns no data");
          end
          default: begin
            if (ring_out_data != log_data[past])
              fail($sformatf("ring word %0d changed in forwarding", ring_cycle - 4));
          end
        endcase
      end
    end

    // Drive this cycle's input
    if (tx_head != tx_tail) begin
      ring_in_valid = tx_valid[tx_head % 256];
      ring_in_sof = tx_sof[tx_head % 256];
      ring_in_data = tx_data[tx_head % 256];
      log_kind[slot] = tx_kind[tx_head % 256];
      log_read[slot] = tx_read[tx_head % 256];
      tx_cycle[tx_head % 256] = ring_cycle;
      tx_head++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = '0;
      log_kind[slot] = 3'd0;
      log_read[slot] = 1'b0;
    end
    log_valid[slot] = ring_in_valid;
    log_sof[slot] = ring_in_sof;
    log_data[slot] = ring_in_data;
    if (ring_trace)
      $display("ring %0d: in  %b %b %04h", ring_cycle, ring_in_valid, ring_in_sof, ring_in_data);
  end

  task automatic push_word(input logic valid, input logic sof, input logic [15:0] data,
                           input logic [2:0] kind, input logic read_frame);
    tx_valid[tx_tail % 256] = valid;
    tx_sof[tx_tail % 256] = sof;
    tx_data[tx_tail % 256] = data;
    tx_kind[tx_tail % 256] = kind;
    tx_read[tx_tail % 256] = read_frame;
    tx_cycle[tx_tail % 256] = -1;
    tx_tail++;
  endtask

  // Words are queued on a rising edge so that the driver picks them up at the
  // following falling edge and never races with it.
  task automatic push_frame(input logic [15:0] header, input logic [15:0] address,
                            input logic [31:0] data, input logic complete, output int first);
    logic read_frame;
    read_frame = header[11];
    first = tx_tail;
    push_word(1'b1, 1'b1, header, complete ? 3'd1 : 3'd0, read_frame);
    push_word(1'b1, 1'b0, address, complete ? 3'd2 : 3'd0, read_frame);
    push_word(1'b1, 1'b0, data[31:16], complete ? 3'd3 : 3'd0, read_frame);
    push_word(1'b1, 1'b0, data[15:0], complete ? 3'd4 : 3'd0, read_frame);
  endtask

  // Status and data words of a queued frame, once it has left the node
  task automatic frame_result(input int first, output logic [1:0] status,
                              output logic [31:0] read_data);
    longint start;
    int slot;
    wait (tx_head > first);
    start = tx_cycle[first % 256];
    wait (ring_cycle >= start + 7);
    slot = int'((start + 4) % 16);
    status = out_valid[slot] && out_sof[slot] ? out_data[slot][9:8] : ST_LOST;
    read_data = {out_data[4'(start + 6)], out_data[4'(start + 7)]};
  endtask

  task automatic send_frame(input logic [15:0] header, input logic [15:0] address,
                            input logic [31:0] data, input logic complete,
                            output logic [1:0] status, output logic [31:0] read_data);
    int first;
    @(posedge ring_clk);
    push_frame(header, address, data, complete, first);
    frame_result(first, status, read_data);
  endtask

  // ---- Ring accesses -----------------------------------------------------------

  logic core_refusal_allowed;
  int   tag;

  function automatic logic [15:0] header_word(input logic read_frame);
    tag = (tag + 1) % 256;
    return {4'(NODE), read_frame, 1'b0, 2'b00, 8'(tag)};
  endfunction

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] unused;
    for (int tries = 0; tries < 200; tries++) begin
      send_frame(header_word(1'b0), address, data, 1'b1, status, unused);
      if (status == ST_DONE) return;
      if (status == ST_REFUSED && !core_refusal_allowed)
        fail($sformatf("write to %04h refused outside a core reset", address));
      if (status == ST_LOST) fail("write frame lost");
    end
    fail($sformatf("write to %04h never answered DONE", address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    for (int tries = 0; tries < 200; tries++) begin
      send_frame(header_word(1'b1), address, 32'h0, 1'b1, status, data);
      if (status == ST_DONE) return;
      if (status == ST_REFUSED && !core_refusal_allowed)
        fail($sformatf("read of %04h refused outside a core reset", address));
      if (status == ST_LOST) fail("read frame lost");
    end
    fail($sformatf("read of %04h never answered DONE", address));
  endtask

  function automatic string status_name(input logic [1:0] status);
    case (status)
      ST_DONE:    return "DONE";
      ST_RETRY:   return "RETRY";
      ST_REFUSED: return "REFUSED";
      default:    return "no status";
    endcase
  endfunction

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // ---- Resets --------------------------------------------------------------------

  // Holds one or both resets low for length_ns from a time offset_ns ahead.
  task automatic pulse_resets(input logic core, input logic ring, input real offset_ns,
                              input real length_ns);
    #(offset_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_in_reset = 1'b1;
      core_refusal_allowed = 1'b1;
      reset_cycles = 0;
      valid_required = 1'b0;
    end
    if (ring) ring_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  task automatic after_core_reset();
    core_in_reset = 1'b0;
    valid_allowed = 1'b0;
    valid_required = 1'b0;
    wait_ring(8);
    core_refusal_allowed = 1'b0;
  endtask

  // ---- Case files ------------------------------------------------------------------

  task automatic load_case(input string name);
    string path;
    for (int k = 0; k < OPS_SIZE; k++) ops[k] = '1;
    for (int k = 0; k < SAMPLES_SIZE; k++) samples[k] = '1;
    for (int k = 0; k < ECHOES_SIZE; k++) echoes[k] = '1;
    path = {"tests/cases/", name, ".ops.hex"};
    $readmemh(path, ops);
    if (ops[0] == '1) fail({"no operations in ", path});
    path = {"tests/cases/", name, ".samples.hex"};
    $readmemh(path, samples);
    path = {"tests/cases/", name, ".echoes.hex"};
    $readmemh(path, echoes);
    op_index = 0;
    sample_index = 0;
    echo_index = 0;
  endtask

  // ---- Operations --------------------------------------------------------------------

  int          walk_figure;
  logic [1:0]  swept_status;
  logic [1:0]  first_status;
  logic        first_was_write;
  logic [31:0] first_data;
  logic [31:0] choice_value;
  int          phase_advanced;
  logic        phase_prefix_open;
  int          points_old;
  int          points_new;
  int          points_same;
  logic        spacing_wanted;

  task automatic do_arm();
    longint start;
    if (sample_valid) fail("sample_valid high before arming");
    valid_allowed = 1'b1;
    ring_write(16'h0000, 32'h1);
    start = now_time;
    while (!sample_valid) begin
      @(negedge core_clk);
      if (now_time > start + 200) fail("sample_valid did not rise after arming");
    end
    valid_required = 1'b1;
  endtask

  task automatic do_disarm();
    longint start;
    valid_required = 1'b0;
    ring_write(16'h0000, 32'h0);
    start = now_time;
    while (sample_valid) begin
      @(negedge core_clk);
      if (now_time > start + 200) fail("sample_valid did not fall after disarming");
    end
    valid_allowed = 1'b0;
  endtask

  task automatic do_read(input logic [127:0] op);
    logic [31:0] value;
    ring_read(op[111:96], value);
    if ((value & op[31:0]) != (op[95:64] & op[31:0]))
      fail($sformatf("read of %04h gave %08h, expected %08h under mask %08h",
                     op[111:96], value, op[95:64], op[31:0]));
  endtask

  // Walk limit (echo_synth specification, section 3.2)
  localparam int WALK_LIMIT = 96;

  task automatic do_walk_figure();
    logic [31:0] value;
    ring_read(16'h0006, value);
    if (value[7:0] == 0) fail("WALK_MAX is zero after a walk");
    if (int'(value[7:0]) > WALK_LIMIT)
      fail($sformatf("WALK_MAX is %0d, over the walk limit of %0d cycles", value[7:0], WALK_LIMIT));
    if (int'(value[7:0]) > walk_figure) walk_figure = int'(value[7:0]);
  endtask

  // Phase accumulators after a walk cut by a disarm: each one is either
  // untouched or advanced once, and the advanced ones come first.
  task automatic do_phase_prefix(input logic [127:0] op);
    logic [31:0] value;
    ring_read(16'h0120 + op[111:96], value);
    if (value[15:0] == op[79:64] && value[15:0] == op[15:0]) return;
    if (value[15:0] == op[15:0]) begin
      if (!phase_prefix_open) fail($sformatf("target %0d advanced after one that was not", op[111:96]));
      phase_advanced++;
    end else if (value[15:0] == op[79:64]) begin
      phase_prefix_open = 1'b0;
    end else begin
      fail($sformatf("phase of target %0d is %04h, neither %04h nor %04h", op[111:96],
                     value[15:0], op[79:64], op[15:0]));
    end
  endtask

  task automatic do_lanes();
    logic [31:0] value;
    ring_read(16'h000A, value);
    case (value)
      0: lanes = 4;
      1: lanes = 3;
      default: fail($sformatf("BUSY_DROPS after the lane probe is %0d", value));
    endcase
    $display("lanes: %0d", lanes);
  endtask

  task automatic do_core_reset(input logic [127:0] op);
    logic [1:0] status;
    logic [31:0] unused;
    real length_ns;
    logic ring_only;
    ring_only = op[97];
    length_ns = real'(op[15:0]);
    if (ring_only) begin
      pulse_resets(1'b0, 1'b1, real'(op[31:16]), length_ns);
      wait_ring(4);
      return;
    end
    fork
      pulse_resets(1'b1, 1'b0, real'(op[31:16]), length_ns);
      begin
        // A frame that ends well inside a long reset must be refused.
        if (length_ns >= 600.0) begin
          wait (!core_rst_n);
          wait_ring(4);
          send_frame(header_word(1'b1), 16'h0001, 32'h0, 1'b1, status, unused);
          if (core_rst_n == 1'b0 && status != ST_REFUSED) fail("frame not refused during a core reset");
        end
      end
    join
    after_core_reset();
  endtask

  // A ring transfer with a reset placed offset_ns after its first word, then
  // an access in the first ring cycle after the reset ends.
  task automatic do_transfer_reset(input logic [127:0] op);
    logic core;
    logic ring;
    logic first_read;
    logic swept_read;
    logic [15:0] address;
    logic [31:0] data;
    real offset_ns;
    real rise;
    real first_edge;
    logic [31:0] unused;
    core = op[116];
    ring = op[117];
    first_read = op[115];
    swept_read = op[114];
    address = op[111:96];
    data = op[95:64];
    offset_ns = real'(op[63:48]);
    first_was_write = !first_read;
    first_data = op[31:0];
    if (core) valid_allowed = 1'b1;
    @(posedge ring_clk);
    rise = $realtime + 0.1 + offset_ns + 200.0;
    first_edge = 7.3 + 40.0 * $ceil((rise - 7.3) / 40.0);
    fork
      send_frame(header_word(swept_read), address, data, 1'b1, swept_status, unused);
      begin
        #0.1;
        pulse_resets(core, ring, offset_ns, 200.0);
      end
      begin
        // Queued on the edge before the first one after the rise.
        #(first_edge - 60.0 - $realtime);
        if (ring) begin
          // Header and address arrive at the two edges that are still lost,
          // so the rest of the frame passes as plain words.
          send_frame({4'(NODE), first_read, 1'b0, 2'b00, 8'h77}, op[47:32], first_data, 1'b0,
                     first_status, unused);
          first_status = ST_LOST;
        end else begin
          send_frame(header_word(first_read), op[47:32], first_data, 1'b1, first_status, unused);
          if (first_read && first_status == ST_DONE) fail("first read after a core reset answered DONE");
          if (!first_read && first_status == ST_RETRY) fail("first write after a core reset answered RETRY");
          if (first_status == ST_LOST) fail("first access after a core reset lost");
        end
      end
    join
    if (core) after_core_reset();
    wait_ring(12);
  endtask

  task automatic do_read_choice(input logic [127:0] op);
    logic [31:0] value;
    ring_read(op[111:96], value);
    choice_value = value;
    if (value == op[95:64]) return;
    if (value == op[31:0] && swept_status inside {ST_DONE, ST_LOST}) return;
    fail($sformatf("read of %04h gave %08h after a reset in a transfer (old %08h, new %08h, status %0d)",
                   op[111:96], value, op[95:64], op[31:0], swept_status));
  endtask

  task automatic do_read_first(input logic [127:0] op);
    logic [31:0] value;
    logic [31:0] expect_value;
    ring_read(op[111:96], value);
    expect_value = first_was_write && first_status == ST_DONE ? first_data : op[95:64];
    if (value != expect_value)
      fail($sformatf("read of %04h gave %08h after the first access (status %0d), expected %08h",
                     op[111:96], value, first_status, expect_value));
  endtask

  task automatic do_read_delta(input logic [127:0] op);
    logic [31:0] value;
    ring_read(op[111:96], value);
    if (value != choice_value + op[95:64])
      fail($sformatf("read of %04h gave %08h, expected %08h", op[111:96], value,
                     choice_value + op[95:64]));
  endtask

  // Malformed or foreign frames: forwarded unchanged, no action.
  task automatic do_raw_frame(input logic [127:0] op);
    logic [15:0] header;
    logic [15:0] address;
    logic [31:0] data;
    header = op[95:80];
    address = op[79:64];
    data = op[31:0];
    @(posedge ring_clk);
    case (op[103:96])
      8'd1: begin
        push_word(1'b1, 1'b1, header, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, address, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, data[31:16], 3'd0, 1'b0);
        push_word(1'b1, 1'b0, data[15:0], 3'd0, 1'b0);
      end
      8'd2: begin
        push_word(1'b1, 1'b1, header, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, address, 3'd0, 1'b0);
        push_word(1'b0, 1'b0, 16'h0, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, data[31:16], 3'd0, 1'b0);
        push_word(1'b1, 1'b0, data[15:0], 3'd0, 1'b0);
      end
      8'd3: begin
        push_word(1'b1, 1'b1, header, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, address, 3'd0, 1'b0);
        push_word(1'b1, 1'b1, data[31:16], 3'd0, 1'b0);
        push_word(1'b1, 1'b0, data[15:0], 3'd0, 1'b0);
      end
      default: begin
        push_word(1'b1, 1'b1, header, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, address, 3'd0, 1'b0);
        push_word(1'b1, 1'b0, data[31:16], 3'd0, 1'b0);
      end
    endcase
    wait (tx_head == tx_tail);
    wait_ring(8);
  endtask

  // Random words on every input, for a start state that no reset has set.
  task automatic do_noise(input logic [127:0] op);
    ring_checking = 1'b0;
    checking = 1'b0;
    noise_active = 1'b1;
    for (int k = 0; k < int'(op[31:0]); k++) begin
      @(posedge ring_clk);
      push_word($urandom % 2 == 0, $urandom % 4 == 0, 16'($urandom), 3'd0, 1'b0);
    end
    wait (tx_head == tx_tail);
    noise_active = 1'b0;
  endtask

  task automatic do_both_reset(input logic [127:0] op);
    real offset_ns;
    offset_ns = real'($urandom % 4000) / 100.0;
    fork
      pulse_resets(1'b1, 1'b1, offset_ns, 200.0);
      begin
        wait (!core_rst_n);
        #(core_period * 2.5);
        checking = 1'b1;
        ring_checking = 1'b1;
      end
    join
    wait_ring(4);
    after_core_reset();
    valid_allowed = 1'b0;
  endtask

  // ---- Timed ring accesses -------------------------------------------------------------

  // A register write is carried out in core cycle H + 13, where H holds the
  // ring edge that samples the header (echo_synth interface, section 5.5),
  // and the bus turns invalid L cycles after a disarm (echo_synth interface,
  // section 8).
  localparam int REGISTER_WRITE_CYCLES = 13;
  localparam int DISARM_TO_INVALID     = 10;

  // Sample time of the core cycle that will hold the real time t, which is
  // header_time's count for a ring edge at t.
  function automatic longint sample_time_at(input real t);
    real into_cycle;
    longint falling_edges;
    falling_edges = longint'($floor(t / core_period)) - longint'($floor($realtime / core_period));
    into_cycle = t - core_period * $floor(t / core_period);
    return now_time + falling_edges + longint'(into_cycle >= core_period / 2.0);
  endfunction

  // A disarm carried out in a given window of sample times. The header goes
  // out at the first ring edge from which the write lands at or after the
  // window's start, so it lands within one ring period of it, and the fall
  // of sample_valid shows where it landed. A frame queued on a ring edge has
  // its header sampled at the next one, 40 ns later.
  task automatic do_disarm_at(input logic [127:0] op);
    longint aim;
    longint span;
    longint landing;
    longint start;
    int first;
    logic [1:0] status;
    logic [31:0] unused;
    aim = longint'(op[63:0]);
    span = longint'(op[95:64]);
    valid_required = 1'b0;
    forever begin
      @(posedge ring_clk);
      landing = sample_time_at($realtime + 40.0) + REGISTER_WRITE_CYCLES;
      if (landing >= aim) break;
    end
    if (landing > aim + span) fail($sformatf("no ring edge puts a disarm within %0d to %0d", aim, aim + span));
    push_frame(header_word(1'b0), 16'h0000, 32'h0, 1'b1, first);
    start = now_time;
    while (sample_valid) begin
      @(negedge core_clk);
      if (now_time > start + 200) fail("sample_valid did not fall after disarming");
    end
    landing = last_valid_time + 1 - DISARM_TO_INVALID;
    frame_result(first, status, unused);
    if (status != ST_DONE) fail({"timed disarm answered ", status_name(status)});
    if (landing < aim || landing > aim + span)
      fail($sformatf("timed disarm carried out at %0d, outside %0d to %0d", landing, aim, aim + span));
    $display("timed disarm carried out at %0d (%0d to %0d)", landing, aim, aim + span);
    valid_allowed = 1'b0;
  endtask

  // A read held across a later write (echo_synth interface, section 5.3).
  // Once a posted read has completed, a repeat is answered DONE even while a
  // write posted after it is in flight, and the DONE releases the hold. The
  // write goes out at a ring edge of the given phase against the core clock
  // (three ring periods are ten core periods), because in one of the three
  // the write's acknowledge is back before the read's last word.
  task automatic do_held_read(input logic [127:0] op);
    logic [15:0] address;
    logic [31:0] value;
    logic [15:0] write_address;
    logic [31:0] write_data;
    int phase;
    int write_first;
    int read_first;
    logic [1:0] status;
    logic [31:0] data;
    address = op[111:96];
    phase = int'(op[113:112]);
    value = op[95:64];
    write_address = op[47:32];
    write_data = op[31:0];
    ring_write(address, value);

    // Posted read, completed long before the repeat
    send_frame(header_word(1'b1), address, 32'h0, 1'b1, status, data);
    if (status != ST_RETRY)
      fail($sformatf("first read of %04h answered %s, expected RETRY", address, status_name(status)));
    repeat (100) @(negedge core_clk);

    // Write and repeated read back to back
    @(posedge ring_clk);
    while (ring_cycle % 3 != longint'(phase)) @(posedge ring_clk);
    push_frame(header_word(1'b0), write_address, write_data, 1'b1, write_first);
    push_frame(header_word(1'b1), address, 32'h0, 1'b1, read_first);
    frame_result(write_first, status, data);
    if (status != ST_DONE)
      fail($sformatf("write of %04h answered %s, expected DONE", write_address, status_name(status)));
    frame_result(read_first, status, data);
    if (status != ST_DONE)
      fail($sformatf("completed read of %04h answered %s while a later write was in flight, expected DONE",
                     address, status_name(status)));
    if (data != value)
      fail($sformatf("completed read of %04h gave %08h, expected %08h", address, data, value));

    // The DONE released the hold
    send_frame(header_word(1'b1), address, 32'h0, 1'b1, status, data);
    if (status != ST_RETRY)
      fail($sformatf("read of %04h after its DONE answered %s, expected RETRY", address, status_name(status)));
    ring_read(address, data);
    if (data != value) fail($sformatf("read of %04h gave %08h, expected %08h", address, data, value));
  endtask

  // ---- walk_writes ---------------------------------------------------------------------

  // Write bound (interface, section 5.5): an event whose port cycle is this
  // many core cycles after the header's cycle is walked with the new value.
  localparam int WRITE_BOUND = 13;

  int          bound_old_latest;
  int          bound_new_earliest;

  function automatic logic walk_reads(input logic [15:0] address);
    return address[15:8] == 8'h10 || address[15:5] == 11'h009;
  endfunction

  // One point: a write swept against two pulses; the bus must show either the
  // old value's echoes or the new value's, and the far points one of them only.
  task automatic do_walk_point(input logic [127:0] op);
    longint start;
    longint first_pulse;
    int offset;
    int lead;
    int gap;
    int window;
    int must;
    logic [1:0] status;
    logic [31:0] unused;
    longint due_offset;
    int latency;
    int margin;
    offset = int'($signed(op[63:48]));
    lead = int'(op[47:32]);
    gap = int'(op[31:16]);
    window = int'(op[15:0]);
    must = int'(op[119:118]);
    @(posedge ring_clk);
    start = now_time + 2;
    first_pulse = start + longint'(lead) + longint'(offset);
    schedule_time[schedule_tail % 1024] = first_pulse;
    schedule_pulse[schedule_tail % 1024] = 32'(first_pulse - 3);
    schedule_number[schedule_tail % 1024] = 16'(op_index);
    schedule_tail++;
    schedule_time[schedule_tail % 1024] = first_pulse + longint'(gap);
    schedule_pulse[schedule_tail % 1024] = 32'(first_pulse + longint'(gap) - 3);
    schedule_number[schedule_tail % 1024] = 16'(op_index + 1);
    schedule_tail++;
    while (point_last < SAMPLES_SIZE && samples[point_last][15:8] != 8'd0
           && samples[point_last][15:8] != 8'd3) point_last++;
    point_first = point_last + 1;
    point_last = point_first;
    while (point_last < SAMPLES_SIZE && samples[point_last][15:8] inside {8'd1, 8'd2}) point_last++;
    point_base = first_pulse;
    point_end = first_pulse + longint'(window);
    point_miss_old = 1'b0;
    point_miss_new = 1'b0;
    point_first_seen = -1;
    point_active = 1'b1;
    while (now_time < start + longint'(lead)) @(posedge ring_clk);
    send_frame(header_word(1'b0), op[111:96], op[95:64], 1'b1, status, unused);
    if (status != ST_DONE) fail($sformatf("swept write answered %0d", status));
    margin = int'(first_pulse - header_time);
    while (now_time <= point_end) @(negedge core_clk);
    point_active = 1'b0;
    if (walk_reads(op[111:96]) && !point_miss_old && margin > bound_old_latest) bound_old_latest = margin;
    if (walk_reads(op[111:96]) && !point_miss_new && margin < bound_new_earliest) bound_new_earliest = margin;
    if (walk_reads(op[111:96]) && margin >= WRITE_BOUND && point_miss_new)
      fail($sformatf("write to %04h not seen by the walk of an event %0d cycles after its header (bound %0d)",
                     op[111:96], margin, WRITE_BOUND));
    if (point_miss_old && point_miss_new)
      fail($sformatf("walk at offset %0d used neither the old nor the new value of %04h",
                     offset, op[111:96]));
    if (must == 1 && point_miss_old)
      fail($sformatf("walk at offset %0d did not use the old value of %04h", offset, op[111:96]));
    if (must == 2 && point_miss_new)
      fail($sformatf("walk at offset %0d did not use the new value of %04h", offset, op[111:96]));
    if (!point_miss_old && !point_miss_new) points_same++;
    else if (!point_miss_old) points_old++;
    else points_new++;
    due_offset = point_miss_old ? longint'(samples[point_first - 1][63:40])
                                : longint'(samples[point_first - 1][127:64]);
    if (point_first_seen < 0) fail("no echo seen for a swept write");
    latency = int'(point_first_seen - point_base - due_offset);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    latency_count++;
  endtask

  // ---- Main --------------------------------------------------------------------------

  initial begin
    logic [127:0] op;
    logic [7:0] code;

    now_time = -(longint'(1) << 40);
    core_cycle = 0;
    ring_cycle = 0;
    checking = 1'b0;
    ring_checking = 1'b0;
    schedule_head = 0;
    schedule_tail = 0;
    load_request = 1'b0;
    noise_active = 1'b0;
    load_is_armed = 1'b0;
    valid_allowed = 1'b0;
    valid_required = 1'b0;
    core_in_reset = 1'b0;
    reset_cycles = 0;
    nonzero_history = '0;
    latency_min = 1000;
    latency_max = 0;
    latency_count = 0;
    samples_checked = 0;
    last_valid_time = 0;
    nonzero_checked = 0;
    point_active = 1'b0;
    point_last = 0;
    tx_head = 0;
    tx_tail = 0;
    edges_after_rise = 1000;
    frame_status = 2'b00;
    core_refusal_allowed = 1'b0;
    tag = 0;
    walk_figure = 0;
    phase_advanced = 0;
    phase_prefix_open = 1'b1;
    points_old = 0;
    points_new = 0;
    points_same = 0;
    header_time = 0;
    bound_old_latest = -1000;
    bound_new_earliest = 1000;
    lanes = 0;
    choice_value = 0;
    swept_status = ST_LOST;
    first_status = ST_LOST;
    first_was_write = 1'b0;
    first_data = 0;
    for (int k = 0; k < 16; k++) begin
      log_lost[k] = 1'b1;
      log_valid[k] = 1'b0;
      log_sof[k] = 1'b0;
      log_data[k] = '0;
      log_kind[k] = 3'd0;
      log_read[k] = 1'b0;
      out_valid[k] = 1'b0;
      out_sof[k] = 1'b0;
      out_data[k] = '0;
    end

    ring_trace = $test$plusargs("ring_trace");
    trace_from = 1;
    trace_to = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    spacing_wanted = test_name == "workload";
    load_case(test_name);

    watchdog_deadline = 20_000_000.0;
    if (ops[0][127:120] == OP_WATCHDOG) watchdog_deadline = real'(ops[0][63:0]);
    fork
      forever begin
        #10_000.0;
        if ($realtime > watchdog_deadline) fail("watchdog");
      end
    join_none

    // Both resets from the start, unless the run starts from noise.
    if (ops[0][127:120] != OP_WATCHDOG || ops[1][127:120] != OP_NOISE) begin
      #400.0;
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      repeat (4) @(negedge core_clk);
      wait_ring(4);
      checking = 1'b1;
      ring_checking = 1'b1;
    end else begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    forever begin
      op = ops[op_index];
      op_index++;
      code = op[127:120];
      case (code)
        OP_WATCHDOG: watchdog_deadline = $realtime + real'(op[63:0]);
        OP_WRITE: ring_write(op[111:96], op[95:64]);
        OP_READ: do_read(op);
        OP_AT: begin
          if (now_time > longint'(op[63:0]))
            fail($sformatf("schedule overrun: mark %0d reached at %0d", op[63:0], now_time));
          while (now_time < longint'(op[63:0])) @(negedge core_clk);
        end
        OP_PULSE: begin
          schedule_time[schedule_tail % 1024] = longint'(op[63:0]);
          schedule_pulse[schedule_tail % 1024] = op[95:64];
          schedule_number[schedule_tail % 1024] = op[111:96];
          schedule_tail++;
        end
        OP_LOAD, OP_LOAD_ARMED: begin
          @(posedge core_clk);
          load_word = op[95:64];
          load_time = longint'(op[63:0]);
          load_is_armed = code == OP_LOAD_ARMED;
          load_request = 1'b1;
          @(posedge core_clk);
          @(negedge core_clk);
        end
        OP_ARM: do_arm();
        OP_DISARM: do_disarm();
        OP_WALK_FIGURE: do_walk_figure();
        OP_PHASE_PREFIX: do_phase_prefix(op);
        OP_LANES: begin
          do_lanes();
          op = ops[op_index];
          while (op[127:120] != OP_CORE_RESET) begin
            op_index++;
            op = ops[op_index];
          end
          do_core_reset(op);
          load_case($sformatf("%s_l%0d", test_name, lanes));
          now_time = -(longint'(1) << 40);
        end
        OP_CORE_RESET: do_core_reset(op);
        OP_TRANSFER_RESET: do_transfer_reset(op);
        OP_READ_CHOICE: do_read_choice(op);
        OP_READ_FIRST: do_read_first(op);
        OP_READ_DELTA: do_read_delta(op);
        OP_RAW_FRAME: do_raw_frame(op);
        OP_NOISE: do_noise(op);
        OP_BOTH_RESET: do_both_reset(op);
        OP_WALK_POINT: do_walk_point(op);
        OP_DISARM_AT: do_disarm_at(op);
        OP_HELD_READ: do_held_read(op);
        OP_MARK: begin
          while (now_time < longint'(op[63:0])) @(negedge core_clk);
          case (op[103:96])
            8'd1: $display("FIGURE load_start_ns %0d", longint'($realtime));
            8'd2: $display("FIGURE load_end_ns %0d", longint'($realtime));
            8'd3: $display("FIGURE idle_start_ns %0d", longint'($realtime));
            default: $display("FIGURE idle_end_ns %0d", longint'($realtime));
          endcase
        end
        OP_END: begin
          while (now_time < longint'(op[63:0])) @(negedge core_clk);
          if (schedule_head != schedule_tail) fail("pulses left unsent");
          if (phase_advanced > 0 || !phase_prefix_open)
            $display("walk cut by the disarm had advanced %0d targets", phase_advanced);
          if (points_old + points_new + points_same > 0) begin
            $display("swept walks: %0d old, %0d new, %0d alike", points_old, points_new, points_same);
            $display("walk-read words: old value seen up to %0d cycles after the header, new from %0d",
                     bound_old_latest, bound_new_earliest);
          end
          $display("samples checked: %0d, nonzero: %0d", samples_checked, nonzero_checked);
          if (walk_figure > 0) $display("FIGURE update_cycles %0d", walk_figure);
          if (latency_count > 0) begin
            if (latency_min != latency_max)
              fail($sformatf("echo latency varies from %0d to %0d", latency_min, latency_max));
            $display("FIGURE echo_latency %0d", latency_max);
          end
          if (spacing_wanted) report_spacing();
          $display("BENCH PASS");
          $finish;
        end
        default: fail($sformatf("unknown operation %02h at %0d", code, op_index - 1));
      endcase
    end
  end

  task automatic report_spacing();
    longint best;
    best = 1 << 40;
    for (int k = 1; k < ECHOES_SIZE && echoes[k][127:64] != '1; k++) begin
      if (echoes[k][63:56] != echoes[k - 1][63:56]
          && longint'(echoes[k][127:64]) - longint'(echoes[k - 1][127:64]) < best)
        best = longint'(echoes[k][127:64]) - longint'(echoes[k - 1][127:64]);
    end
    if (best == (1 << 40)) fail("no echo spacing to report");
    $display("FIGURE echo_spacing %0d", best);
  endtask

endmodule
