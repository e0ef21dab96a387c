// =============================================================================
// scan_flush_cells.v : clock gate and SRAM models for scan shift
// =============================================================================

// -----------------------------------------------------------------------------
// Integrated clock gates
// -----------------------------------------------------------------------------

// The Liberty view gives the gates no function, so the latch, transparent
// while CLK is low, and its AND with CLK are modelled here.
module scan_flush_clock_gate (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  scan_flush_clock_gate u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  scan_flush_clock_gate u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (CLK, GATE, SCE, GCLK);
  input  CLK;
  input  GATE;
  input  SCE;
  output GCLK;

  scan_flush_clock_gate u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

// -----------------------------------------------------------------------------
// SRAM macros
// -----------------------------------------------------------------------------

// No flop loads macro data while scan_en is high, so read data is zero.
module sky130_sram_1kbyte_1rw1r_32x256_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0,
                                          clk1, csb1, addr1, dout1);
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [7:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [7:0]  addr1;
  output [31:0] dout1;

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (clk0, csb0, web0, wmask0, addr0, din0, dout0,
                                          clk1, csb1, addr1, dout1);
  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule
