// =============================================================================
// sccd_outer.sv   Outer SISO, windowed max-log-MAP
// =============================================================================

module sccd_outer #(
  parameter int WINDOW = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  output logic        rd_main_valid,
  output logic [9:0]  rd_main_step,
  input  logic [15:0] rd_main_llr,
  output logic        rd_acq_valid,
  output logic [9:0]  rd_acq_step,
  input  logic [15:0] rd_acq_llr,
  output logic        wr_valid,
  output logic [9:0]  wr_step,
  output logic [15:0] wr_extrinsic,
  output logic        dec_valid,
  output logic [9:0]  dec_step,
  output logic        dec_bit
);

  localparam int STEPS         = 1024;
  localparam int WINDOWS       = (STEPS + WINDOW - 1) / WINDOW;
  localparam int LAST_LENGTH   = STEPS - (WINDOWS - 1) * WINDOW;
  localparam int ADDRESS_WIDTH = $clog2(WINDOW);
`ifdef SCCD_GRADE_140
  localparam int ENTRY_WIDTH   = 8 * 11 + 2 * 7;
`else
  localparam int ENTRY_WIDTH   = 7 * 10 + 2 * 7;
`endif

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic signed [6:0] saturate_input(input logic signed [7:0] value);
    if (value > 8'sd63)
      return 7'sd63;
    else if (value < -8'sd63)
      return -7'sd63;
    else
      return value[6:0];
  endfunction

  function automatic logic [7:0] saturate_output(input logic signed [11:0] value, input logic clipped);
    if (!clipped)
      return value[7:0];
    else if (value[11])
      return 8'h81;
    else
      return 8'd127;
  endfunction

`ifdef SCCD_GRADE_140
  // Sums wrap modulo 2048, and two that are compared never lie 1024 apart
  function automatic logic [10:0] larger(input logic [10:0] a, input logic [10:0] b);
    logic [10:0] difference;
    difference = a - b;
    return difference[10] ? b : a;
  endfunction

  // Carry word over sum word of a + b + c
  function automatic logic [21:0] carry_save(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction
`else
  function automatic logic signed [10:0] larger(input logic signed [10:0] a, input logic signed [10:0] b);
    return (a >= b) ? a : b;
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  // The main stream reads window w in slot w + 1, last step first. Slot 0 is
  // a virtual window (steps -1 down to -WINDOW), so the acquisition stream is
  // always the main stream of the cycle before, 2 * WINDOW steps later. The
  // last window is read from step 1023 without a gap.
  logic               stream_running;
  logic signed [11:0] stream_step;
  logic signed [11:0] stream_base;
  logic               stream_unit;
  logic               stream_top;
  logic               next_running;
  logic signed [11:0] next_step;
  logic signed [11:0] next_base;
  logic               next_unit;
  logic               next_top;
  logic signed [11:0] acq_step;
  logic               acq_unit;
  logic               acq_zero;

  always_comb begin
    next_running = stream_running;
    next_step    = stream_step;
    next_base    = stream_base;
    next_unit    = stream_unit;
    next_top     = stream_top;
    if (start) begin
      next_running = 1'b1;
      next_step    = -12'sd1;
      next_base    = -12'(WINDOW);
      next_unit    = 1'b1;
      next_top     = 1'b1;
    end else if (stream_running) begin
      if (stream_step == stream_base) begin
        next_running = stream_base < 12'(STEPS - WINDOW);
        next_base    = stream_base + 12'(WINDOW);
        next_step    = (stream_base < 12'(STEPS - 2 * WINDOW + 1)) ? stream_base + 12'(2 * WINDOW - 1) : 12'(STEPS - 1);
        next_unit    = !stream_unit;
        next_top     = 1'b1;
      end else begin
        next_step = stream_step - 12'sd1;
        next_top  = 1'b0;
      end
    end
  end

  assign acq_step = stream_step + 12'(2 * WINDOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_running <= 1'b0;
      stream_step    <= '0;
      stream_base    <= '0;
      stream_unit    <= 1'b0;
      stream_top     <= 1'b0;
      rd_main_valid  <= 1'b0;
      rd_acq_valid   <= 1'b0;
      rd_acq_step    <= '0;
      acq_unit       <= 1'b0;
      acq_zero       <= 1'b0;
    end else begin
      stream_running <= next_running;
      stream_step    <= next_step;
      stream_base    <= next_base;
      stream_unit    <= next_unit;
      stream_top     <= next_top;
      rd_main_valid  <= next_running && !next_step[11];
      rd_acq_valid   <= stream_running && acq_step < 12'(STEPS);
      rd_acq_step    <= acq_step[9:0];
      acq_unit       <= !stream_unit;
      acq_zero       <= stream_top || acq_step == 12'(STEPS - 1);
    end
  end

  assign rd_main_step = stream_step[9:0];

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------

  // Data of a read arrives three cycles later and is captured in the fourth.
  // The main stream waits one more cycle, so each recursion unit sees the
  // last acquisition step and the first main step on consecutive cycles.
  logic [4:1] acq_valid_pipe;
  logic [4:1] acq_unit_pipe;
  logic [4:1] acq_zero_pipe;
  logic [5:1] main_valid_pipe;
  logic [5:1] main_unit_pipe;
  logic [5:1] main_top_pipe;
  logic [5:1] main_zero_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_valid_pipe  <= '0;
      acq_unit_pipe   <= '0;
      acq_zero_pipe   <= '0;
      main_valid_pipe <= '0;
      main_unit_pipe  <= '0;
      main_top_pipe   <= '0;
      main_zero_pipe  <= '0;
    end else begin
      acq_valid_pipe  <= {acq_valid_pipe[3:1], rd_acq_valid};
      acq_unit_pipe   <= {acq_unit_pipe[3:1], acq_unit};
      acq_zero_pipe   <= {acq_zero_pipe[3:1], acq_zero};
      main_valid_pipe <= {main_valid_pipe[4:1], rd_main_valid};
      main_unit_pipe  <= {main_unit_pipe[4:1], stream_unit};
      main_top_pipe   <= {main_top_pipe[4:1], stream_top};
      main_zero_pipe  <= {main_zero_pipe[4:1], stream_step == 12'(STEPS - 1)};
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------

  logic [15:0] acq_llr;
  logic [15:0] main_llr;
  logic [15:0] main_llr_late;

  always_ff @(posedge clk) begin
    acq_llr       <= rd_acq_llr;
    main_llr      <= rd_main_llr;
    main_llr_late <= main_llr;
  end

  // ---------------------------------------------------------------------------
  // Backward recursion units
  // ---------------------------------------------------------------------------

  // Unit w mod 2 acquires over window w + 1 and then runs straight on through
  // window w, so the acquired metrics never pass a multiplexer. The two
  // streams always feed different units.
`ifdef SCCD_GRADE_140
  wire [1:0][7:0][10:0] beta;

  // Each stream is saturated and summed once, ahead of the unit select
  logic signed [6:0] acq_l0;
  logic signed [6:0] acq_l1;
  logic signed [7:0] acq_l01;
  logic signed [7:0] acq_l1_minus_l0;
  logic signed [6:0] main_l0;
  logic signed [6:0] main_l1;
  logic signed [7:0] main_l01;
  logic signed [7:0] main_l1_minus_l0;

  assign acq_l0           = saturate_input(acq_llr[7:0]);
  assign acq_l1           = saturate_input(acq_llr[15:8]);
  assign acq_l01          = 8'(acq_l0) + 8'(acq_l1);
  assign acq_l1_minus_l0  = 8'(acq_l1) - 8'(acq_l0);
  assign main_l0          = saturate_input(main_llr_late[7:0]);
  assign main_l1          = saturate_input(main_llr_late[15:8]);
  assign main_l01         = 8'(main_l0) + 8'(main_l1);
  assign main_l1_minus_l0 = 8'(main_l1) - 8'(main_l0);
`else
  wire [1:0][7:1][9:0] beta;
`endif
  wire [1:0][6:0]      beta_l0;
  wire [1:0][6:0]      beta_l1;

  for (genvar u = 0; u < 2; u++) begin : g_unit
    logic              take_acq;
    logic              take_main;
    logic              clear;
`ifdef SCCD_GRADE_140
    logic signed [6:0] l0;
    logic signed [6:0] l1;
    logic signed [7:0] l01;
    logic signed [7:0] l1_minus_l0;
    logic [7:0][10:0]  metric;
    wire [7:0][10:0]   update;

    // Stream select
    assign take_acq  = acq_valid_pipe[4] && acq_unit_pipe[4] == 1'(u);
    assign take_main = main_valid_pipe[5] && main_unit_pipe[5] == 1'(u);
    assign clear     = take_acq ? acq_zero_pipe[4] : take_main && main_zero_pipe[5];

    // Branch metrics
    always_ff @(posedge clk) begin
      l0          <= take_acq ? acq_l0 : main_l0;
      l1          <= take_acq ? acq_l1 : main_l1;
      l01         <= take_acq ? acq_l01 : main_l01;
      l1_minus_l0 <= take_acq ? acq_l1_minus_l0 : main_l1_minus_l0;
    end
`else
    logic [15:0]       llr;
    logic signed [6:0] l0_in;
    logic signed [6:0] l1_in;
    logic signed [6:0] l0;
    logic signed [6:0] l1;
    logic signed [7:0] l01;
    logic [7:1][9:0]   metric;
    wire [7:1][9:0]    update;

    // Stream select
    assign take_acq  = acq_valid_pipe[4] && acq_unit_pipe[4] == 1'(u);
    assign take_main = main_valid_pipe[5] && main_unit_pipe[5] == 1'(u);
    assign llr       = take_acq ? acq_llr : main_llr_late;
    assign clear     = take_acq ? acq_zero_pipe[4] : take_main && main_zero_pipe[5];
    assign l0_in     = saturate_input(llr[7:0]);
    assign l1_in     = saturate_input(llr[15:8]);

    // Branch metrics
    always_ff @(posedge clk) begin
      l0  <= l0_in;
      l1  <= l1_in;
      l01 <= 8'(l0_in) + 8'(l1_in);
    end
`endif

`ifdef SCCD_GRADE_140
    sccd_outer_acs #(
      .FORWARD (1'b0)
    ) u_acs (
      .metric      (metric),
      .l0          (8'(l0)),
      .l1          (8'(l1)),
      .l01         (l01),
      .l1_minus_l0 (l1_minus_l0),
      .update      (update)
    );
`else
    sccd_outer_acs #(
      .FORWARD (1'b0)
    ) u_acs (
      .metric (metric),
      .l0     (8'(l0)),
      .l1     (8'(l1)),
      .l01    (l01),
      .update (update)
    );
`endif

    // A unit starting an acquisition, or the last window, starts from zero
    always_ff @(posedge clk) begin
      metric <= clear ? '0 : update;
    end

    assign beta[u]    = metric;
    assign beta_l0[u] = l0;
    assign beta_l1[u] = l1;
  end

  // ---------------------------------------------------------------------------
  // Window buffer write
  // ---------------------------------------------------------------------------

  // Window w is written last step first, upwards from address 0 when w is
  // even and downwards from WINDOW - 1 when w is odd. The forward side reads
  // each address in the cycle it is rewritten.
  logic                     write_enable;
  logic                     write_unit;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ENTRY_WIDTH-1:0]   write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_unit    <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= main_valid_pipe[5];
      write_unit   <= main_unit_pipe[5];
      if (main_valid_pipe[5]) begin
        if (main_top_pipe[5])
          write_address <= main_unit_pipe[5] ? ADDRESS_WIDTH'(WINDOW - 1) : '0;
        else if (main_unit_pipe[5])
          write_address <= write_address - 1'b1;
        else
          write_address <= write_address + 1'b1;
      end
    end
  end

  assign write_data = {beta[write_unit], beta_l1[write_unit], beta_l0[write_unit]};

  // ---------------------------------------------------------------------------
  // Window buffer
  // ---------------------------------------------------------------------------

  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ENTRY_WIDTH-1:0]   read_data;

  sccd_outer_buffer #(
    .DEPTH (WINDOW),
    .WIDTH (ENTRY_WIDTH)
  ) u_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Window buffer read sequencer
  // ---------------------------------------------------------------------------

  // Reading starts with the first write of window 1 and runs for 1024
  // cycles, step 0 first.
  logic                     forward_pending;
  logic                     forward_active;
  logic [9:0]               forward_step;
  logic [4:0]               forward_index;
  logic                     forward_direction;
  logic                     forward_last;
  logic                     forward_next_last;
  logic                     forward_window_end;

  assign forward_window_end = forward_index == (forward_last ? 5'(LAST_LENGTH - 1) : 5'(WINDOW - 1));
  assign forward_next_last  = 11'(forward_step) + 11'(WINDOW + 1) >= 11'(STEPS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_pending   <= 1'b0;
      forward_active    <= 1'b0;
      forward_step      <= '0;
      forward_index     <= '0;
      forward_direction <= 1'b0;
      forward_last      <= 1'b0;
      read_address      <= '0;
    end else if (start) begin
      forward_pending <= 1'b1;
      forward_active  <= 1'b0;
    end else if (forward_pending && main_valid_pipe[5] && main_top_pipe[5] && main_unit_pipe[5]) begin
      forward_pending   <= 1'b0;
      forward_active    <= 1'b1;
      forward_step      <= '0;
      forward_index     <= '0;
      forward_direction <= 1'b0;
      forward_last      <= 1'b0;
      read_address      <= ADDRESS_WIDTH'(WINDOW - 1);
    end else if (forward_active) begin
      forward_step <= forward_step + 1'b1;
      if (forward_step == 10'(STEPS - 1))
        forward_active <= 1'b0;
      if (forward_window_end) begin
        forward_index     <= '0;
        forward_direction <= !forward_direction;
        forward_last      <= forward_next_last;
        if (forward_direction)
          read_address <= forward_next_last ? ADDRESS_WIDTH'(LAST_LENGTH - 1) : ADDRESS_WIDTH'(WINDOW - 1);
        else
          read_address <= forward_next_last ? ADDRESS_WIDTH'(WINDOW - LAST_LENGTH) : '0;
      end else begin
        forward_index <= forward_index + 1'b1;
        if (forward_direction)
          read_address <= read_address + 1'b1;
        else
          read_address <= read_address - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forward recursion
  // ---------------------------------------------------------------------------

  logic              forward_valid;
  logic signed [6:0] forward_l0;
  logic signed [6:0] forward_l1;
  logic signed [7:0] forward_l01;
`ifdef SCCD_GRADE_140
  logic signed [7:0] forward_l1_minus_l0;
  logic [7:0][10:0]  forward_state;
  logic [7:0][10:0]  alpha_state;
  wire [7:0][10:0]   alpha_update;
  wire [7:0][10:0]   forward_beta;
  wire [7:0][10:0]   alpha;
`else
  logic [7:1][9:0]   forward_state;
  logic [7:1][9:0]   alpha_state;
  wire [7:1][9:0]    alpha_update;
  wire [7:0][9:0]    forward_beta;
  wire [7:0][9:0]    alpha;
`endif

  always_ff @(posedge clk) begin
    forward_l0    <= read_data[6:0];
    forward_l1    <= read_data[13:7];
    forward_l01   <= 8'(signed'(read_data[6:0])) + 8'(signed'(read_data[13:7]));
    forward_state <= read_data[ENTRY_WIDTH-1:14];
`ifdef SCCD_GRADE_140
    forward_l1_minus_l0 <= 8'(signed'(read_data[13:7])) - 8'(signed'(read_data[6:0]));
