// =============================================================================
// sccd_inner.sv   Inner SISO for the accumulator code
// =============================================================================

module sccd_inner #(
  parameter int WINDOW = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         first_iteration,
  output logic         done,
  output logic         rd_valid,
  output logic [8:0]   rd_symbol,
  input  logic [127:0] rd_energy,
  input  logic [31:0]  rd_apriori,
  output logic         wr_valid,
  output logic [8:0]   wr_symbol,
  output logic [31:0]  wr_extrinsic
);

  localparam int SYMBOLS     = 512;
  localparam int WINDOWS     = (SYMBOLS + WINDOW - 1) / WINDOW;
  localparam int LAST_START  = (WINDOWS - 1) * WINDOW;
  localparam int LAST_LENGTH = SYMBOLS - LAST_START;
  localparam int ENTRY_BITS  = 128 + 32 + 28 + 9;

  // Start to the transition register takes nine cycles (request register,
  // read latency of five, three pipeline registers), one of which is the
  // sequencer's own register.
  localparam int LAUNCH_DELAY = 8;

  // State 1 forward metric before the first symbol
  localparam logic [9:0] ALPHA_START = 10'h300;

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  logic [8:0] request_window_start;
  logic       request_window_end;
  logic       request_final_window;
  logic [8:0] request_next_start;

  assign request_window_end   = rd_symbol == request_window_start;
  assign request_final_window = request_window_start == 9'(LAST_START);
  assign request_next_start   = request_window_start + 9'(WINDOW);

  // Windows in order, symbols of each window in reverse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid             <= 1'b0;
      rd_symbol            <= '0;
      request_window_start <= '0;
    end else if (start) begin
      rd_valid             <= 1'b1;
      rd_symbol            <= 9'(WINDOW - 1);
      request_window_start <= '0;
    end else if (rd_valid) begin
      if (!request_window_end) begin
        rd_symbol <= rd_symbol - 9'd1;
      end else if (request_final_window) begin
        rd_valid <= 1'b0;
      end else if (request_next_start == 9'(LAST_START)) begin
        rd_symbol            <= 9'(SYMBOLS - 1);
        request_window_start <= request_next_start;
      end else begin
        rd_symbol            <= request_next_start + 9'(WINDOW - 1);
        request_window_start <= request_next_start;
      end
    end
  end

  logic [LAUNCH_DELAY-1:0] launch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
    end else begin
      launch <= {launch[LAUNCH_DELAY-2:0], start};
    end
  end

  // ---------------------------------------------------------------------------
  // Backward stream
  // ---------------------------------------------------------------------------

  logic [127:0] energy_input;
  logic [31:0]  apriori_input;
  logic [127:0] energy_sum;
  logic [31:0]  apriori_sum;
  logic [159:0] symbol_sum;
  logic [159:0] symbol_sum_q;
  logic [127:0] energy_branch;
  logic [31:0]  apriori_branch;
  logic [43:0]  transition;
  logic [43:0]  transition_q;

  // Input registers
  always_ff @(posedge clk) begin
    energy_input  <= rd_energy;
    apriori_input <= first_iteration ? '0 : rd_apriori;
  end

  sccd_inner_apriori u_backward_apriori (
    .apriori    (apriori_input),
    .symbol_sum (symbol_sum)
  );

  always_ff @(posedge clk) begin
    energy_sum   <= energy_input;
    apriori_sum  <= apriori_input;
    symbol_sum_q <= symbol_sum;
  end

  sccd_inner_transition u_transition (
    .energy     (energy_sum),
    .symbol_sum (symbol_sum_q),
    .transition (transition)
  );

  always_ff @(posedge clk) begin
    energy_branch  <= energy_sum;
    apriori_branch <= apriori_sum;
    transition_q   <= transition;
  end

  // ---------------------------------------------------------------------------
  // Window sequencing at the transition register
  // ---------------------------------------------------------------------------

  logic       backward_active;
  logic [4:0] backward_offset;
  logic [5:0] backward_window;
  logic       backward_final;
  logic       backward_end;
  logic       forward_active;
  logic [4:0] forward_offset;
  logic [5:0] forward_window;
  logic       forward_final;
  logic       forward_end;
  logic [4:0] forward_length;
  logic [4:0] write_address;
  logic [4:0] read_address;

  assign backward_final = backward_window == 6'(WINDOWS - 1);
  assign backward_end   = backward_offset == (backward_final ? 5'(LAST_LENGTH - 1) : 5'(WINDOW - 1));
  assign forward_final  = forward_window == 6'(WINDOWS - 1);
  assign forward_length = forward_final ? 5'(LAST_LENGTH) : 5'(WINDOW);
  assign forward_end    = forward_offset == forward_length - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_active <= 1'b0;
      backward_offset <= '0;
      backward_window <= '0;
    end else if (backward_active) begin
      if (!backward_end) begin
        backward_offset <= backward_offset + 5'd1;
      end else if (backward_final) begin
        backward_active <= 1'b0;
      end else begin
        backward_offset <= '0;
        backward_window <= backward_window + 6'd1;
      end
    end else if (launch[LAUNCH_DELAY-1]) begin
      backward_active <= 1'b1;
      backward_offset <= '0;
      backward_window <= '0;
    end
  end

  // The forward pass takes window w while the backward pass takes window w+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_active <= 1'b0;
      forward_offset <= '0;
      forward_window <= '0;
    end else if (forward_active) begin
      if (!forward_end) begin
        forward_offset <= forward_offset + 5'd1;
      end else if (forward_final) begin
        forward_active <= 1'b0;
      end else begin
        forward_offset <= '0;
        forward_window <= forward_window + 6'd1;
      end
    end else if (backward_active && backward_end && backward_window == '0) begin
      forward_active <= 1'b1;
      forward_offset <= '0;
      forward_window <= '0;
    end
  end

  // Buffer addresses
  // Even windows are written upwards and odd windows downwards, and each
  // window is read back in the opposite order, so an entry is read in the same
  // cycle in which the next window overwrites it.
  always_comb begin
    if (backward_window[0]) begin
      write_address = 5'(WINDOW - 1) - backward_offset;
    end else begin
      write_address = backward_offset;
    end
    if (forward_window[0]) begin
      read_address = 5'(WINDOW) - forward_length + forward_offset;
    end else begin
      read_address = forward_length - 5'd1 - forward_offset;
    end
  end

  // ---------------------------------------------------------------------------
  // Backward recursion
  // ---------------------------------------------------------------------------

  logic signed [10:0] metric_00;
  logic signed [10:0] metric_01;
  logic signed [10:0] metric_10;
  logic signed [10:0] metric_11;
  logic [9:0]         beta;
  logic [9:0]         beta_next;
  logic [1:0]         boundary_index;
  logic [9:0]         boundary_metric;
  logic               boundary_zero;
  logic [9:0]         window_start_beta;
  logic               boundary_push;

  // Transition metrics G(s', s)
  assign metric_00 = transition_q[10:0];
  assign metric_01 = transition_q[21:11];
  assign metric_10 = transition_q[32:22];
  assign metric_11 = transition_q[43:33];

  // b(s') = max(G(s', 0), beta + G(s', 1))
  sccd_inner_acs u_backward_acs (
    .metric      (beta),
    .threshold0  (12'(metric_00) - 12'(metric_01)),
    .threshold1  (12'(metric_10) - 12'(metric_11)),
    .step_plain  (10'(metric_10 - metric_00)),
    .step_take0  (10'(metric_10 - metric_01)),
    .step_take1  (10'(metric_11 - metric_00)),
    .step_both   (10'(metric_11 - metric_01)),
    .next_metric (beta_next)
  );

  // Boundary metric of the next window
  // While idle the recursion holds the metric of window 0, at the head of the
  // store. At the end of window w it loads that of window w+1, which lies one
  // entry past the head after window 0 and two entries past it later, because
  // the metric of window w-1 is pushed in the same cycle.
  always_comb begin
    if (!backward_active) begin
      boundary_index = 2'd0;
    end else if (backward_window == '0) begin
      boundary_index = 2'd1;
    end else begin
      boundary_index = 2'd2;
    end
    boundary_zero     = first_iteration || (backward_active && backward_window >= 6'(WINDOWS - 2));
    window_start_beta = boundary_zero ? '0 : boundary_metric;
    boundary_push     = backward_active && backward_end && backward_window != '0;
  end

  sccd_inner_boundary #(
    .ENTRIES (WINDOWS - 1)
  ) u_boundary (
    .clk         (clk),
    .scan_en     (scan_en),
    .push        (boundary_push),
    .push_metric (beta_next),
    .read_index  (boundary_index),
    .read_metric (boundary_metric)
  );

  always_ff @(posedge clk) begin
    if (!backward_active || backward_end) begin
      beta <= window_start_beta;
    end else begin
      beta <= beta_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Window buffer
  // ---------------------------------------------------------------------------

  logic [9:0]            forward_step;
  logic [8:0]            forward_threshold0;
  logic [8:0]            forward_threshold1;
  logic [ENTRY_BITS-1:0] write_data;
  logic [ENTRY_BITS-1:0] read_data;
  logic [ENTRY_BITS-1:0] read_data_q;
  logic                  forward_valid;

  // Forward transition metrics as three differences
  // G(0, s) and G(1, s) differ only by the a-priori value of lane 0, so the
  // forward thresholds fit in 9 bits. Beta is bounded the same way.
  always_comb begin
    forward_step       = 10'(metric_01 - metric_00);
    forward_threshold0 = 9'(metric_00 - metric_10);
    forward_threshold1 = 9'(metric_01 - metric_11);
    write_data         = {beta[8:0], forward_threshold1, forward_threshold0, forward_step,
                          apriori_branch, energy_branch};
  end

  sccd_inner_buffer #(
    .DEPTH (WINDOW),
    .WIDTH (ENTRY_BITS)
  ) u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (backward_active),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Forward recursion
  // ---------------------------------------------------------------------------

  logic [127:0]      energy_forward;
  logic [31:0]       apriori_forward;
  logic [9:0]        step_forward;
  logic signed [8:0] threshold0_forward;
  logic signed [8:0] threshold1_forward;
  logic signed [8:0] beta_stored;
  logic [9:0]        beta_forward;
  logic [9:0]        alpha;
  logic [9:0]        alpha_next;

  assign energy_forward     = read_data_q[127:0];
  assign apriori_forward    = read_data_q[159:128];
  assign step_forward       = read_data_q[169:160];
  assign threshold0_forward = read_data_q[178:170];
  assign threshold1_forward = read_data_q[187:179];
  assign beta_stored        = read_data_q[196:188];
  assign beta_forward       = 10'(beta_stored);

  // a(s) = max(G(0, s), alpha + G(1, s))
  sccd_inner_acs u_forward_acs (
    .metric      (alpha),
    .threshold0  (12'(threshold0_forward)),
    .threshold1  (12'(threshold1_forward)),
    .step_plain  (step_forward),
    .step_take0  (step_forward + 10'(threshold0_forward)),
    .step_take1  (step_forward - 10'(threshold1_forward)),
    .step_both   (step_forward + 10'(threshold0_forward) - 10'(threshold1_forward)),
    .next_metric (alpha_next)
  );

  always_ff @(posedge clk) begin
    if (forward_valid) begin
      alpha <= alpha_next;
    end else begin
      alpha <= ALPHA_START;
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------

  logic posterior_valid;
  logic marginal_valid;

  sccd_inner_extrinsic u_extrinsic (
    .clk       (clk),
    .energy    (energy_forward),
    .apriori   (apriori_forward),
    .alpha     (alpha),
    .beta      (beta_forward),
    .extrinsic (wr_extrinsic)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid   <= 1'b0;
      posterior_valid <= 1'b0;
      marginal_valid  <= 1'b0;
      wr_valid        <= 1'b0;
      wr_symbol       <= '0;
      done            <= 1'b0;
    end else begin
      forward_valid   <= forward_active;
      posterior_valid <= forward_valid;
      marginal_valid  <= posterior_valid;
      wr_valid        <= marginal_valid;
      done            <= wr_valid && wr_symbol == 9'(SYMBOLS - 1);
      if (start) begin
        wr_symbol <= '0;
      end else if (wr_valid) begin
        wr_symbol <= wr_symbol + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic pass_busy;

  assign pass_busy = rd_valid || launch != '0 || backward_active || forward_active
                     || forward_valid || posterior_valid || marginal_valid || wr_valid;

  assert property (@(posedge clk) disable iff (!rst_n)
                   backward_active && forward_active |-> write_address == read_address)
    else $error("window buffer written at %0d while read at %0d", write_address, read_address);

  assert property (@(posedge clk) disable iff (!rst_n) start |-> !pass_busy)
    else $error("start during a pass");

endmodule
