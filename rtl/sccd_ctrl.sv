// =============================================================================
// sccd_ctrl.sv   Frame sequencing, decision buffer and registers
// =============================================================================

module sccd_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Input stream unit
  input  logic        frame_ready,
  input  logic        frame_pair,
  input  logic [10:0] frame_f1,
  input  logic [10:0] frame_f2,
  input  logic [2:0]  frame_max_m1,
  input  logic        frame_early_stop,
  output logic        frame_take,
  output logic        frame_release,
  input  logic        length_error,
  input  logic        receiving,
  output logic [10:0] cfg_f1,
  output logic [10:0] cfg_f2,
  output logic [2:0]  cfg_max_m1,
  output logic        cfg_early_stop,

  // Frame store and crossbar
  output logic        decode_pair,
  output logic [10:0] decode_f1,
  output logic [10:0] decode_f2,
  output logic        pass_outer,

  // Inner SISO
  output logic        inner_start,
  output logic        first_iteration,
  input  logic        inner_done,

  // Outer SISO
  output logic        outer_start,
  input  logic        outer_done,
  input  logic        dec_valid,
  input  logic [9:0]  dec_step,
  input  logic        dec_bit,

  // Output stream unit
  output logic        send_start,
  input  logic [4:0]  send_index,
  output logic [31:0] send_word,
  input  logic        send_done,

  // Register access from the AHB-Lite front end
  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  // Only the bits of the writable fields are used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        running
);

  // ===========================================================================
  // Frame sequencing
  // ===========================================================================

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    INNER,
    TO_OUTER,
    OUTER,
    TO_INNER
  } state_t;

  state_t      state;
  logic [2:0]  gap_count;
  logic [2:0]  iteration_m1;
  logic [2:0]  max_m1;
  logic        early_stop;
  logic        output_pending;
  logic        changed;
  logic        inner_done_q;
  logic        outer_done_q;
  logic        flush_request;
  logic        last_iteration;
  logic        stop;
  logic [3:0]  result_iterations;
  logic [15:0] result_frames;

  // Gap timing
  // A pass ends with its done pulse in cycle T, registered here in T+1. The
  // crossbar may still commit writes up to T+5, so pass_outer changes in T+6
  // and the next start pulse is high in T+8.
  localparam logic [2:0] GAP_SWITCH = 3'd3;
  localparam logic [2:0] GAP_START  = 3'd5;

  assign last_iteration = iteration_m1 == max_m1;
  assign stop           = last_iteration | (early_stop & (iteration_m1 != 3'd0) & ~changed);
  assign flush_request  = (state == TO_INNER) & (gap_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inner_done_q <= 1'b0;
      outer_done_q <= 1'b0;
    end else begin
      inner_done_q <= inner_done;
      outer_done_q <= outer_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      gap_count         <= 3'd0;
      iteration_m1      <= 3'd0;
      max_m1            <= 3'd0;
      early_stop        <= 1'b0;
      decode_pair       <= 1'b0;
      decode_f1         <= 11'd1;
      decode_f2         <= 11'd0;
      first_iteration   <= 1'b0;
      pass_outer        <= 1'b0;
      frame_take        <= 1'b0;
      frame_release     <= 1'b0;
      inner_start       <= 1'b0;
      outer_start       <= 1'b0;
      send_start        <= 1'b0;
      output_pending    <= 1'b0;
      result_iterations <= 4'd0;
      result_frames     <= 16'd0;
    end else begin
      frame_take    <= 1'b0;
      frame_release <= 1'b0;
      inner_start   <= 1'b0;
      outer_start   <= 1'b0;
      send_start    <= 1'b0;

      if (send_done) begin
        output_pending <= 1'b0;
      end

      case (state)

        // Take the oldest complete frame
        IDLE: begin
          if (frame_ready) begin
            frame_take      <= 1'b1;
            decode_pair     <= frame_pair;
            decode_f1       <= frame_f1;
            decode_f2       <= frame_f2;
            max_m1          <= frame_max_m1;
            early_stop      <= frame_early_stop;
            iteration_m1    <= 3'd0;
            first_iteration <= 1'b1;
            gap_count       <= 3'd0;
            state           <= SETUP;
          end
        end

        // Settle the interleaver settings
        SETUP: begin
          gap_count <= gap_count + 3'd1;
          if (gap_count == GAP_START) begin
            inner_start <= 1'b1;
            state       <= INNER;
          end
        end

        INNER: begin
          if (inner_done_q) begin
            gap_count <= 3'd0;
            state     <= TO_OUTER;
          end
        end

        // Inner to outer change
        // The first outer pass of a frame overwrites the decision buffer, so
        // it waits until the previous frame has left the output stream.
        TO_OUTER: begin
          if (gap_count != GAP_START) begin
            gap_count <= gap_count + 3'd1;
          end
          if (gap_count == GAP_SWITCH) begin
            pass_outer <= 1'b1;
          end
          if ((gap_count == GAP_START) & ~((iteration_m1 == 3'd0) & output_pending)) begin
            outer_start <= 1'b1;
            state       <= OUTER;
          end
        end

        OUTER: begin
          if (outer_done_q) begin
            gap_count <= 3'd0;
            state     <= TO_INNER;
          end
        end

        // Outer to inner change, or end of frame
        TO_INNER: begin
          gap_count <= gap_count + 3'd1;
          if (gap_count == GAP_SWITCH) begin
            pass_outer <= 1'b0;
          end
          if (gap_count == GAP_START) begin
            if (stop) begin
              frame_release     <= 1'b1;
              send_start        <= 1'b1;
              output_pending    <= 1'b1;
              result_iterations <= {1'b0, iteration_m1} + 4'd1;
              result_frames     <= result_frames + 16'd1;
              state             <= IDLE;
            end else begin
              iteration_m1    <= iteration_m1 + 3'd1;
              first_iteration <= 1'b0;
              inner_start     <= 1'b1;
              state           <= INNER;
            end
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // ===========================================================================
  // Decision buffer
  // ===========================================================================

  // Decisions are merged into a working word, and a word is written back
  // through its own clock gate when the next decision falls into another
  // word or the pass ends. The buffer flops then need no hold multiplexer.

  logic              dec_valid_q;
  logic [9:0]        dec_step_q;
  logic              dec_bit_q;
  logic              work_valid;
  logic [4:0]        work_index;
  logic [31:0]       work_word;
  logic [4:0]        dec_word;
  logic [4:0]        dec_position;
  logic              same_word;
  logic              flush;
  logic [4:0]        read_index;
  logic [31:0]       read_word;
  logic [31:0]       base_word;
  logic [31:0]       merged_word;
  logic              old_bit;
  logic [31:0]       word_write;
  logic [31:0][31:0] stored;

  // Decision input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid_q <= 1'b0;
      dec_step_q  <= 10'd0;
      dec_bit_q   <= 1'b0;
    end else begin
      dec_valid_q <= dec_valid;
      dec_step_q  <= dec_step;
      dec_bit_q   <= dec_bit;
    end
  end

  assign dec_word     = dec_step_q[9:5];
  assign dec_position = dec_step_q[4:0];
  assign same_word    = work_valid & (work_index == dec_word);
  assign flush        = work_valid & ((dec_valid_q & ~same_word) | flush_request);

  // Shared read port
  // The output stream reads only while no outer pass runs.
  assign read_index = dec_valid_q ? dec_word : send_index;
  assign read_word  = stored[read_index];
  assign send_word  = read_word;

  // Merge and compare
  assign base_word = same_word ? work_word : read_word;
  assign old_bit   = base_word[dec_position];

  always_comb begin
    merged_word               = base_word;
    merged_word[dec_position] = dec_bit_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_index <= 5'd0;
      changed    <= 1'b0;
    end else begin
      if (dec_valid_q) begin
        work_valid <= 1'b1;
        work_index <= dec_word;
      end else if (flush_request) begin
        work_valid <= 1'b0;
      end

      if (outer_start) begin
        changed <= 1'b0;
      end else if (dec_valid_q & (old_bit != dec_bit_q)) begin
        changed <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid_q) begin
      work_word <= merged_word;
    end
  end

  // Word storage
  for (genvar m = 0; m < 32; m++) begin : g_word
    logic        word_clk;
    logic [31:0] bits;

    assign word_write[m] = flush & (work_index == 5'(m));

    sccd_icg u_icg (
      .clk         (clk),
      .enable      (word_write[m]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bits <= work_word;
    end

    assign stored[m] = bits;
  end

  // Decisions arrive only inside an outer pass, and the end-of-pass flush
  // must not meet a decision.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) dec_valid_q |-> state == OUTER);
  // verilator lint_on SYNCASYNCNET

  // ===========================================================================
  // Register file
  // ===========================================================================

  logic        request_seen;
  (* keep *) logic serve;
  (* keep *) logic status_select;
  (* keep *) logic status_write;
  logic        served;
  logic        control_early_stop;
  logic [2:0]  control_max_m1;
  logic [10:1] interleaver_f1;
  logic [10:1] interleaver_f2;
  logic        status_length_error;
  logic        decoding;
  logic [31:0] register_value;

  sccd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Out of reset, for the fabric side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Handshake
  // Read data is loaded in the serving cycle and acknowledge rises one
  // cycle later, so the fabric side never samples a changing holding register.
  assign serve = request_seen & ~acknowledge & ~served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      served      <= serve;
      acknowledge <= served | (acknowledge & request_seen);
    end
  end

  // Status decode, kept as nets for metal-only changes to the status register
  assign status_select = (request_address == 10'h002);
  assign status_write  = serve & request_write & status_select;

  // Read multiplexer
  assign decoding = state != IDLE;

  always_comb begin
    register_value = 32'd0;
    case (request_address)
      10'h000: begin
        register_value[0]   = control_early_stop;
        register_value[6:4] = control_max_m1;
      end
      10'h001: begin
        register_value[10:0]  = {interleaver_f1, 1'b1};
        register_value[26:16] = {interleaver_f2, 1'b0};
      end
      10'h002: begin
        register_value[0]  = status_length_error;
        register_value[8]  = receiving;
        register_value[9]  = decoding;
        register_value[10] = output_pending;
      end
      10'h003: begin
        register_value[3:0]   = result_iterations;
        register_value[31:16] = result_frames;
      end
      default: begin
        register_value = 32'd0;
      end
    endcase
  end

  // Read-data holding register, kept without reset
  always_ff @(posedge clk) begin
    if (serve) begin
      read_data <= register_value;
    end
  end

  // Writable fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_early_stop <= 1'b1;
      control_max_m1     <= 3'd7;
      interleaver_f1     <= 10'd15;
      interleaver_f2     <= 10'd32;
    end else if (serve & request_write) begin
      if (request_address == 10'h000) begin
        control_early_stop <= request_write_data[0];
        control_max_m1     <= request_write_data[6:4];
      end
      if (request_address == 10'h001) begin
        interleaver_f1 <= request_write_data[10:1];
        interleaver_f2 <= request_write_data[26:17];
      end
    end
  end

  // Sticky status, write 1 to clear
  // A discarded frame in the clearing cycle keeps the bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_length_error <= 1'b0;
    end else if (length_error) begin
      status_length_error <= 1'b1;
    end else if (status_write & request_write_data[0]) begin
      status_length_error <= 1'b0;
    end
  end

  // Live settings for the input stream unit
  assign cfg_f1         = {interleaver_f1, 1'b1};
  assign cfg_f2         = {interleaver_f2, 1'b0};
  assign cfg_max_m1     = control_max_m1;
  assign cfg_early_stop = control_early_stop;

endmodule
