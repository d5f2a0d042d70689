// =============================================================================
// sccd_inner_acs.sv   Two-state add, compare, select, normalise
// =============================================================================

module sccd_inner_acs (
  input  logic [9:0]  metric,
  input  logic [11:0] threshold0,
  input  logic [11:0] threshold1,
  input  logic [9:0]  step_plain,
  input  logic [9:0]  step_take0,
  input  logic [9:0]  step_take1,
  input  logic [9:0]  step_both,
  output logic [9:0]  next_metric
);

  // The state 0 metric is zero. State s takes the path through state 1 when
  // the metric exceeds threshold s, and each of the four outcomes of the two
  // comparisons is a constant or one addition of the metric, so the loop holds
  // a comparator and an adder side by side. The steps are taken modulo 1024,
  // which is exact because the selected outcome always fits in 10 bits.

  // Synthesis would otherwise share adders between outcomes and put them behind
  // the comparators, which doubles the loop delay. The kept nets hold the four
  // outcomes apart, so only a multiplexer follows the comparators.
  (* keep *) logic [9:0] outcome_plain;
  (* keep *) logic [9:0] outcome_take0;
  (* keep *) logic [9:0] outcome_take1;
  (* keep *) logic [9:0] outcome_both;

  logic signed [9:0]  metric_value;
  logic signed [11:0] threshold0_value;
  logic signed [11:0] threshold1_value;
  logic               take0;
  logic               take1;

  assign outcome_plain = step_plain;
  assign outcome_take0 = step_take0 - metric;
  assign outcome_take1 = step_take1 + metric;
  assign outcome_both  = step_both;

  always_comb begin
    metric_value     = metric;
    threshold0_value = threshold0;
    threshold1_value = threshold1;
    take0            = 12'(metric_value) > threshold0_value;
    take1            = 12'(metric_value) > threshold1_value;
    case ({take1, take0})
      2'b00:   next_metric = outcome_plain;
      2'b01:   next_metric = outcome_take0;
      2'b10:   next_metric = outcome_take1;
      default: next_metric = outcome_both;
    endcase
  end

endmodule
