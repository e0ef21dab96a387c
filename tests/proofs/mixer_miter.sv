// =============================================================================
// mixer_miter.sv : output stage against its stuck-enable mutant
// =============================================================================

module mixer_miter (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            armed,
  input  logic [4*24-1:0] lane_i,
  input  logic [4*24-1:0] lane_q
);

  logic        valid_original;
  logic        valid_mutant;
  logic [23:0] i_original;
  logic [23:0] i_mutant;
  logic [23:0] q_original;
  logic [23:0] q_mutant;

  output_mixer original (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .armed        (armed),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .sample_valid (valid_original),
    .sample_i     (i_original),
    .sample_q     (q_original)
  );

  output_mixer_mutant mutant (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .armed        (armed),
    .lane_i       (lane_i),
    .lane_q       (lane_q),
    .sample_valid (valid_mutant),
    .sample_i     (i_mutant),
    .sample_q     (q_mutant)
  );

  // The clock is an input that toggles at every solver step, so the gate's
  // latch sees both phases. Reset is held in the first step only.
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (started) assume (core_clk != $past(core_clk));
    if (!started) assume (!rst_n);
    assert (valid_original == valid_mutant && i_original == i_mutant && q_original == q_mutant);
  end

endmodule
