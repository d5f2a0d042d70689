// =============================================================================
// sccd_inner_boundary.sv   Window boundary metrics between iterations
// =============================================================================

module sccd_inner_boundary #(
  parameter int ENTRIES = 31
) (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       push,
  input  logic [9:0] push_metric,
  input  logic [1:0] read_index,
  output logic [9:0] read_metric
);

  // Metrics are pushed and read in window order, so the store is one shift
  // register and a read looks at most two entries past the head.

  logic       chain_clk;
  logic [9:0] chain [ENTRIES];

  sccd_icg u_icg (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      chain[i] <= chain[i+1];
    end
    chain[ENTRIES-1] <= push_metric;
  end

  always_comb begin
    case (read_index)
      2'd0:    read_metric = chain[0];
      2'd1:    read_metric = chain[1];
      default: read_metric = chain[2];
    endcase
  end

endmodule
