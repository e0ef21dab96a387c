// ==== sram_512x32.sv : 512x32 dual-port macro with read capture ====

module sram_512x32 #(
  parameter bit PORT1 = 1'b1
) (
  input  logic        clk,
  input  logic        p0_read,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_read,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        macro_clk1;
  logic        macro_csb1;
  logic [8:0]  macro_addr1;

  // Macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~(p0_read | p0_write)),
    .web0   (~p0_write),
    .wmask0 (4'hf),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (macro_clk1),
    .csb1   (macro_csb1),
    .addr1  (macro_addr1),
    .dout1  (macro_dout1)
  );

  // Read capture
  // Read data leaves the macro after the falling edge, so it is taken into
  // a flop at the next rising edge with no logic in front of it. The flop
  // loads in every cycle: a plain scan flop is much faster than one with an
  // enable, and every reader takes the data in the cycle after its read.
  always_ff @(posedge clk) begin
    p0_rdata <= macro_dout0;
  end

  if (PORT1) begin : g_port1
    assign macro_clk1  = clk;
    assign macro_csb1  = ~p1_read;
    assign macro_addr1 = p1_addr;

    always_ff @(posedge clk) begin
      p1_rdata <= macro_dout1;
    end
  end else begin : g_port1_tied
    // An unused port is held deselected, so that its address and select
    // pins take only tie cells. The clock stays on it, because a tied clock
    // pin leaves the macro's port unclocked in timing.
    logic [31:0] unused_dout1;

    assign macro_clk1   = clk;
    assign macro_csb1   = 1'b1;
    assign macro_addr1  = '0;
    assign unused_dout1 = macro_dout1;
    assign p1_rdata     = '0;
  end

endmodule
