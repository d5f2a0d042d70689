// =============================================================================
// sccd_sram_tp.sv   Two-port 512x16 SRAM with read capture
// =============================================================================

module sccd_sram_tp (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [15:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [15:0] write_data,
  input  logic [15:0] bit_mask
);

  logic [15:0] macro_data;

  // Port A only reads and port B only writes. Every driven input must come
  // straight from a register, because the macro's hold requirement is met by
  // delay cells on these nets alone. The macro has no collision logic.
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address),
    .A_DIN       (16'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (16'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (16'd0),
    .B_BIST_BM   (16'd0)
  );

  // Read capture
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
