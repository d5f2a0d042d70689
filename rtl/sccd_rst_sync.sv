// =============================================================================
// sccd_rst_sync.sv   Reset synchronizer, asynchronous assertion
// =============================================================================

module sccd_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the reset port drives the flops directly, so scan shift and
  // capture see no synchronizer delay. In functional mode only the second
  // stage leaves, so the raw port reaches nothing but this synchronizer.
  assign rst_n_sync = second_stage | (test_mode & rst_n);

endmodule
