// =============================================================================
// sccd_inner_extrinsic.sv   Symbol posteriors and bit extrinsics
// =============================================================================

module sccd_inner_extrinsic (
  input  logic         clk,
  input  logic [127:0] energy,
  input  logic [31:0]  apriori,
  input  logic [9:0]   alpha,
  input  logic [9:0]   beta,
  output logic [31:0]  extrinsic
);

  logic [159:0]       symbol_sum;
  logic signed [9:0]  alpha_value;
  logic signed [9:0]  beta_value;
  logic signed [10:0] metric_sum;
  logic signed [10:0] metric_difference;
  logic signed [10:0] even_path [8];
  logic signed [10:0] odd_path  [8];
  logic signed [11:0] posterior [16];

  logic signed [11:0] posterior_q [16];
  logic [31:0]        apriori_posterior_q;

  logic signed [11:0] pair_low   [8];
  logic signed [11:0] pair_high  [8];
  logic signed [11:0] quad_low   [4];
  logic signed [11:0] quad_high  [4];
  logic signed [11:0] best_one   [4];
  logic signed [11:0] best_zero  [4];

  logic signed [11:0] best_one_q  [4];
  logic signed [11:0] best_zero_q [4];
  logic [31:0]        apriori_marginal_q;

  function automatic logic signed [11:0] larger(
    input logic signed [11:0] left,
    input logic signed [11:0] right
  );
    return (right > left) ? right : left;
  endfunction

  // ---------------------------------------------------------------------------
  // Posteriors
  // ---------------------------------------------------------------------------

  sccd_inner_apriori u_apriori (
    .apriori    (apriori),
    .symbol_sum (symbol_sum)
  );

  // State metrics around the symbol
  always_comb begin
    alpha_value       = alpha;
    beta_value        = beta;
    metric_sum        = 11'(alpha_value) + 11'(beta_value);
    metric_difference = 11'(alpha_value) - 11'(beta_value);
  end

  // Best path through each tone pair
  // A symbol of even parity leaves state s' on tone {v, s'}, one of odd parity
  // on tone {v, ~s'}. Each choice compares the tone pair's energy gap with a
  // sum of state metrics, so no adder lies in front of the comparator.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      logic signed [10:0] energy0;
      logic signed [10:0] energy1;
      logic signed [10:0] gap;
      energy0 = {3'b000, energy[16*v +: 8]};
      energy1 = {3'b000, energy[16*v+8 +: 8]};
      gap     = energy0 - energy1;
      if (metric_sum > gap) begin
        even_path[v] = energy1 + metric_sum;
      end else begin
        even_path[v] = energy0;
      end
      if (metric_difference > -gap) begin
        odd_path[v] = energy0 + 11'(alpha_value);
      end else begin
        odd_path[v] = energy1 + 11'(beta_value);
      end
    end
  end

  always_comb begin
    for (int u = 0; u < 16; u++) begin
      logic signed [9:0] symbol_value;
      symbol_value = symbol_sum[10*u +: 10];
      if (((u ^ (u >> 1) ^ (u >> 2) ^ (u >> 3)) & 1) == 1) begin
        posterior[u] = 12'(symbol_value) + 12'(odd_path[u / 2]);
      end else begin
        posterior[u] = 12'(symbol_value) + 12'(even_path[u / 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    posterior_q         <= posterior;
    apriori_posterior_q <= apriori;
  end

  // ---------------------------------------------------------------------------
  // Marginals
  // ---------------------------------------------------------------------------

  // Butterfly of maxima
  // Bits 0 and 1 are removed for lanes 3 and 2, bits 3 and 2 for lanes 1 and 0.
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      pair_low[v]  = larger(posterior_q[2*v], posterior_q[2*v+1]);
      pair_high[v] = larger(posterior_q[v], posterior_q[v+8]);
    end
    for (int w = 0; w < 4; w++) begin
      quad_low[w]  = larger(pair_low[2*w], pair_low[2*w+1]);
      quad_high[w] = larger(pair_high[w], pair_high[w+4]);
    end
    best_zero[3] = larger(quad_low[0], quad_low[1]);
    best_one[3]  = larger(quad_low[2], quad_low[3]);
    best_zero[2] = larger(quad_low[0], quad_low[2]);
    best_one[2]  = larger(quad_low[1], quad_low[3]);
    best_zero[1] = larger(quad_high[0], quad_high[1]);
    best_one[1]  = larger(quad_high[2], quad_high[3]);
    best_zero[0] = larger(quad_high[0], quad_high[2]);
    best_one[0]  = larger(quad_high[1], quad_high[3]);
  end

  always_ff @(posedge clk) begin
    best_one_q         <= best_one;
    best_zero_q        <= best_zero;
    apriori_marginal_q <= apriori_posterior_q;
  end

  // ---------------------------------------------------------------------------
  // Extrinsics
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      logic signed [7:0]  lane;
      logic signed [12:0] raw;
      lane = apriori_marginal_q[8*t +: 8];
      raw  = 13'(best_one_q[t]) - 13'(best_zero_q[t]) - 13'(lane);
      if (raw > 13'sd127) begin
        extrinsic[8*t +: 8] <= 8'sd127;
      end else if (raw < -13'sd127) begin
        extrinsic[8*t +: 8] <= -8'sd127;
      end else begin
        extrinsic[8*t +: 8] <= raw[7:0];
      end
    end
  end

endmodule
