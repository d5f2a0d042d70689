// =============================================================================
// sccd_in.sv   Tone-energy stream sink and frame-pair control
// =============================================================================

module sccd_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic [10:0]  cfg_f1,
  input  logic [10:0]  cfg_f2,
  input  logic [2:0]   cfg_max_m1,
  input  logic         cfg_early_stop,

  output logic         store_valid,
  output logic         store_pair,
  output logic [8:0]   store_address,
  output logic [127:0] store_data,

  output logic         frame_ready,
  output logic         frame_pair,
  output logic [10:0]  frame_f1,
  output logic [10:0]  frame_f2,
  output logic [2:0]   frame_max_m1,
  output logic         frame_early_stop,
  input  logic         frame_take,
  input  logic         frame_release,

  output logic         length_error,
  output logic         receiving
);

  localparam logic [1:0] PAIR_FREE     = 2'd0;
  localparam logic [1:0] PAIR_FILLING  = 2'd1;
  localparam logic [1:0] PAIR_FULL     = 2'd2;
  localparam logic [1:0] PAIR_DECODING = 2'd3;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Frames fill the pairs alternately and are released in the same order, so
  // fill_pair_q is always the pair that was freed first.
  logic            tready_q;
  logic [8:0]      write_pointer;
  logic [1:0][1:0] pair_state;
  logic            fill_pair_q;
  logic            head_pair_q;
  logic            discarding_q;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  logic accept;
  logic keep_beat;
  logic last_slot;
  logic first_beat;
  logic frame_complete;
  logic frame_short;
  logic frame_long;
  logic discard_end;
  logic frame_dropped;
  logic head_take;
  logic head_release;

  assign accept         = s_axis_tvalid && tready_q;
  assign keep_beat      = accept && !discarding_q;
  assign last_slot      = (write_pointer == 9'd511);
  assign first_beat     = keep_beat && (write_pointer == 9'd0);
  assign frame_complete = keep_beat && s_axis_tlast && last_slot;
  assign frame_short    = keep_beat && s_axis_tlast && !last_slot;
  assign frame_long     = keep_beat && !s_axis_tlast && last_slot;
  assign discard_end    = accept && discarding_q && s_axis_tlast;
  assign frame_dropped  = frame_short || discard_end;
  assign head_take      = frame_take && (pair_state[head_pair_q] == PAIR_FULL);
  assign head_release   = frame_release && (pair_state[head_pair_q] == PAIR_DECODING);

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------

  logic [1:0][1:0] pair_state_d;
  logic            fill_pair_d;
  logic            tready_d;

  always_comb begin
    pair_state_d = pair_state;
    for (int p = 0; p < 2; p++) begin
      if (fill_pair_q == p[0]) begin
        if (frame_complete) begin
          pair_state_d[p] = PAIR_FULL;
        end else if (frame_dropped) begin
          pair_state_d[p] = PAIR_FREE;
        end else if (keep_beat) begin
          pair_state_d[p] = PAIR_FILLING;
        end
      end
      if (head_pair_q == p[0]) begin
        if (head_take) begin
          pair_state_d[p] = PAIR_DECODING;
        end else if (head_release) begin
          pair_state_d[p] = PAIR_FREE;
        end
      end
    end
    fill_pair_d = fill_pair_q ^ frame_complete;
    tready_d    = !pair_state_d[fill_pair_d][1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready_q      <= 1'b0;
      write_pointer <= '0;
      pair_state    <= {PAIR_FREE, PAIR_FREE};
      fill_pair_q   <= 1'b0;
      head_pair_q   <= 1'b0;
      discarding_q  <= 1'b0;
    end else begin
      tready_q    <= tready_d;
      pair_state  <= pair_state_d;
      fill_pair_q <= fill_pair_d;
      head_pair_q <= head_pair_q ^ head_release;
      if (frame_short) begin
        write_pointer <= '0;
      end else if (keep_beat) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (frame_long) begin
        discarding_q <= 1'b1;
      end else if (discard_end) begin
        discarding_q <= 1'b0;
      end
    end
  end

  assign s_axis_tready = tready_q;
  assign receiving     = (pair_state[fill_pair_q] == PAIR_FILLING);
  assign frame_ready   = (pair_state[head_pair_q] == PAIR_FULL);
  assign frame_pair    = head_pair_q;

  // ---------------------------------------------------------------------------
  // Frame-store write
  // ---------------------------------------------------------------------------

  // The data register loads on every cycle, so the port has no logic in front
  // of it; store_valid marks the cycles that carry a beat.
  logic [127:0] tdata_q;
  logic         store_valid_q;
  logic         store_pair_q;
  logic [8:0]   store_address_q;
  logic         length_error_q;

  always_ff @(posedge clk) begin
    tdata_q         <= s_axis_tdata;
    store_pair_q    <= fill_pair_q;
    store_address_q <= write_pointer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q  <= 1'b0;
      length_error_q <= 1'b0;
    end else begin
      store_valid_q  <= keep_beat;
      length_error_q <= frame_dropped;
    end
  end

  assign store_valid   = store_valid_q;
  assign store_pair    = store_pair_q;
  assign store_address = store_address_q;
  assign store_data    = tdata_q;
  assign length_error  = length_error_q;

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  // Bit 0 of f1 and f2 is fixed by the register file and is not stored.
  logic [1:0][9:0] f1_q;
  logic [1:0][9:0] f2_q;
  logic [1:0][2:0] max_m1_q;
  logic [1:0]      early_stop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_q         <= '0;
      f2_q         <= '0;
      max_m1_q     <= '0;
      early_stop_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (first_beat && (fill_pair_q == p[0])) begin
          f1_q[p]         <= cfg_f1[10:1];
          f2_q[p]         <= cfg_f2[10:1];
          max_m1_q[p]     <= cfg_max_m1;
          early_stop_q[p] <= cfg_early_stop;
        end
      end
    end
  end

  assign frame_f1         = {f1_q[head_pair_q], 1'b1};
  assign frame_f2         = {f2_q[head_pair_q], 1'b0};
  assign frame_max_m1     = max_m1_q[head_pair_q];
  assign frame_early_stop = early_stop_q[head_pair_q];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  take_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    frame_take |-> frame_ready)
    else $error("frame_take without a complete frame");

  release_when_decoding: assert property (@(posedge clk) disable iff (!rst_n)
    frame_release |-> (pair_state[head_pair_q] == PAIR_DECODING))
    else $error("frame_release without a frame in decoding");

endmodule
