// =============================================================================
// sccd_inner_apriori.sv   Symbol a-priori sums from four lanes
// =============================================================================

module sccd_inner_apriori (
  input  logic [31:0]  apriori,
  output logic [159:0] symbol_sum
);

  logic signed [7:0] lane [4];
  logic signed [9:0] low  [4];
  logic signed [9:0] high [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      lane[t] = apriori[8*t +: 8];
    end
  end

  // Butterflies over lanes 0, 1 and lanes 2, 3
  always_comb begin
    low[0]  = '0;
    low[1]  = 10'(lane[0]);
    low[2]  = 10'(lane[1]);
    low[3]  = 10'(lane[0]) + 10'(lane[1]);
    high[0] = '0;
    high[1] = 10'(lane[2]);
    high[2] = 10'(lane[3]);
    high[3] = 10'(lane[2]) + 10'(lane[3]);
  end

  // Combining stage
  always_comb begin
    for (int u = 0; u < 16; u++) begin
      symbol_sum[10*u +: 10] = low[u % 4] + high[u / 4];
    end
  end

endmodule
