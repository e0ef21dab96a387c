// =============================================================================
// idle_power_models.sv : clock gate and SRAM models for activity runs
// =============================================================================

// -----------------------------------------------------------------------------
// Integrated clock gates
// -----------------------------------------------------------------------------

// The Liberty view gives the gate no function, so it is modelled here as a
// latch that is open while CLK is low, followed by an AND with CLK.
module idle_power_clock_gate (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  idle_power_clock_gate u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  idle_power_clock_gate u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  idle_power_clock_gate u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));

endmodule

// -----------------------------------------------------------------------------
// SRAM macros
// -----------------------------------------------------------------------------

// Both ports take their inputs on the rising edge and act on the falling
// edge, as the macro does. Read data is held until the next read, so the
// capture flops see no change between reads.
module idle_power_sram #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [31:0]             dout1
);

  logic [31:0]             memory [2**ADDRESS_BITS];
  logic                    select0;
  logic                    write0;
  logic [3:0]              mask0;
  logic [ADDRESS_BITS-1:0] address0;
  logic [31:0]             data0;
  logic                    select1;
  logic [ADDRESS_BITS-1:0] address1;

  // Port 0, read and write
  always_ff @(posedge clk0) begin
    select0  <= !csb0;
    write0   <= !web0;
    mask0    <= wmask0;
    address0 <= addr0;
    data0    <= din0;
  end

  always_ff @(negedge clk0) begin
    if (select0 && write0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask0[byte_index]) begin
          memory[address0][8*byte_index +: 8] <= data0[8*byte_index +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end
  end

  // Port 1, read only
  always_ff @(posedge clk1) begin
    select1  <= !csb1;
    address1 <= addr1;
  end

  always_ff @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
    end
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  idle_power_sram #(.ADDRESS_BITS(8)) u_memory (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  idle_power_sram #(.ADDRESS_BITS(9)) u_memory (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