`endif
  end

`ifdef SCCD_GRADE_140
  sccd_outer_acs #(
    .FORWARD (1'b1)
  ) u_forward_acs (
    .metric      (alpha_state),
    .l0          (8'(forward_l0)),
    .l1          (8'(forward_l1)),
    .l01         (forward_l01),
    .l1_minus_l0 (forward_l1_minus_l0),
    .update      (alpha_update)
  );
`else
  sccd_outer_acs #(
    .FORWARD (1'b1)
  ) u_forward_acs (
    .metric (alpha_state),
    .l0     (8'(forward_l0)),
    .l1     (8'(forward_l1)),
    .l01    (forward_l01),
    .update (alpha_update)
  );
`endif

  // alpha holds alpha(n-1) while step n sits in the forward registers
  always_ff @(posedge clk) begin
    alpha_state <= (forward_active && forward_step == '0) ? '0 : alpha_update;
  end

`ifdef SCCD_GRADE_140
  assign alpha        = alpha_state;
  assign forward_beta = forward_state;
`else
  assign alpha        = {alpha_state, 10'd0};
  assign forward_beta = {forward_state, 10'd0};
`endif

  // ---------------------------------------------------------------------------
  // Branch pairs
  // ---------------------------------------------------------------------------

  // States s and s ^ 5 leave with the same code bits for the same input bit,
  // so every set of branches the outputs need is a union of such pairs. Pair
  // k = {bit, c1, c0} is reduced once, before its branch metric is added.
  wire [7:0][10:0]   pair_best;
  logic signed [6:0] pair_l0;
  logic signed [6:0] pair_l1;
  logic signed [7:0] pair_l01;
  logic              pair_valid;

  for (genvar k = 0; k < 8; k++) begin : g_pair
    localparam int C0     = k & 1;
    localparam int C1     = (k >> 1) & 1;
    localparam int BIT_IN = k >> 2;
    localparam int FROM0  = ((C0 ^ C1) << 1) | (C0 ^ BIT_IN);
    localparam int FROM1  = FROM0 ^ 5;
    localparam int TO0    = (BIT_IN << 2) | (FROM0 >> 1);
    localparam int TO1    = (BIT_IN << 2) | (FROM1 >> 1);

`ifdef SCCD_GRADE_140
    logic [10:0]            best;
    logic [10:0]            difference;
    (* keep *) logic [10:0] sum0;
    (* keep *) logic [10:0] sum1;
    (* keep *) logic [10:0] first_sum;
    (* keep *) logic [10:0] first_carry;
    (* keep *) logic [10:0] second_sum;
    (* keep *) logic [10:0] second_carry;

    assign sum0 = alpha[FROM0] + forward_beta[TO0];
    assign sum1 = alpha[FROM1] + forward_beta[TO1];

    // sum0 - sum1 in carry-save form from the registers, beside the sums
    assign {first_carry, first_sum}   = carry_save(alpha[FROM0], forward_beta[TO0], ~alpha[FROM1]);
    assign {second_carry, second_sum} = carry_save(first_sum, {first_carry[9:0], 1'b1}, ~forward_beta[TO1]);
    assign difference                 = second_sum + {second_carry[9:0], 1'b1};

    always_ff @(posedge clk) begin
      best <= difference[10] ? sum1 : sum0;
    end
`else
    logic signed [10:0] sum0;
    logic signed [10:0] sum1;
    logic [10:0]        best;

    assign sum0 = 11'(signed'(alpha[FROM0])) + 11'(signed'(forward_beta[TO0]));
    assign sum1 = 11'(signed'(alpha[FROM1])) + 11'(signed'(forward_beta[TO1]));

    always_ff @(posedge clk) begin
      best <= larger(sum0, sum1);
    end
`endif

    assign pair_best[k] = best;
  end

  always_ff @(posedge clk) begin
    pair_l0  <= forward_l0;
    pair_l1  <= forward_l1;
    pair_l01 <= forward_l01;
  end

  // ---------------------------------------------------------------------------
  // Maximum trees
  // ---------------------------------------------------------------------------

  // code_best[{c1, c0}] covers both input bits, input_best[{bit, c0}] both c1
`ifdef SCCD_GRADE_140
  (* keep *) wire [7:0][10:0] branch_best;
`else
  wire [7:0][10:0]   branch_best;
`endif
  wire [3:0][10:0]   code_best;
  wire [3:0][10:0]   input_best;
  logic signed [6:0] tree_l0;
  logic signed [6:0] tree_l1;
  logic              tree_valid;

  for (genvar k = 0; k < 8; k++) begin : g_branch
    logic signed [10:0] gain;

    always_comb begin
      case (k & 3)
        0:       gain = '0;
        1:       gain = 11'(pair_l0);
        2:       gain = 11'(pair_l1);
        default: gain = 11'(pair_l01);
      endcase
    end

    assign branch_best[k] = pair_best[k] + gain;
  end

  for (genvar i = 0; i < 4; i++) begin : g_tree
    localparam int LOW = (i & 1) | ((i & 2) << 1);

    logic [10:0] code_value;
    logic [10:0] input_value;

`ifdef SCCD_GRADE_140
    logic [10:0]            code_difference;
    logic [10:0]            input_difference;
    (* keep *) logic [10:0] input_sum;
    (* keep *) logic [10:0] input_carry;

    // The two branches of a code value carry one gain, and those of an input
    // value differ by l1, so both comparisons start at the pair registers.
    assign code_difference          = pair_best[i] - pair_best[i + 4];
    assign {input_carry, input_sum} = carry_save(pair_best[LOW], ~pair_best[LOW + 2], ~11'(pair_l1));
    assign input_difference         = input_sum + {input_carry[9:0], 1'b0} + 11'd2;

    always_ff @(posedge clk) begin
      code_value  <= code_difference[10] ? branch_best[i + 4] : branch_best[i];
      input_value <= input_difference[10] ? branch_best[LOW + 2] : branch_best[LOW];
    end
`else
    always_ff @(posedge clk) begin
      code_value  <= larger(branch_best[i], branch_best[i + 4]);
      input_value <= larger(branch_best[LOW], branch_best[LOW + 2]);
    end
`endif

    assign code_best[i]  = code_value;
    assign input_best[i] = input_value;
  end

  always_ff @(posedge clk) begin
    tree_l0 <= pair_l0;
    tree_l1 <= pair_l1;
  end

  // ---------------------------------------------------------------------------
  // Extrinsics and decision
  // ---------------------------------------------------------------------------

  // ext0_raw and ext1_raw keep the full range ahead of the saturation, and the
  // kept nets ext0_clipped and ext1_clipped mark a saturated value, so that a
  // metal-only change can tap both.
`ifdef SCCD_GRADE_140
  logic signed [11:0]    ext0_raw;
  logic signed [11:0]    ext1_raw;
  logic                  decision_raw;
  logic                  raw_valid;
  (* keep *) logic       ext0_clipped;
  (* keep *) logic       ext1_clipped;
  logic [10:0]           code_1_0;
  logic [10:0]           code_2_0;
  logic [10:0]           code_3_1;
  logic [10:0]           code_3_2;
  logic [10:0]           input_0_2;
  logic [10:0]           input_0_3;
  logic [10:0]           input_1_2;
  logic [10:0]           input_1_3;
  (* keep *) wire [1:0][3:0][10:0] outcome;

  // Comparisons of the maxima
  assign code_1_0  = code_best[1] - code_best[0];
  assign code_2_0  = code_best[2] - code_best[0];
  assign code_3_1  = code_best[3] - code_best[1];
  assign code_3_2  = code_best[3] - code_best[2];
  assign input_0_2 = input_best[0] - input_best[2];
  assign input_0_3 = input_best[0] - input_best[3];
  assign input_1_2 = input_best[1] - input_best[2];
  assign input_1_3 = input_best[1] - input_best[3];

  // Every candidate of an extrinsic, one maximum less a zero maximum less the
  // lane, is formed beside the comparisons that select it. It is taken at 11
  // bits and sign-extended, which is exact because it stays within +-1023.
  for (genvar e = 0; e < 2; e++) begin : g_lane
    for (genvar j = 0; j < 4; j++) begin : g_outcome
      localparam int ONE  = (j & 2) ? 3 : 1 + e;
      localparam int ZERO = (j & 1) ? 2 - e : 0;

      logic [10:0]            lane;
      (* keep *) logic [10:0] partial_sum;
      (* keep *) logic [10:0] partial_carry;

      assign lane                         = (e == 0) ? 11'(tree_l0) : 11'(tree_l1);
      assign {partial_carry, partial_sum} = carry_save(code_best[ONE], ~code_best[ZERO], ~lane);
      assign outcome[e][j]                = partial_sum + {partial_carry[9:0], 1'b0} + 11'd2;
    end
  end

  always_ff @(posedge clk) begin
    ext0_raw     <= 12'(signed'(outcome[0][{!code_3_1[10], !code_2_0[10]}]));
    ext1_raw     <= 12'(signed'(outcome[1][{!code_3_2[10], !code_1_0[10]}]));
    decision_raw <= (input_0_2[10] && input_1_2[10]) || (input_0_3[10] && input_1_3[10]);
  end
`else
  logic signed [10:0] c0_zero;
  logic signed [10:0] c0_one;
  logic signed [10:0] c1_zero;
  logic signed [10:0] c1_one;
  logic signed [10:0] bit_zero;
  logic signed [10:0] bit_one;
  logic signed [11:0] ext0_raw;
  logic signed [11:0] ext1_raw;
  logic               decision_raw;
  logic               raw_valid;
  (* keep *) logic    ext0_clipped;
  (* keep *) logic    ext1_clipped;

  assign c0_zero  = larger(code_best[0], code_best[2]);
  assign c0_one   = larger(code_best[1], code_best[3]);
  assign c1_zero  = larger(code_best[0], code_best[1]);
  assign c1_one   = larger(code_best[2], code_best[3]);
  assign bit_zero = larger(input_best[0], input_best[1]);
  assign bit_one  = larger(input_best[2], input_best[3]);

  always_ff @(posedge clk) begin
    ext0_raw     <= 12'(c0_one) - 12'(c0_zero) - 12'(tree_l0);
    ext1_raw     <= 12'(c1_one) - 12'(c1_zero) - 12'(tree_l1);
    decision_raw <= bit_one > bit_zero;
  end
`endif

  assign ext0_clipped = (ext0_raw > 12'sd127) || (ext0_raw < -12'sd127);
  assign ext1_clipped = (ext1_raw > 12'sd127) || (ext1_raw < -12'sd127);

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  logic [9:0] output_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      pair_valid    <= 1'b0;
      tree_valid    <= 1'b0;
      raw_valid     <= 1'b0;
      output_count  <= '0;
      wr_valid      <= 1'b0;
      wr_step       <= '0;
      wr_extrinsic  <= '0;
      dec_bit       <= 1'b0;
      done          <= 1'b0;
    end else begin
      forward_valid <= forward_active;
      pair_valid    <= forward_valid;
      tree_valid    <= pair_valid;
      raw_valid     <= tree_valid;
      if (start)
        output_count <= '0;
      else if (raw_valid)
        output_count <= output_count + 1'b1;
      wr_valid <= raw_valid;
      if (raw_valid) begin
        wr_step      <= output_count;
        wr_extrinsic <= {saturate_output(ext1_raw, ext1_clipped), saturate_output(ext0_raw, ext0_clipped)};
        dec_bit      <= decision_raw;
      end
      done <= wr_valid && wr_step == 10'(STEPS - 1);
    end
  end

  assign dec_valid = wr_valid;
  assign dec_step  = wr_step;

endmodule
