// =============================================================================
// sccd_outer_acs.sv   Outer trellis add-compare-select with normalization
// =============================================================================

module sccd_outer_acs #(
  parameter bit FORWARD = 1'b0
) (
`ifdef SCCD_GRADE_140
  input  logic [7:0][10:0]  metric,
  input  logic signed [7:0] l0,
  input  logic signed [7:0] l1,
  input  logic signed [7:0] l01,
  input  logic signed [7:0] l1_minus_l0,
  output wire  [7:0][10:0]  update
`else
  input  logic [7:1][9:0]   metric,
  input  logic signed [7:0] l0,
  input  logic signed [7:0] l1,
  input  logic signed [7:0] l01,
  output wire  [7:1][9:0]   update
`endif
);

  // ---------------------------------------------------------------------------
  // Trellis
  // ---------------------------------------------------------------------------

  // Backward: state s takes bit b to {b, s[2], s[1]}.
  // Forward: state t is reached from {t[1], t[0], branch} with bit t[2].
  function automatic int source(int state, int branch);
    if (FORWARD)
      return ((state & 3) << 1) | branch;
    else
      return (branch << 2) | (state >> 1);
  endfunction

  // Code bits {c1, c0} of a branch
  function automatic int code(int state, int branch);
    int from;
    int bit_in;
    int c0;
    int c1;
    if (FORWARD) begin
      from   = ((state & 3) << 1) | branch;
      bit_in = state >> 2;
    end else begin
      from   = state;
      bit_in = branch;
    end
    c0 = bit_in ^ (from >> 2) ^ from;
    c1 = bit_in ^ (from >> 2) ^ (from >> 1) ^ from;
    return ((c1 & 1) << 1) | (c0 & 1);
  endfunction

`ifdef SCCD_GRADE_140
  // ---------------------------------------------------------------------------
  // States 0 to 7
  // ---------------------------------------------------------------------------

  // Metrics wrap modulo 2048 and are never normalized. The sign of a wrapped
  // difference orders two candidates exactly, because they never lie 1024 or
  // more apart (model/outer_spread.py gives the bounds).
  for (genvar t = 0; t < 8; t++) begin : g_state
    localparam int SOURCE0 = source(t, 0);
    localparam int SOURCE1 = source(t, 1);
    localparam int CODE0   = code(t, 0);
    localparam bit SWAP    = CODE0 >= 2;
    localparam int LEAD    = SWAP ? SOURCE0 : SOURCE1;
    localparam int TRAIL   = SWAP ? SOURCE1 : SOURCE0;

    logic signed [7:0] gain0;
    logic signed [7:0] gain1;
    logic signed [7:0] gain_step;
    logic [10:0]       step;
    logic [10:0]       trail;
    logic [10:0]       difference;

    // Synthesis would otherwise share one adder behind the selection, or take
    // the difference from a candidate, and either puts a second adder into
    // the loop. The kept candidates and the kept carry-save form of the
    // difference hold the adders apart, so only a multiplexer follows the
    // comparison.
    (* keep *) logic [10:0] candidate0;
    (* keep *) logic [10:0] candidate1;
    (* keep *) logic [10:0] partial_sum;
    (* keep *) logic [10:0] partial_carry;

    // The second branch carries the complement code
    always_comb begin
      case (CODE0)
        0: begin
          gain0 = '0;
          gain1 = l01;
        end
        1: begin
          gain0 = l0;
          gain1 = l1;
        end
        2: begin
          gain0 = l1;
          gain1 = l0;
        end
        default: begin
          gain0 = l01;
          gain1 = '0;
        end
      endcase
    end

    // Gain of the leading candidate over the trailing one
    assign gain_step     = (CODE0 == 0 || CODE0 == 3) ? l01 : l1_minus_l0;
    assign step          = 11'(gain_step);
    assign trail         = ~metric[TRAIL];
    assign partial_sum   = metric[LEAD] ^ trail ^ step;
    assign partial_carry = (metric[LEAD] & trail) | (metric[LEAD] & step) | (trail & step);
    assign difference    = partial_sum + {partial_carry[9:0], 1'b1};

    assign candidate0 = metric[SOURCE0] + 11'(gain0);
    assign candidate1 = metric[SOURCE1] + 11'(gain1);
    assign update[t]  = (difference[10] ^ SWAP) ? candidate0 : candidate1;
  end
`else
  // State 0 holds 0 after every normalization. Its branch with code 11 runs
  // to state 4 backward and comes from state 1 forward.
  localparam int ZERO_SOURCE = FORWARD ? 1 : 4;

  wire [7:0][9:0] state_metric;

  assign state_metric = {metric, 10'd0};

  // ---------------------------------------------------------------------------
  // State 0
  // ---------------------------------------------------------------------------

  // State 0 is formed beside the others from registered values alone, so the
  // normalization waits only for its final subtraction.
  logic signed [10:0] zero_upper;
  logic               zero_upper_wins;

  assign zero_upper      = 11'(signed'(state_metric[ZERO_SOURCE])) + 11'(l01);
  assign zero_upper_wins = !zero_upper[10];

  // ---------------------------------------------------------------------------
  // States 1 to 7
  // ---------------------------------------------------------------------------

  for (genvar t = 1; t < 8; t++) begin : g_state
    localparam int SOURCE0 = source(t, 0);
    localparam int SOURCE1 = source(t, 1);
    localparam int CODE0   = code(t, 0);

    logic signed [7:0]  gain0;
    logic signed [7:0]  gain1;
    logic signed [10:0] candidate0;
    logic signed [10:0] candidate1;
    logic signed [10:0] best;

    // The second branch carries the complement code
    always_comb begin
      case (CODE0)
        0: begin
          gain0 = '0;
          gain1 = l01;
        end
        1: begin
          gain0 = l0;
          gain1 = l1;
        end
        2: begin
          gain0 = l1;
          gain1 = l0;
        end
        default: begin
          gain0 = l01;
          gain1 = '0;
        end
      endcase
    end

    assign candidate0 = 11'(signed'(state_metric[SOURCE0])) + 11'(gain0);
    assign candidate1 = 11'(signed'(state_metric[SOURCE1])) + 11'(gain1);
    assign best       = (candidate1 >= candidate0) ? candidate1 : candidate0;

    // The normalized value fits 10 bits exactly
    assign update[t] = zero_upper_wins ? 10'(best - zero_upper) : 10'(best);
  end
`endif

endmodule
