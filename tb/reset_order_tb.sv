// =============================================================================
// reset_order_tb.sv : one-domain resets against skewed crossing paths
// =============================================================================

`timescale 1ns/1ps

module reset_order_tb;

  // ---- Codes -------------------------------------------------------------------

  localparam int NODE = 5;

  localparam logic [1:0] ST_DONE    = 2'b01;
  localparam logic [1:0] ST_RETRY   = 2'b10;
  localparam logic [1:0] ST_REFUSED = 2'b11;
  localparam logic [1:0] ST_LOST    = 2'b00;

  localparam logic [15:0] CONTROL       = 16'h0000;
  localparam logic [15:0] CODE_LENGTH   = 16'h0002;
  localparam logic [15:0] TARGET_ENABLE = 16'h0004;
  localparam logic [15:0] PULSE_DROPS   = 16'h0008;
  localparam logic [15:0] FREE_WORD     = 16'h1041;

  localparam real RESET_NS = 200.0;
  localparam real RING_NS  = 40.0;

  // ---- Clocks ------------------------------------------------------------------

  real  core_period = 12.0;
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
      #(RING_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_NS / 2.0);
    end
  end

  // ---- Design ------------------------------------------------------------------

  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        pulse_valid = 1'b0;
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
    .pulse_time      (32'h0),
    .pulse_number    (16'h0),
    .pulse_time_load (1'b0),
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

  // ---- Failure -------------------------------------------------------------------

  string episode;
  logic  failed = 1'b0;

  task automatic fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL: %s (%s, %0t)", message, episode, $realtime);
    $finish;
  endtask

  // ---- Skewed synchronizer inputs --------------------------------------------------

  // Each of the four signals that cross between the domains can be delayed
  // by one or two cycles of the receiving clock on its way into its
  // synchronizer, so that a raw reset and the toggle that it clears arrive
  // in either order (echo_synth specification, section 5.3). A zero-delay
  // simulation otherwise sees both change in one time step. The delay lines
  // are forced onto the synchronizers' inputs for the whole run, and a skew
  // of 0 passes the signal straight through.
  int ring_reset_skew = 0;
  int request_skew = 0;
  int core_reset_skew = 0;
  int acknowledge_skew = 0;

  logic [1:0] ring_reset_line = 2'b00;
  logic [1:0] request_line = 2'b00;
  logic [1:0] core_reset_line = 2'b00;
  logic [1:0] acknowledge_line = 2'b00;

  always @(posedge core_clk) begin
    ring_reset_line <= {ring_reset_line[0], ring_rst_n};
    request_line <= {request_line[0], dut.u_ring_cdc.request_toggle};
  end

  always @(posedge ring_clk) begin
    core_reset_line <= {core_reset_line[0], core_rst_n};
    acknowledge_line <= {acknowledge_line[0], dut.u_ring_cdc.acknowledge_toggle};
  end

  logic ring_reset_skewed;
  logic request_skewed;
  logic core_reset_skewed;
  logic acknowledge_skewed;

  always_comb begin
    ring_reset_skewed = ring_reset_skew == 0 ? ring_rst_n : ring_reset_line[ring_reset_skew - 1];
    request_skewed = request_skew == 0 ? dut.u_ring_cdc.request_toggle : request_line[request_skew - 1];
    core_reset_skewed = core_reset_skew == 0 ? core_rst_n : core_reset_line[core_reset_skew - 1];
    acknowledge_skewed = acknowledge_skew == 0 ? dut.u_ring_cdc.acknowledge_toggle
                                             : acknowledge_line[acknowledge_skew - 1];
  end

  initial begin
    force dut.u_ring_cdc.u_ring_reset_sync.d = ring_reset_skewed;
    force dut.u_ring_cdc.u_request_sync.d = request_skewed;
    force dut.u_ring_cdc.u_core_reset_sync.d = core_reset_skewed;
    force dut.u_ring_cdc.u_acknowledge_sync.d = acknowledge_skewed;
  end

  // ---- Transfer counts -----------------------------------------------------------

  // No transfer is ever replayed or invented by a reset (echo_synth
  // interface, section 7). Every transfer that the register bank starts must
  // have been posted by the ring node, and each post allows one start. A
  // posted transfer is pending until the core starts it or the ring domain
  // sees a reset that drops it, and no transfer may be posted while another
  // is pending.
  int   posts = 0;
  int   starts = 0;
  logic unstarted = 1'b0;
  logic pending = 1'b0;

  always @(posedge ring_clk) begin
    if (!dut.u_ring_cdc.core_running || !dut.u_ring_cdc.ring_sync_rst_n) pending = 1'b0;
    if (dut.u_ring_node.post_valid) begin
      if (pending) fail("a transfer was posted while the one before it was neither carried out nor dropped");
      posts++;
      pending = 1'b1;
      unstarted = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (dut.u_control_regs.start) begin
      if (!unstarted) fail($sformatf("transfer started in the core with no post since the last start: a replay of %04h",
                                     dut.u_ring_cdc.xfer_addr));
      starts++;
      unstarted = 1'b0;
      pending = 1'b0;
    end
  end

  // ---- Ring driver ---------------------------------------------------------------

  logic [15:0] tx_data [64];
  logic        tx_sof [64];
  longint      tx_cycle [64];
  int          tx_head = 0;
  int          tx_tail = 0;
  longint      ring_cycle = 0;
  logic [15:0] out_data [16];
  logic        out_valid [16];
  logic        out_sof [16];
  int          tag = 0;

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    out_data[4'(ring_cycle)] = ring_out_data;
    out_valid[4'(ring_cycle)] = ring_out_valid;
    out_sof[4'(ring_cycle)] = ring_out_sof;
    if (tx_head != tx_tail) begin
      ring_in_valid = 1'b1;
      ring_in_sof = tx_sof[tx_head % 64];
      ring_in_data = tx_data[tx_head % 64];
      tx_cycle[tx_head % 64] = ring_cycle;
      tx_head++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sof = 1'b0;
      ring_in_data = '0;
    end
  end

  // A frame queued on a rising ring edge has its header sampled by the next
  // rising edge and its last word three edges later.
  task automatic push_frame(input logic read_frame, input logic [15:0] address,
                            input logic [31:0] data, output int first);
    tag = (tag + 1) % 256;
    first = tx_tail;
    tx_data[tx_tail % 64] = {4'(NODE), read_frame, 1'b0, 2'b00, 8'(tag)};
    tx_sof[tx_tail % 64] = 1'b1;
    tx_data[(tx_tail + 1) % 64] = address;
    tx_sof[(tx_tail + 1) % 64] = 1'b0;
    tx_data[(tx_tail + 2) % 64] = data[31:16];
    tx_sof[(tx_tail + 2) % 64] = 1'b0;
    tx_data[(tx_tail + 3) % 64] = data[15:0];
    tx_sof[(tx_tail + 3) % 64] = 1'b0;
    tx_tail += 4;
  endtask

  task automatic frame_result(input int first, output logic [1:0] status, output logic [31:0] data);
    longint start;
    wait (tx_head > first);
    start = tx_cycle[first % 64];
    wait (ring_cycle >= start + 7);
    status = out_valid[4'(start + 4)] && out_sof[4'(start + 4)] ? out_data[4'(start + 4)][9:8] : ST_LOST;
    data = {out_data[4'(start + 6)], out_data[4'(start + 7)]};
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    int first;
    logic [1:0] status;
    logic [31:0] unused;
    for (int tries = 0; tries < 50; tries++) begin
      @(posedge ring_clk);
      push_frame(1'b0, address, data, first);
      frame_result(first, status, unused);
      if (status == ST_DONE) return;
      if (status == ST_LOST) fail($sformatf("write of %04h lost", address));
    end
    fail($sformatf("write of %04h never answered DONE", address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    int first;
    logic [1:0] status;
    for (int tries = 0; tries < 50; tries++) begin
      @(posedge ring_clk);
      push_frame(1'b1, address, 32'h0, first);
      frame_result(first, status, data);
      if (status == ST_DONE) return;
      if (status == ST_LOST) fail($sformatf("read of %04h lost", address));
    end
    fail($sformatf("read of %04h never answered DONE", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    if (data != value) fail($sformatf("read of %04h gave %08h, expected %08h: %s", address, data, value, what));
  endtask

  // The last transfer has come back to the ring, and the request toggle
  // stands at the given value for the next one.
  task automatic settle(input logic toggle);
    repeat (2) @(posedge ring_clk);
    wait (!dut.u_ring_cdc.in_flight);
    repeat (2) @(posedge ring_clk);
    if (dut.u_ring_cdc.request_toggle != toggle) begin
      ring_write(CODE_LENGTH, 32'h0);
      repeat (2) @(posedge ring_clk);
      wait (!dut.u_ring_cdc.in_flight);
      repeat (2) @(posedge ring_clk);
    end
    if (dut.u_ring_cdc.request_toggle != toggle) fail("request toggle not at the value the episode needs");
  endtask

  // ---- Resets ------------------------------------------------------------------------

  task automatic hold_reset(input logic core, input real at_ns);
    #(at_ns - $realtime);
    if (core) core_rst_n = 1'b0;
    else ring_rst_n = 1'b0;
    #(RESET_NS);
    if (core) core_rst_n = 1'b1;
    else ring_rst_n = 1'b1;
  endtask

  // ---- Ring reset after a completed clear -------------------------------------------

  // The last transfer is a PULSE_DROPS clear, which left both mailbox
  // toggles at 1. Armed pulse events with no time base loaded are counted
  // after it, so a replay of the clear by the ring reset shows as a lost
  // count. The reset falls at a given time into a core cycle.
  task automatic ring_reset_after_clear(input real phase_ns);
    real fall;
    int posts_before;
    int starts_before;
    settle(1'b0);
    posts_before = posts;
    starts_before = starts;
    ring_write(PULSE_DROPS, 32'h0);
    settle(1'b1);
    if (!dut.u_ring_cdc.acknowledge_toggle) fail("acknowledge toggle not at 1 after the clear");
    for (int k = 0; k < 3; k++) begin
      @(negedge core_clk);
      pulse_valid = 1'b1;
      @(negedge core_clk);
      pulse_valid = 1'b0;
    end
    repeat (4) @(negedge core_clk);
    fall = core_period * $ceil($realtime / core_period) + phase_ns;
    hold_reset(1'b0, fall);
    repeat (8) @(posedge ring_clk);
    expect_read(PULSE_DROPS, 32'd3, "the clear was carried out again by the ring reset");
    if (starts - starts_before != posts - posts_before)
      fail($sformatf("%0d posts but %0d starts around the ring reset", posts - posts_before, starts - starts_before));
  endtask

  // ---- Ring reset across a transfer ------------------------------------------------

  // A table write is in flight when the ring reset falls, or has just
  // completed. It either takes effect or never does (echo_synth interface,
  // section 7), and nothing is started twice.
  task automatic ring_reset_in_transfer(input int number, input real offset_ns);
    int first;
    logic [1:0] status;
    logic [31:0] unused;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real last_word;
    old_value = 32'h0A000000 | 32'(number);
    new_value = 32'h0B000000 | 32'(number);
    ring_write(FREE_WORD, old_value);
    settle(1'(number));
    @(posedge ring_clk);
    last_word = $realtime + 4.0 * RING_NS;
    push_frame(1'b0, FREE_WORD, new_value, first);
    fork
      hold_reset(1'b0, last_word + offset_ns);
      frame_result(first, status, unused);
    join
    repeat (8) @(posedge ring_clk);
    ring_read(FREE_WORD, data);
    if (data != old_value && data != new_value)
      fail($sformatf("table word %08h after a ring reset in a write of %08h over %08h", data, new_value, old_value));
  endtask

  // ---- Core reset in a transfer ------------------------------------------------------

  // The first frame posts the second transfer since the toggles were
  // cleared, so it is in flight with the request toggle at 0 and the
  // acknowledge at 1, and a second frame follows back to back. The core
  // reset falls from 60 ns before the first frame's last word to well after
  // its transfer has completed. Reads: the node holds the data of an earlier
  // read (first_value), and a DONE must carry the value that the read in
  // flight saw (second_value). Writes: the frames write first_value and
  // second_value to two free table words, which no reset clears. A DONE for
  // the second write means that the first was carried out. A write answered
  // DONE may be lost only if it was in flight when the reset fell or its
  // last word came before the node had to answer REFUSED, 3 ring cycles
  // after the fall (echo_synth interface, section 7), counted here from the
  // fall's arrival at the delayed synchronizer input.
  task automatic core_reset_in_transfer(input int number, input logic reads, input real offset_ns);
    int first_frame;
    int second_frame;
    logic [1:0] first_status;
    logic [1:0] second_status;
    logic [31:0] unused;
    logic [31:0] second_data;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] data;
    real last_word;
    real fall;
    real allowed;
    first_value = 32'h11000000 | 32'(number);
    second_value = 32'h22000000 | 32'(number);
    if (reads) begin
      ring_write(TARGET_ENABLE, first_value);
      expect_read(TARGET_ENABLE, first_value, "before the episode");
      ring_write(TARGET_ENABLE, second_value);
    end else begin
      ring_write(FREE_WORD, 32'h0);
      ring_write(FREE_WORD + 1, 32'h0);
    end
    settle(1'b1);

    @(posedge ring_clk);
    last_word = $realtime + 4.0 * RING_NS;
    fall = last_word + offset_ns;
    if (reads) begin
      push_frame(1'b1, TARGET_ENABLE, 32'h0, first_frame);
      push_frame(1'b1, TARGET_ENABLE, 32'h0, second_frame);
    end else begin
      push_frame(1'b0, FREE_WORD, first_value, first_frame);
      push_frame(1'b0, FREE_WORD + 1, second_value, second_frame);
    end
    fork
      hold_reset(1'b1, fall);
      begin
        frame_result(first_frame, first_status, unused);
        frame_result(second_frame, second_status, second_data);
      end
    join
    repeat (10) @(posedge ring_clk);

    // Reads
    if (reads) begin
      if (first_status == ST_DONE) fail("a read with no data held answered DONE");
      if (second_status == ST_DONE && second_data == first_value)
        fail($sformatf("read answered DONE with %08h, the data of an earlier read", second_data));
      if (second_status == ST_DONE && second_data != second_value)
        fail($sformatf("read answered DONE with %08h, expected %08h", second_data, second_value));
      expect_read(TARGET_ENABLE, 32'h0, "the first read after a core reset");
      return;
    end

    // Writes
    allowed = fall + RING_NS * real'(3 + core_reset_skew);
    ring_read(FREE_WORD, data);
    if (second_status == ST_DONE && data != first_value)
      fail($sformatf("write of %04h answered DONE while the write before it was never carried out",
                     FREE_WORD + 1));
    if (first_status == ST_DONE && data != first_value && last_word > allowed)
      fail($sformatf("write of %04h answered DONE after the ring saw the core reset, then lost", FREE_WORD));
    ring_read(FREE_WORD + 1, data);
    if (second_status == ST_DONE && data != second_value && last_word + 4.0 * RING_NS > allowed)
      fail($sformatf("write of %04h answered DONE after the ring saw the core reset, then lost", FREE_WORD + 1));
  endtask

  // ---- Runs ---------------------------------------------------------------------------

  task automatic start_block();
    #400.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring_write(CONTROL, 32'h1);
  endtask

  task automatic ring_episodes();
    int number;
    number = 0;
    for (int way = 0; way < 5; way++) begin
      ring_reset_skew = way < 3 ? way : 0;
      request_skew = way < 3 ? 0 : way - 2;
      for (int phase = 0; phase < 4; phase++) begin
        episode = $sformatf("ring reset after a clear, ring reset skew %0d, request skew %0d, phase %0d",
                            ring_reset_skew, request_skew, phase);
        ring_reset_after_clear(1.0 + 3.0 * real'(phase));
      end
      for (int offset = -60; offset <= 120; offset += 15) begin
        episode = $sformatf("ring reset in a write, ring reset skew %0d, request skew %0d, %0d ns",
                            ring_reset_skew, request_skew, offset);
        ring_reset_in_transfer(number, real'(offset));
        number++;
      end
    end
  endtask

  task automatic core_episodes();
    int number;
    string kind;
    number = 0;
    for (int way = 0; way < 5; way++) begin
      core_reset_skew = way < 3 ? way : 0;
      acknowledge_skew = way < 3 ? 0 : way - 2;
      for (int reads = 0; reads < 2; reads++) begin
        for (int offset = -60; offset <= 150; offset += 10) begin
          kind = reads ? "read" : "write";
          episode = $sformatf("core reset in a %s, core reset skew %0d, acknowledge skew %0d, %0d ns",
                              kind, core_reset_skew, acknowledge_skew, offset);
          core_reset_in_transfer(number, 1'(reads), real'(offset));
          number++;
        end
      end
    end
  endtask

  initial begin
    string which;
    episode = "start";
    if (!$value$plusargs("reset=%s", which)) which = "ring";
    fork
      begin
        #5_000_000.0;
        fail("watchdog");
      end
    join_none
    start_block();
    if (which == "core") core_episodes();
    else ring_episodes();
    $display("%0d transfers posted, %0d started", posts, starts);
    $display("BENCH PASS");
    $finish;
  end

endmodule
