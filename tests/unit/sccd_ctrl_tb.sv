// =============================================================================
// sccd_ctrl_tb.sv   Frame sequencing and output stream testbench
// =============================================================================

`timescale 1ns / 1ps

module sccd_ctrl_tb;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  localparam realtime CLK_PERIOD   = 8.333ns;
  localparam int      FRAMES       = 14;
  localparam int      RESET_FRAME  = 7;
  localparam int      STALL_FRAME  = 3;
  localparam int      STALL_CYCLES = 2500;
  localparam int      SAME_FRAME   = 6;

  logic clk;
  logic rst_n     = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  int   seed      = 1;
  int   cycle     = 0;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        main_rst_n;
  logic        frame_ready;
  logic        frame_pair;
  logic [10:0] frame_f1;
  logic [10:0] frame_f2;
  logic [2:0]  frame_max_m1;
  logic        frame_early_stop;
  logic        frame_take;
  logic        frame_release;
  logic [10:0] cfg_f1;
  logic [10:0] cfg_f2;
  logic [2:0]  cfg_max_m1;
  logic        cfg_early_stop;
  logic        decode_pair;
  logic [10:0] decode_f1;
  logic [10:0] decode_f2;
  logic        pass_outer;
  logic        inner_start;
  logic        first_iteration;
  logic        inner_done;
  logic        outer_start;
  logic        outer_done;
  logic        dec_valid;
  logic [9:0]  dec_step;
  logic        dec_bit;
  logic        send_start;
  logic [4:0]  send_index;
  logic [31:0] send_word;
  logic        send_done;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        running;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  sccd_rst_sync u_rst_sync_main (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (main_rst_n)
  );

  sccd_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .frame_ready        (frame_ready),
    .frame_pair         (frame_pair),
    .frame_f1           (frame_f1),
    .frame_f2           (frame_f2),
    .frame_max_m1       (frame_max_m1),
    .frame_early_stop   (frame_early_stop),
    .frame_take         (frame_take),
    .frame_release      (frame_release),
    .length_error       (1'b0),
    .receiving          (1'b0),
    .cfg_f1             (cfg_f1),
    .cfg_f2             (cfg_f2),
    .cfg_max_m1         (cfg_max_m1),
    .cfg_early_stop     (cfg_early_stop),
    .decode_pair        (decode_pair),
    .decode_f1          (decode_f1),
    .decode_f2          (decode_f2),
    .pass_outer         (pass_outer),
    .inner_start        (inner_start),
    .first_iteration    (first_iteration),
    .inner_done         (inner_done),
    .outer_start        (outer_start),
    .outer_done         (outer_done),
    .dec_valid          (dec_valid),
    .dec_step           (dec_step),
    .dec_bit            (dec_bit),
    .send_start         (send_start),
    .send_index         (send_index),
    .send_word          (send_word),
    .send_done          (send_done),
    .request            (1'b0),
    .request_address    (10'd0),
    .request_write      (1'b0),
    .request_write_data (32'd0),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .running            (running)
  );

  sccd_out u_out (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .start         (send_start),
    .word_index    (send_index),
    .word          (send_word),
    .done          (send_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // Frame settings and decisions
  // Decisions of iteration i differ from the frame's base pattern in one
  // position while i is below the frame's converging iteration, so
  // neighbouring iterations differ in one or two bits only.
  logic [2:0]  setting_max_m1[FRAMES];
  logic        setting_early_stop[FRAMES];
  logic [10:0] setting_f1[FRAMES];
  logic [10:0] setting_f2[FRAMES];
  int          converge[FRAMES];
  int          order[FRAMES];
  int          pattern[FRAMES];

  function automatic logic base_bit(input int frame, input int step);
    logic [31:0] x;
    x = frame * 32'h9E37_79B9 + step * 32'h85EB_CA6B + 32'h1234_5678;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7];
  endfunction

  function automatic int flip_step(input int frame, input int iteration);
    return (frame * 131 + iteration * 337) % 1024;
  endfunction

  function automatic logic decision(input int frame, input int iteration, input int step);
    return base_bit(pattern[frame], step) ^ ((iteration < converge[frame]) && (step == flip_step(frame, iteration)));
  endfunction

  function automatic int expected_iterations(input int frame);
    int maximum;
    int early;
    maximum = int'(setting_max_m1[frame]) + 1;
    early   = converge[frame] + 1 < 2 ? 2 : converge[frame] + 1;
    if (setting_early_stop[frame] && early < maximum) begin
      return early;
    end
    return maximum;
  endfunction

  // ===========================================================================
  // Frame source
  // ===========================================================================

  int frames_loaded   = 0;
  int frames_taken    = 0;
  int frames_released = 0;
  int frames_sent     = 0;
  int first_frame     = 0;
  int load_delay      = 0;

  assign frame_ready      = frames_taken < frames_loaded;
  assign frame_pair       = frames_taken[0];
  assign frame_f1         = frame_ready ? setting_f1[frames_taken] : 11'd0;
  assign frame_f2         = frame_ready ? setting_f2[frames_taken] : 11'd0;
  assign frame_max_m1     = frame_ready ? setting_max_m1[frames_taken] : 3'd0;
  assign frame_early_stop = frame_ready ? setting_early_stop[frames_taken] : 1'b0;

  // At most two frames wait or decode, one in each pair.
  always @(posedge clk) begin
    if (!main_rst_n) begin
      load_delay <= 100;
    end else if (frames_loaded < FRAMES && frames_loaded - frames_released < 2) begin
      if (load_delay == 0) begin
        frames_loaded <= frames_loaded + 1;
        if (frames_loaded == STALL_FRAME || $urandom_range(0, 1) == 0) begin
          load_delay <= 0;
        end else begin
          load_delay <= $urandom_range(10, 3000);
        end
      end else begin
        load_delay <= load_delay - 1;
      end
    end
  end

  // ===========================================================================
  // SISO models
  // ===========================================================================

  int   decoding;
  int   iteration;
  int   inner_count;
  logic inner_busy;
  int   outer_index;
  logic outer_busy;
  int   outer_tail;
  int   steps[1024];

  always @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      inner_busy <= 1'b0;
      inner_done <= 1'b0;
    end else begin
      inner_done <= 1'b0;
      if (inner_start) begin
        inner_busy  <= 1'b1;
        inner_count <= $urandom_range(20, 60);
      end else if (inner_busy) begin
        if (inner_count == 0) begin
          inner_busy <= 1'b0;
          inner_done <= 1'b1;
        end else begin
          inner_count <= inner_count - 1;
        end
      end
    end
  end

  // Step order of one pass: natural, windows reversed, or shuffled
  task automatic plan_steps(input int kind);
    for (int n = 0; n < 1024; n++) begin
      steps[n] = n;
    end
    if (kind == 1) begin
      for (int n = 0; n < 1024; n++) begin
        steps[n] = (n / 16) * 16 + 15 - n % 16;
      end
    end
    if (kind == 2) begin
      for (int n = 1023; n > 0; n--) begin
        int j;
        int t;
        j        = $urandom_range(0, n);
        t        = steps[n];
        steps[n] = steps[j];
        steps[j] = t;
      end
    end
  endtask

  always @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      outer_busy <= 1'b0;
      outer_done <= 1'b0;
      dec_valid  <= 1'b0;
      dec_step   <= 10'd0;
      dec_bit    <= 1'b0;
    end else begin
      outer_done <= 1'b0;
      dec_valid  <= 1'b0;
      if (outer_start) begin
        plan_steps(order[decoding]);
        outer_busy  <= 1'b1;
        outer_index <= 0;
        outer_tail  <= $urandom_range(0, 3);
      end else if (outer_busy) begin
        if (outer_index < 1024) begin
          if ($urandom_range(0, 7) != 0) begin
            dec_valid   <= 1'b1;
            dec_step    <= 10'(steps[outer_index]);
            dec_bit     <= decision(decoding, iteration, steps[outer_index]);
            outer_index <= outer_index + 1;
          end
        end else if (outer_tail == 0) begin
          outer_busy <= 1'b0;
          outer_done <= 1'b1;
        end else begin
          outer_tail <= outer_tail - 1;
        end
      end
    end
  end

  // ===========================================================================
  // Sequencing checks
  // ===========================================================================

  int   last_done_cycle;
  int   output_waits = 0;
  logic pass_outer_seen;
  logic result_due;

  always @(posedge clk) begin
    if (!main_rst_n) begin
      frames_taken    <= frames_loaded;
      frames_released <= frames_loaded;
      iteration       <= 0;
      pass_outer_seen <= 1'b0;
      result_due      <= 1'b0;
      if (cycle > 1) begin
        check(!m_axis_tvalid, "no beat offered in reset");
      end
    end else begin
      result_due <= 1'b0;

      if (frame_take) begin
        check(frame_ready, "take only a complete frame");
        check(frames_taken == frames_released, "one frame decodes at a time");
        decoding     = frames_taken;
        frames_taken <= frames_taken + 1;
        iteration    <= 0;
      end

      if (inner_start) begin
        check(!inner_busy, "inner start while busy");
        check(!pass_outer, "inner pass with pass_outer low");
        check(first_iteration == (iteration == 0), "first_iteration in iteration 1 only");
        check(decode_f1 == setting_f1[decoding] && decode_f2 == setting_f2[decoding], "frame settings to the crossbar");
        check(decode_pair == decoding[0], "frame store pair");
        if (iteration != 0) begin
          check(cycle - last_done_cycle == 8, $sformatf("outer-to-inner change of %0d cycles", cycle - last_done_cycle));
        end
        iteration <= iteration + 1;
      end

      if (outer_start) begin
        check(pass_outer, "outer pass with pass_outer high");
        check(!outer_busy, "outer start while busy");
        if (iteration == 1) begin
          check(frames_sent == decoding, "first outer pass waits for the previous output");
          check(cycle - last_done_cycle >= 8, "inner-to-outer change of at least 8 cycles");
          if (cycle - last_done_cycle > 8) begin
            output_waits <= output_waits + 1;
          end
        end else begin
          check(cycle - last_done_cycle == 8, $sformatf("inner-to-outer change of %0d cycles", cycle - last_done_cycle));
        end
      end

      if (inner_done || outer_done) begin
        last_done_cycle <= cycle;
      end

      // The crossbar must have committed the last writes before the switch.
      if (pass_outer != pass_outer_seen) begin
        check(cycle - last_done_cycle >= 6, "pass_outer switches 6 cycles or more after done");
        check(!inner_busy && !outer_busy, "pass_outer switches between passes");
      end
      pass_outer_seen <= pass_outer;

      if (frame_release) begin
        check(iteration == expected_iterations(decoding),
              $sformatf("frame %0d ran %0d iterations, expected %0d", decoding, iteration, expected_iterations(decoding)));
        check(!outer_busy && !inner_busy, "release after the last pass");
        frames_released <= frames_released + 1;
        result_due      <= 1'b1;
      end

      if (result_due) begin
        check(u_ctrl.result_iterations == 4'(iteration), "RESULT iterations");
        check(u_ctrl.result_frames == 16'(frames_released - first_frame), "RESULT frame count");
      end
    end
  end

  // ===========================================================================
  // Output stream
  // ===========================================================================

  int          beat;
  int          stall;
  logic [31:0] held_data;
  logic        held_last;
  logic        held;

  always @(posedge clk) begin
    if (!main_rst_n) begin
      beat        <= 0;
      frames_sent <= frames_loaded;
      held        <= 1'b0;
    end else begin
      if (held) begin
        check(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last, "beat held until accepted");
      end
      held      <= m_axis_tvalid && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;

      if (m_axis_tvalid && m_axis_tready) begin
        logic [31:0] expected;
        for (int p = 0; p < 32; p++) begin
          expected[p] = decision(frames_sent, expected_iterations(frames_sent), 32 * beat + p);
        end
        check(frames_sent < frames_released, "beat belongs to a decoded frame");
        check(m_axis_tdata == expected, $sformatf("frame %0d word %0d is %08h, expected %08h", frames_sent, beat, m_axis_tdata, expected));
        check(m_axis_tlast == (beat == 31), "tlast on word 31 only");
        if (beat == 31) begin
          beat        <= 0;
          frames_sent <= frames_sent + 1;
        end else begin
          beat <= beat + 1;
        end
      end
    end
  end

  // Ready with random gaps, and one long stall across the next frame's start
  always @(posedge clk) begin
    if (send_start && decoding == STALL_FRAME) begin
      stall <= STALL_CYCLES;
    end else if (stall > 0) begin
      stall <= stall - 1;
    end
    m_axis_tready <= stall == 0 && $urandom_range(0, 3) != 0;
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    stall = 0;
    for (int k = 0; k < FRAMES; k++) begin
      setting_max_m1[k]     = 3'($urandom_range(0, 7));
      setting_early_stop[k] = 1'($urandom_range(0, 1));
      setting_f1[k]         = {10'($urandom), 1'b1};
      setting_f2[k]         = {10'($urandom), 1'b0};
      converge[k]           = $urandom_range(1, 9);
      order[k]              = k % 3;
      pattern[k]            = k;
    end
    setting_max_m1[STALL_FRAME + 1] = 3'd7;

    // A frame that decodes exactly as the one before it still runs two
    // iterations, because iteration 1 is never compared.
    converge[SAME_FRAME - 1]       = 1;
    converge[SAME_FRAME]           = 1;
    pattern[SAME_FRAME]            = SAME_FRAME - 1;
    setting_early_stop[SAME_FRAME] = 1'b1;
    setting_max_m1[SAME_FRAME]     = 3'd7;

    #1ns;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Main reset in the middle of a frame's outer pass
    wait (frames_released == RESET_FRAME && outer_busy && outer_index > 300);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    first_frame = frames_loaded;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(u_ctrl.result_frames == 16'd0, "frame count cleared by reset");

    wait (frames_sent == FRAMES);
    repeat (50) @(posedge clk);
    check(!m_axis_tvalid, "no beat after the last frame");
    check(frames_taken == FRAMES && frames_released == FRAMES, "every frame decoded");
    check(output_waits > 0, "an outer pass waited for the output stream");

    $display("sccd_ctrl_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "sccd_ctrl_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $display("BENCH FAIL");
    $fatal(1, "sccd_ctrl_tb watchdog, %0d frames sent", frames_sent);
  end

endmodule
