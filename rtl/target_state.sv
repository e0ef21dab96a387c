// ==== target_state.sv : per-target frequency and phase accumulators ====

module target_state (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        target_write,
  input  logic        target_write_phase,
  input  logic [4:0]  target_write_index,
  input  logic [23:0] target_write_data,

  input  logic [4:0]  target_read_index,
  input  logic        target_read_freq_port,
  output logic [23:0] target_read_freq,
  output logic [15:0] target_read_phase,

  input  logic        launch_load,
  input  logic [4:0]  launch_target,
  output logic [23:0] launch_freq
);

  localparam int TARGETS = 32;

  logic        state_clock;
  logic        write_clock;
  logic [23:0] freq  [TARGETS];
  logic [15:0] phase [TARGETS];
  logic [4:0]  freq_index;
  logic [23:0] freq_selected;
  logic        launch_waiting;
  logic [4:0]  launch_held;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (launch_load | launch_waiting),
    .test_enable (test_mode),
    .gated_clk   (state_clock)
  );

  // ===========================================================================
  // Accumulators
  // ===========================================================================

  // The coarse gate keeps the clock pins of all 64 target gates still
  // between writes. Its output rests low, so their latches stay open and
  // take their enables as if they hung on core_clk.
  clock_gate u_coarse_gate (
    .clk         (core_clk),
    .enable      (target_write),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  // Each frequency and each phase has its own gate, so a write clocks only
  // the flops it changes and the flops need no enable multiplexer.
  for (genvar t = 0; t < TARGETS; t++) begin : target
    logic        freq_clock;
    logic        phase_clock;
    logic [23:0] freq_value;
    logic [15:0] phase_value;

    clock_gate u_freq_gate (
      .clk         (write_clock),
      .enable      (target_write && !target_write_phase && target_write_index == 5'(t)),
      .test_enable (test_mode),
      .gated_clk   (freq_clock)
    );

    clock_gate u_phase_gate (
      .clk         (write_clock),
      .enable      (target_write && target_write_phase && target_write_index == 5'(t)),
      .test_enable (test_mode),
      .gated_clk   (phase_clock)
    );

    always_ff @(posedge freq_clock or negedge rst_n) begin
      if (!rst_n) begin
        freq_value <= '0;
      end else begin
        freq_value <= target_write_data;
      end
    end

    always_ff @(posedge phase_clock or negedge rst_n) begin
      if (!rst_n) begin
        phase_value <= '0;
      end else begin
        phase_value <= target_write_data[15:0];
      end
    end

    assign freq[t]  = freq_value;
    assign phase[t] = phase_value;
  end

  // ===========================================================================
  // Read ports
  // ===========================================================================

  assign target_read_phase = phase[target_read_index];

  // The ring and the launches share one frequency port. A ring read takes
  // it first and the launch is taken one cycle later, which is still ahead
  // of the launch cycle, because no ring access follows its acknowledge at
  // once.
  assign freq_index       = target_read_freq_port ? target_read_index
                          : launch_waiting        ? launch_held
                          :                         launch_target;
  assign freq_selected    = freq[freq_index];
  assign target_read_freq = freq_selected;

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      launch_waiting <= 1'b0;
      launch_freq    <= '0;
    end else if (target_read_freq_port) begin
      launch_waiting <= launch_waiting || launch_load;
    end else if (launch_waiting || launch_load) begin
      launch_waiting <= 1'b0;
      launch_freq    <= freq_selected;
    end
  end

  always_ff @(posedge state_clock) begin
    if (launch_load) begin
      launch_held <= launch_target;
    end
  end

endmodule
