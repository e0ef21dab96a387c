// =============================================================================
// gate_idle_tb.sv : unit clocks held still while the block is idle
// =============================================================================

`timescale 1ns/1ps

module gate_idle_tb;

  echo_synth_tb bench ();

  // The window opens when the bus turns valid after arming. The idle run
  // arms the block once, with no target enabled, and keeps it so to the end.
  logic armed_seen = 1'b0;

  always @(posedge bench.sample_valid) armed_seen = 1'b1;

endmodule

// ---- Gate watch -----------------------------------------------------------------

// White-box check: no port shows whether a unit's clock runs, so a watch is
// bound into every clock gate cell, where it stands in the RTL and in a
// flattened netlist alike. The updater and the register bank take each
// event and its walk, so their gates are not watched.
module gate_watch (
  input logic gated_clk
);

  string path;
  logic  watched;

  function automatic logic holds(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    watched = !holds(path, "u_target_updater.") && !holds(path, "u_control_regs.");
  end

  always @(posedge gated_clk)
    if (watched && gate_idle_tb.armed_seen)
      gate_idle_tb.bench.fail({"clock gate ", path, " ran while the block was idle"});

endmodule

bind sky130_fd_sc_hd__sdlclkp_4 gate_watch u_gate_watch (.gated_clk(GCLK));
