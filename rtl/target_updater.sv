// ==== target_updater.sv : per-pulse target walk and ring access ====

module target_updater (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        armed,
  input  logic [31:0] target_enable,
  input  logic [7:0]  code_length_m1,

  input  logic        event_valid,
  input  logic [31:0] event_time,
  input  logic [15:0] event_number,
  output logic        event_take,

  input  logic        state_req,
  input  logic        state_write,
  input  logic [8:0]  state_addr,
  input  logic [31:0] state_wdata,
  output logic        state_ack,
  output logic [31:0] state_rdata,

  output logic        tt_read,
  output logic        tt_write,
  output logic [7:0]  tt_addr,
  output logic [31:0] tt_wdata,
  input  logic [31:0] tt_rdata,

  output logic        target_write,
  output logic        target_write_phase,
  output logic [4:0]  target_write_index,
  output logic [23:0] target_write_data,
  output logic [4:0]  target_read_index,
  output logic        target_read_freq_port,
  input  logic [23:0] target_read_freq,
  input  logic [15:0] target_read_phase,

  output logic        append_valid,
  output logic [4:0]  append_target,
  output logic [31:0] append_due,
  output logic [15:0] append_phase,
  output logic [15:0] append_gain,
  input  logic        append_ready,
  output logic        append_urgent,

  output logic        walking,
  output logic        walk_done,
  output logic [7:0]  walk_cycles
);

  localparam logic [1:0] READ_CODE  = 2'd0;
  localparam logic [1:0] READ_DELAY = 2'd1;
  localparam logic [1:0] READ_STEP  = 2'd2;

  localparam int         BACKLOG        = 6;
  localparam logic [3:0] URGENT_WAITING = 4'd7;
  localparam logic [7:0] URGENT_CYCLE   = 8'd80;

  logic        updater_clock;
  logic        updater_enable;

  logic        ring_stage1;
  logic        ring_stage2;
  logic        ack_guard;
  logic        idle;
  logic        serve_ring;
  logic        ring_table_read;

  logic        walk_active;
  logic [7:0]  cycle_count;
  logic [31:0] walk_time;
  logic [15:0] dividend;
  logic [8:0]  divisor;
  logic [7:0]  remainder;
  logic [2:0]  divide_step;
  logic        dividing;
  logic        code_pending;
  logic [15:0] code;
  logic [15:0] phase_held;
  logic [31:0] pending;
  logic        second_half;
  logic [4:0]  current_target;
  logic [4:0]  next_target;
  logic [31:0] due;

  logic [8:0]  trial_high;
  logic [7:0]  partial;
  logic [8:0]  trial_low;
  logic [7:0]  remainder_next;

  logic        issue_code;
  logic        issue_delay;
  logic        issue_step;
  logic        issue_any;
  logic [7:0]  issue_addr;
  logic        tag1_valid;
  logic [1:0]  tag1_kind;
  logic [4:0]  tag1_target;
  logic        tag2_valid;
  logic [1:0]  tag2_kind;
  logic [4:0]  tag2_target;
  logic        step_return;
  logic        append_accept;
  logic        walk_last;
  logic        walk_tail;

  logic [3:0]  waiting;
  logic        walk_late;
  logic [68:0] held_new;
  logic [1:0]  held_count;
  logic        held_write;
  logic        held_read;
  logic        held_fill;
  logic [68:0] held_source;
  logic [68:0] held_entry [2];
  logic [68:0] held_oldest;
  logic [2:0]  backlog_count;
  logic [2:0]  backlog_write;
  logic [2:0]  backlog_read;
  logic        backlog_push;
  logic        backlog_pop;
  logic [68:0] backlog_entry [BACKLOG];

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  // A ring access is served only between walks and ahead of a waiting event.
  // The cycle after an acknowledge is skipped, in case a requester still
  // holds its request there. The register bank clears its request at the
  // acknowledge itself, so with it the guard never acts (run record: mutant
  // proofs).
  assign idle       = !walk_active && !ring_stage1 && !ring_stage2;
  assign serve_ring = idle && state_req && !ack_guard;
  assign event_take = idle && !serve_ring && armed && event_valid;

  assign ring_table_read = serve_ring && !state_write && !state_addr[8];

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  assign updater_enable = walk_active
                        | event_valid
                        | state_req
                        | ring_stage1
                        | ring_stage2
                        | ack_guard;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (updater_enable),
    .test_enable (test_mode),
    .gated_clk   (updater_clock)
  );

  // ===========================================================================
  // Ring access
  // ===========================================================================

  always_ff @(posedge updater_clock or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage1 <= 1'b0;
      ring_stage2 <= 1'b0;
      ack_guard   <= 1'b0;
    end else begin
      ring_stage1 <= ring_table_read;
      ring_stage2 <= ring_stage1;
      ack_guard   <= state_ack;
    end
  end

  assign state_ack   = (serve_ring && (state_write || state_addr[8])) || ring_stage2;
  assign state_rdata = ring_stage2    ? tt_rdata
                     : state_addr[5]  ? {16'd0, target_read_phase}
                     :                  {8'd0, target_read_freq};

  // ===========================================================================
  // Phase code division
  // ===========================================================================

  // Two restoring steps a cycle give N mod CODE_LENGTH in eight cycles.
  assign trial_high     = {remainder, dividend[15]};
  assign partial        = trial_high >= divisor ? 8'(trial_high - divisor) : trial_high[7:0];
  assign trial_low      = {partial, dividend[14]};
  assign remainder_next = trial_low >= divisor ? 8'(trial_low - divisor) : trial_low[7:0];

  // ===========================================================================
  // Read issue
  // ===========================================================================

  always_comb begin
    next_target = '0;
    for (int t = 31; t >= 0; t--) begin
      if (pending[t]) begin
        next_target = 5'(t);
      end
    end
  end

  assign issue_code  = walk_active && code_pending;
  assign issue_delay = walk_active && !dividing && !code_pending && !second_half && |pending;
  assign issue_step  = walk_active && second_half;
  assign issue_any   = issue_code || issue_delay || issue_step;

  always_comb begin
    if (issue_code) begin
      issue_addr = {1'b1, remainder[7:1]};
    end else if (issue_delay) begin
      issue_addr = {2'b00, next_target, 1'b0};
    end else begin
      issue_addr = {2'b00, current_target, 1'b1};
    end
  end

  assign tt_read  = issue_any || ring_table_read;
  assign tt_write = serve_ring && state_write && !state_addr[8];
  assign tt_addr  = walk_active ? issue_addr : state_addr[7:0];
  assign tt_wdata = state_wdata;

  // ===========================================================================
  // Walk control
  // ===========================================================================

  assign step_return   = tag2_valid && tag2_kind == READ_STEP;
  assign append_accept = append_valid && append_ready;
  assign walk_tail     = !dividing
                      && !code_pending
                      && !second_half
                      && !tag1_valid
                      && !tag2_valid
                      && pending == '0;
  assign walk_last     = append_accept && waiting == 4'd1 && walk_tail;

  always_ff @(posedge updater_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_active  <= 1'b0;
      cycle_count  <= '0;
      dividing     <= 1'b0;
      divide_step  <= '0;
      code_pending <= 1'b0;
      second_half  <= 1'b0;
      pending      <= '0;
    end else if (!armed) begin
      walk_active  <= 1'b0;
      dividing     <= 1'b0;
      code_pending <= 1'b0;
      second_half  <= 1'b0;
      pending      <= '0;
    end else if (event_take) begin
      walk_active  <= target_enable != '0;
      cycle_count  <= 8'd2;
      dividing     <= target_enable != '0;
      divide_step  <= '0;
      pending      <= target_enable;
    end else if (walk_active) begin
      cycle_count <= cycle_count + 8'd1;
      if (dividing) begin
        divide_step <= divide_step + 3'd1;
        if (divide_step == 3'd7) begin
          dividing     <= 1'b0;
          code_pending <= 1'b1;
        end
      end
      if (issue_code) begin
        code_pending <= 1'b0;
      end
      if (issue_delay) begin
        second_half <= 1'b1;
      end
      if (issue_step) begin
        second_half <= 1'b0;
        pending[current_target] <= 1'b0;
      end
      if (walk_last) begin
        walk_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge updater_clock) begin
    if (event_take) begin
      walk_time <= event_time;
      dividend  <= event_number;
      divisor   <= {1'b0, code_length_m1} + 9'd1;
      remainder <= '0;
    end else if (dividing) begin
      dividend  <= {dividend[13:0], 2'b00};
      remainder <= remainder_next;
    end
    if (issue_delay) begin
      current_target <= next_target;
    end
  end

  assign walking     = walk_active;
  assign walk_done   = (event_take && target_enable == '0) || (walk_active && walk_last);
  assign walk_cycles = walk_active ? cycle_count : 8'd1;

  // ===========================================================================
  // Read return
  // ===========================================================================

  always_ff @(posedge updater_clock or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else if (!armed) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue_any;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge updater_clock) begin
    tag1_kind   <= issue_code ? READ_CODE : issue_delay ? READ_DELAY : READ_STEP;
    tag1_target <= issue_delay ? next_target : current_target;
    tag2_kind   <= tag1_kind;
    tag2_target <= tag1_target;
    if (tag2_valid && tag2_kind == READ_CODE) begin
      code <= remainder[0] ? tt_rdata[31:16] : tt_rdata[15:0];
    end
    if (tag2_valid && tag2_kind == READ_DELAY) begin
      due        <= walk_time + {8'd0, tt_rdata[23:0]};
      phase_held <= target_read_phase;
    end
  end

  // ===========================================================================
  // Phase update and append
  // ===========================================================================

  assign target_read_index     = walk_active ? tag2_target : state_addr[4:0];
  assign target_read_freq_port = serve_ring && !state_write && state_addr[8] && !state_addr[5];
  assign target_write          = (armed && step_return) || (serve_ring && state_write && state_addr[8]);
  assign target_write_phase    = walk_active || state_addr[5];
  assign target_write_index    = walk_active ? tag2_target : state_addr[4:0];
  assign target_write_data     = walk_active ? {8'd0, phase_held + tt_rdata[31:16]} : state_wdata[23:0];

  // Appends wait oldest first in a front pair, which alone drives the
  // append outputs, and a backlog of six behind it. The pair is refilled
  // from its registered count, so an acceptance moves only counts and the
  // read pointer.
  //
  // An expired head's pop gives way to the oldest append only while seven
  // wait, or any wait from the walk's 80th cycle on (Specification, section
  // 3.2). Appends arrive at most one in two cycles and launches' pops take
  // at most one in two, so at most eight wait, and eight left at cycle 80
  // are taken by cycle 95, within the walk's limit of 96.
  assign held_new  = {tag2_target, due, phase_held + code, tt_rdata[15:0]};
  assign walk_late = cycle_count >= URGENT_CYCLE;

  assign backlog_push = step_return && (backlog_count != 3'd0 || held_count == 2'd2);
  assign held_fill    = (step_return || backlog_count != 3'd0) && held_count != 2'd2;
  assign backlog_pop  = held_fill && backlog_count != 3'd0;
  assign held_source  = backlog_count != 3'd0 ? backlog_entry[backlog_read] : held_new;

  always_ff @(posedge updater_clock or negedge rst_n) begin
    if (!rst_n) begin
      waiting       <= '0;
      held_count    <= '0;
      held_write    <= 1'b0;
      held_read     <= 1'b0;
      backlog_count <= '0;
      backlog_write <= '0;
      backlog_read  <= '0;
    end else if (!armed) begin
      waiting       <= '0;
      held_count    <= '0;
      held_write    <= 1'b0;
      held_read     <= 1'b0;
      backlog_count <= '0;
      backlog_write <= '0;
      backlog_read  <= '0;
    end else begin
      waiting       <= waiting + {3'd0, step_return} - {3'd0, append_accept};
      held_count    <= held_count + {1'b0, held_fill} - {1'b0, append_accept};
      held_write    <= held_write ^ held_fill;
      held_read     <= held_read ^ append_accept;
      backlog_count <= backlog_count + {2'd0, backlog_push} - {2'd0, backlog_pop};
      if (backlog_push) begin
        backlog_write <= backlog_write == 3'(BACKLOG - 1) ? 3'd0 : backlog_write + 3'd1;
      end
      if (backlog_pop) begin
        backlog_read <= backlog_read == 3'(BACKLOG - 1) ? 3'd0 : backlog_read + 3'd1;
      end
    end
  end

  always_ff @(posedge updater_clock) begin
    if (held_fill && !held_write) begin
      held_entry[0] <= held_source;
    end
    if (held_fill && held_write) begin
      held_entry[1] <= held_source;
    end
    for (int k = 0; k < BACKLOG; k++) begin
      if (backlog_push && backlog_write == 3'(k)) begin
        backlog_entry[k] <= held_new;
      end
    end
  end

  assign held_oldest   = held_entry[held_read];
  assign append_valid  = held_count != 2'd0;
  assign append_urgent = waiting >= URGENT_WAITING || (walk_late && waiting != 4'd0);
  assign append_target = held_oldest[68:64];
  assign append_due    = held_oldest[63:32];
  assign append_phase  = held_oldest[31:16];
  assign append_gain   = held_oldest[15:0];

endmodule
