// =============================================================================
// four_state_tb.v : four-state check of outputs after reset
// =============================================================================

`timescale 1ns/1ps

module four_state_tb;

  // ---- Run lengths -----------------------------------------------------------

  // RESET_NS is the minimum reset length of echo_synth interface, section 7.
  parameter RESET_NS       = 200;
  parameter RELEASE_CYCLES = 8;
  parameter CHECK_CYCLES   = 400;

  localparam CORE_HALF = 6.0;
  localparam RING_HALF = 20.0;

  // ---- Output classes --------------------------------------------------------

  // The control outputs are sample_valid, ring_out_valid and ring_out_sof.
  // An unknown on a data output fails as well, because echo_synth interface
  // holds sample_i and sample_q at zero while sample_valid is low (section 4)
  // and forwards every ring word, valid or not (section 5.2). scan_out is the
  // last flop of a chain once scan is inserted and is free in functional mode,
  // so it is only reported.
  localparam CONTROL = 0;
  localparam DEFINED = 1;
  localparam FREE    = 2;

  localparam OUTPUTS = 7;

  // ---- Phases ----------------------------------------------------------------

  localparam START   = 0;
  localparam RESET   = 1;
  localparam RELEASE = 2;
  localparam RUNNING = 3;
  localparam DONE    = 4;

  integer phase = START;

  // ---- Clocks and inputs -----------------------------------------------------

  reg        core_clk        = 1'b0;
  reg        ring_clk        = 1'b0;
  reg        core_rst_n      = 1'b0;
  reg        ring_rst_n      = 1'b0;
  reg        pulse_valid     = 1'b0;
  reg [31:0] pulse_time      = 32'd0;
  reg [15:0] pulse_number    = 16'd0;
  reg        pulse_time_load = 1'b0;
  reg        ring_in_valid   = 1'b0;
  reg        ring_in_sof     = 1'b0;
  reg [15:0] ring_in_data    = 16'd0;
  reg        test_mode       = 1'b0;
  reg        scan_en         = 1'b0;
  reg [7:0]  scan_in         = 8'd0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ---- Design ----------------------------------------------------------------

  wire        sample_valid;
  wire [23:0] sample_i;
  wire [23:0] sample_q;
  wire        ring_out_valid;
  wire        ring_out_sof;
  wire [15:0] ring_out_data;
  wire [7:0]  scan_out;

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
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ---- Unknown counts --------------------------------------------------------

  integer    unknown_reset   [0:OUTPUTS-1];
  integer    unknown_release [0:OUTPUTS-1];
  integer    unknown_running [0:OUTPUTS-1];
  real       first_time      [0:OUTPUTS-1];
  reg [23:0] first_value     [0:OUTPUTS-1];

  integer core_edges         = 0;
  integer ring_edges         = 0;
  integer running_core_edges = 0;
  integer running_ring_edges = 0;
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown_reset[index]   = 0;
      unknown_release[index] = 0;
      unknown_running[index] = 0;
      first_time[index]      = -1.0;
      first_value[index]     = 24'd0;
    end
  end

  // A Z bit makes the reduction unknown as well.
  task check_output;
    input integer    which;
    input [23:0]     value;
    begin
      if ((^value) === 1'bx) begin
        case (phase)
          RESET:   unknown_reset[which]   = unknown_reset[which] + 1;
          RELEASE: unknown_release[which] = unknown_release[which] + 1;
          RUNNING: unknown_running[which] = unknown_running[which] + 1;
        endcase
        if (first_time[which] < 0.0) begin
          first_time[which]  = $realtime;
          first_value[which] = value;
        end
      end
    end
  endtask

  task check_outputs;
    begin
      check_output(0, sample_valid);
      check_output(1, ring_out_valid);
      check_output(2, ring_out_sof);
      check_output(3, sample_i);
      check_output(4, sample_q);
      check_output(5, ring_out_data);
      check_output(6, scan_out);
    end
  endtask

  // The rising edges of the two clocks never meet (6 + 12k ns against
  // 20 + 40k ns), so the two checkers never share the tasks at once.
  always @(posedge core_clk) begin
    if (phase != START && phase != DONE) begin
      core_edges = core_edges + 1;
      if (phase == RUNNING) begin
        running_core_edges = running_core_edges + 1;
      end
      check_outputs;
    end
  end

  always @(posedge ring_clk) begin
    if (phase != START && phase != DONE) begin
      ring_edges = ring_edges + 1;
      if (phase == RUNNING) begin
        running_ring_edges = running_ring_edges + 1;
      end
      check_outputs;
    end
  end

  // ---- Sequence --------------------------------------------------------------

  // Checking starts after one ring_clk period, since the sample bus may take
  // one cycle to go low once the reset is asserted. Both resets rise at
  // RESET_NS, which falls between the rising edges of either clock.
  initial begin
    #(2.0 * RING_HALF);
    phase = RESET;

    #(RESET_NS - 2.0 * RING_HALF);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    phase      = RELEASE;

    repeat (RELEASE_CYCLES) @(posedge ring_clk);
    #1.0;
    phase = RUNNING;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    #1.0;
    phase = DONE;

    report;
    $finish;
  end

  // ---- Report ----------------------------------------------------------------

  integer failures;

  function integer output_class;
    input integer which;
    begin
      if (which <= 2) begin
        output_class = CONTROL;
      end else if (which <= 5) begin
        output_class = DEFINED;
      end else begin
        output_class = FREE;
      end
    end
  endfunction

  function [8*14-1:0] output_name;
    input integer which;
    begin
      case (which)
        0:       output_name = "sample_valid";
        1:       output_name = "ring_out_valid";
        2:       output_name = "ring_out_sof";
        3:       output_name = "sample_i";
        4:       output_name = "sample_q";
        5:       output_name = "ring_out_data";
        default: output_name = "scan_out";
      endcase
    end
  endfunction

  function [8*7-1:0] class_name;
    input integer which;
    begin
      case (output_class(which))
        CONTROL: class_name = "control";
        DEFINED: class_name = "data";
        default: class_name = "scan";
      endcase
    end
  endfunction

  task list_unknown;
    input integer first;
    input integer last;
    integer listed;
    begin
      listed = 0;
      for (index = first; index <= last; index = index + 1) begin
        if (unknown_reset[index] + unknown_release[index] + unknown_running[index] != 0) begin
          $write(" %0s", output_name(index));
          listed = listed + 1;
        end
      end
      if (listed == 0) begin
        $write(" none");
      end
      $display("");
    end
  endtask

  task report;
    integer unknown;
    begin
      failures = 0;

      $display("");
      $display("Edges checked: %0d core_clk and %0d ring_clk, of which %0d and %0d running",
               core_edges, ring_edges, running_core_edges, running_ring_edges);
      $display("");
      $display("| Output         | Class   | In reset | Release | Running | First unknown        | Result   |");
      $display("|----------------|---------|----------|---------|---------|----------------------|----------|");

      for (index = 0; index < OUTPUTS; index = index + 1) begin
        unknown = unknown_reset[index] + unknown_release[index] + unknown_running[index];
        $write("| %-14s | %-7s | %8d | %7d | %7d | ",
               output_name(index), class_name(index),
               unknown_reset[index], unknown_release[index], unknown_running[index]);
        if (unknown == 0) begin
          $write("%-20s | ", "none");
        end else begin
          $write("%10.1f ns %6h | ", first_time[index], first_value[index]);
        end
        if (unknown == 0) begin
          $display("%-8s |", "known");
        end else if (output_class(index) == FREE) begin
          $display("%-8s |", "reported");
        end else begin
          $display("%-8s |", "FAIL");
          failures = failures + 1;
        end
      end

      $display("");
      $write("Unknown control outputs:");
      list_unknown(0, 2);
      $write("Unknown data outputs:");
      list_unknown(3, OUTPUTS - 1);

      // A run that checked too few edges proves nothing.
      if (running_core_edges != CHECK_CYCLES || running_ring_edges < CHECK_CYCLES * 12 / 40 - 2) begin
        $display("Too few edges checked");
        failures = failures + 1;
      end

      $display("");
      if (failures == 0) begin
        $display("FOUR-STATE PASS");
      end else begin
        $display("FOUR-STATE FAIL");
      end
    end
  endtask

endmodule
