// =============================================================================
// sccd_inner_transition.sv   Best branch metric of each state transition
// =============================================================================

module sccd_inner_transition (
  input  logic [127:0] energy,
  input  logic [159:0] symbol_sum,
  output logic [43:0]  transition
);

  logic signed [10:0] branch  [4][8];
  logic signed [10:0] level_1 [4][4];
  logic signed [10:0] level_2 [4][2];
  logic signed [10:0] best    [4];

  function automatic logic signed [10:0] larger(
    input logic signed [10:0] left,
    input logic signed [10:0] right
  );
    return (right > left) ? right : left;
  endfunction

  // Branch metrics, eight symbols per transition
  // Transition index 2*s'+s, where s' is the state before the symbol and s the
  // state after it. Symbol bits 3:1 pick the tone pair and bit 0 sets the parity.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      for (int v = 0; v < 8; v++) begin
        logic [3:0]         symbol;
        logic [3:0]         tone;
        logic signed [10:0] tone_energy;
        logic signed [9:0]  symbol_value;
        symbol       = {3'(v), 1'((index >> 1) ^ index ^ v ^ (v >> 1) ^ (v >> 2))};
        tone         = {3'(v), 1'(index)};
        tone_energy  = {3'b000, energy[8*tone +: 8]};
        symbol_value = symbol_sum[10*symbol +: 10];
        branch[index][v] = tone_energy + 11'(symbol_value);
      end
    end
  end

  // Maximum over eight
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      for (int i = 0; i < 4; i++) begin
        level_1[index][i] = larger(branch[index][2*i], branch[index][2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        level_2[index][i] = larger(level_1[index][2*i], level_1[index][2*i+1]);
      end
      best[index] = larger(level_2[index][0], level_2[index][1]);
      transition[11*index +: 11] = best[index];
    end
  end

endmodule
