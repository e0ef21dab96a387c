// =============================================================================
// clock_gate_cell.v : latch model of the kit's clock gate cell
// =============================================================================

// The latch is open while CLK is low, as in sky130_fd_sc_hd__sdlclkp, so an
// enable that changes in the high phase reaches GCLK only at the next edge.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg open;

  always @* if (!CLK) open = GATE | SCE;

  assign GCLK = CLK & open;

endmodule
