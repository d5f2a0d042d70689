// ==============================================================================
// sccd_icg_cell.sv   Clock-gate cell model for the testbench copy
// ==============================================================================
`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE || SCE;

  assign GCLK = CLK && enable;

endmodule
