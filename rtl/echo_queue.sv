// ==== echo_queue.sv : per-target emission queues and memory ports ====

module echo_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        armed,

  input  logic        append_valid,
  input  logic [4:0]  append_target,
  input  logic [31:0] append_due,
  input  logic [15:0] append_phase,
  input  logic [15:0] append_gain,
  output logic        append_ready,
  output logic [31:0] queue_full_set,

  input  logic        pop_valid,
  input  logic        pop_launch,
  input  logic [4:0]  pop_target,

  output logic        head_load_valid,
  output logic [4:0]  head_load_target,
  output logic [31:0] head_load_due,

  output logic [15:0] launch_phase,
  output logic [15:0] launch_gain,

  output logic        qd_read,
  output logic        qd_write,
  output logic [8:0]  qd_addr,
  output logic [31:0] qd_wdata,
  input  logic [31:0] qd_rdata,

  output logic        qi_read,
  output logic        qi_write,
  output logic [8:0]  qi_addr,
  output logic [31:0] qi_wdata,
  input  logic [31:0] qi_rdata
);

  localparam int TARGETS = 32;

  logic        queue_clock;
  logic        queue_enable;

  logic [3:0]  head_slot   [TARGETS];
  logic [4:0]  entry_count [TARGETS];
  logic        any_queued;

  logic [3:0]  pop_slot;
  logic [4:0]  pop_count;
  logic [3:0]  append_slot;
  logic [4:0]  append_count;
  logic        append_full;
  logic        append_accept;
  logic        append_store;
  logic        append_to_empty;

  logic        refill_stage1;
  logic        refill_stage2;
  logic [4:0]  refill_target1;
  logic [4:0]  refill_target2;
  logic        direct_stage1;
  logic        direct_stage2;
  logic [4:0]  direct_target1;
  logic [4:0]  direct_target2;
  logic [31:0] direct_due1;
  logic [31:0] direct_due2;

  // ===========================================================================
  // Pop side
  // ===========================================================================

  assign pop_slot  = head_slot[pop_target];
  assign pop_count = entry_count[pop_target];

  // The launch read of the info memory and the refill read of the due-time
  // memory both take priority over an append, and an append waits in any
  // cycle with a pop, so that it never meets a refill or a pop of its own
  // queue.
  assign qi_read = pop_valid && pop_launch;
  assign qd_read = pop_valid && pop_count > 5'd1;

  assign append_ready = !pop_valid;

  // ===========================================================================
  // Append side
  // ===========================================================================

  assign append_slot   = head_slot[append_target];
  assign append_count  = entry_count[append_target];
  assign append_full   = append_count[4];
  assign append_accept = armed && append_valid && append_ready;
  assign append_store  = append_accept && !append_full;

  // An append to an empty queue also becomes the head.
  assign append_to_empty = append_store && append_count == 5'd0;

  always_comb begin
    queue_full_set = '0;
    queue_full_set[append_target] = append_accept && append_full;
  end

  // ===========================================================================
  // Memory ports
  // ===========================================================================

  assign qd_write = append_store;
  assign qd_addr  = qd_read ? {pop_target, pop_slot + 4'd1} : {append_target, append_slot + append_count[3:0]};
  assign qd_wdata = append_due;

  assign qi_write = append_store;
  assign qi_addr  = qi_read ? {pop_target, pop_slot} : {append_target, append_slot + append_count[3:0]};
  assign qi_wdata = {append_phase, append_gain};

  assign launch_phase = qi_rdata[31:16];
  assign launch_gain  = qi_rdata[15:0];

  // ===========================================================================
  // Head and count registers
  // ===========================================================================

  always_comb begin
    any_queued = 1'b0;
    for (int t = 0; t < TARGETS; t++) begin
      any_queued = any_queued | (entry_count[t] != 5'd0);
    end
  end

  assign queue_enable = append_valid
                      | pop_valid
                      | refill_stage1
                      | refill_stage2
                      | direct_stage1
                      | direct_stage2
                      | (!armed && any_queued);

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (queue_enable),
    .test_enable (test_mode),
    .gated_clk   (queue_clock)
  );

  for (genvar t = 0; t < TARGETS; t++) begin : queue
    logic popped;
    logic appended;

    assign popped   = pop_valid && pop_target == 5'(t);
    assign appended = append_store && append_target == 5'(t);

    always_ff @(posedge queue_clock or negedge rst_n) begin
      if (!rst_n) begin
        head_slot[t]   <= '0;
        entry_count[t] <= '0;
      end else if (!armed) begin
        entry_count[t] <= '0;
      end else begin
        head_slot[t]   <= head_slot[t] + {3'd0, popped};
        entry_count[t] <= entry_count[t] - {4'd0, popped} + {4'd0, appended};
      end
    end
  end

  // ===========================================================================
  // Head load pipeline
  // ===========================================================================

  // An append that finds its queue empty is delayed by the two cycles of a
  // memory read, so it reaches the merge on the same timing as a refill. An
  // append never shares a cycle with a refill read, so the two never meet.
  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      refill_stage1 <= 1'b0;
      refill_stage2 <= 1'b0;
      direct_stage1 <= 1'b0;
      direct_stage2 <= 1'b0;
    end else if (!armed) begin
      refill_stage1 <= 1'b0;
      refill_stage2 <= 1'b0;
      direct_stage1 <= 1'b0;
      direct_stage2 <= 1'b0;
    end else begin
      refill_stage1 <= qd_read;
      refill_stage2 <= refill_stage1;
      direct_stage1 <= append_to_empty;
      direct_stage2 <= direct_stage1;
    end
  end

  always_ff @(posedge queue_clock) begin
    refill_target1 <= pop_target;
    refill_target2 <= refill_target1;
    if (append_to_empty) begin
      direct_target1 <= append_target;
      direct_due1    <= append_due;
    end
    if (direct_stage1) begin
      direct_target2 <= direct_target1;
      direct_due2    <= direct_due1;
    end
  end

  assign head_load_valid  = refill_stage2 || direct_stage2;
  assign head_load_target = refill_stage2 ? refill_target2 : direct_target2;
  assign head_load_due    = refill_stage2 ? qd_rdata : direct_due2;

endmodule
