// =============================================================================
// sccd_in_tb.sv   Stream sink, frame pairs and settings copy
// =============================================================================

module sccd_in_tb;

  localparam int FRAME_BEATS = 512;
  localparam int RESET_CYCLES = 8;

  typedef enum int {FREE, FILLING, FULL, DECODING} pair_t;

  typedef struct {
    logic [10:0] f1;
    logic [10:0] f2;
    logic [2:0]  max_m1;
    logic        early_stop;
  } settings_t;

  typedef struct {
    int           pair;
    settings_t    settings;
    logic [127:0] beats [$];
  } frame_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [10:0]  cfg_f1 = 11'd31;
  logic [10:0]  cfg_f2 = 11'd64;
  logic [2:0]   cfg_max_m1 = 3'd7;
  logic         cfg_early_stop = 1'b1;
  logic         store_valid;
  logic         store_pair;
  logic [8:0]   store_address;
  logic [127:0] store_data;
  logic         frame_ready;
  logic         frame_pair;
  logic [10:0]  frame_f1;
  logic [10:0]  frame_f2;
  logic [2:0]   frame_max_m1;
  logic         frame_early_stop;
  logic         frame_take = 1'b0;
  logic         frame_release = 1'b0;
  logic         length_error;
  logic         receiving;

  always #4 clk = ~clk;

  sccd_in dut (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference of the pairs
  // ---------------------------------------------------------------------------

  pair_t        model_state [2];
  bit           model_held;
  int           model_fill;
  int           model_head;
  int           model_pointer;
  bit           model_discarding;
  settings_t    model_settings [2];
  logic [127:0] model_filling [$];
  frame_t       complete_frames [$];
  bit           expect_store;
  int           expect_store_pair;
  int           expect_store_address;
  logic [127:0] expect_store_data;
  bit           expect_length_error;
  logic [127:0] pair_image [2][FRAME_BEATS];

  // Ready is a register, so it rises at the first edge after reset.
  function automatic bit model_ready();
    return !model_held && model_state[model_fill] inside {FREE, FILLING};
  endfunction

  function automatic settings_t live_settings();
    settings_t s;
    s.f1 = cfg_f1;
    s.f2 = cfg_f2;
    s.max_m1 = cfg_max_m1;
    s.early_stop = cfg_early_stop;
    return s;
  endfunction

  task automatic model_reset();
    model_held = 1'b1;
    model_state = '{FREE, FREE};
    model_fill = 0;
    model_head = 0;
    model_pointer = 0;
    model_discarding = 1'b0;
    model_filling.delete();
    complete_frames.delete();
    expect_store = 1'b0;
    expect_length_error = 1'b0;
  endtask

  // Applies the beat, take and release of the current cycle at the next edge.
  task automatic model_edge();
    bit accept;
    accept = s_axis_tvalid && model_ready();
    expect_store = 1'b0;
    expect_length_error = 1'b0;
    if (accept && !model_discarding) begin
      if (model_pointer == 0) begin
        model_settings[model_fill] = live_settings();
      end
      expect_store = 1'b1;
      expect_store_pair = model_fill;
      expect_store_address = model_pointer;
      expect_store_data = s_axis_tdata;
      model_filling.push_back(s_axis_tdata);
      if (s_axis_tlast && model_pointer == FRAME_BEATS - 1) begin
        frame_t f;
        f.pair = model_fill;
        f.settings = model_settings[model_fill];
        f.beats = model_filling;
        complete_frames.push_back(f);
        model_state[model_fill] = FULL;
        model_fill ^= 1;
        model_pointer = 0;
        model_filling.delete();
      end else if (s_axis_tlast) begin
        model_state[model_fill] = FREE;
        model_pointer = 0;
        model_filling.delete();
        expect_length_error = 1'b1;
      end else if (model_pointer == FRAME_BEATS - 1) begin
        model_state[model_fill] = FILLING;
        model_discarding = 1'b1;
        model_pointer = 0;
        model_filling.delete();
      end else begin
        model_state[model_fill] = FILLING;
        model_pointer++;
      end
    end else if (accept && s_axis_tlast) begin
      model_discarding = 1'b0;
      model_state[model_fill] = FREE;
      expect_length_error = 1'b1;
    end
    model_held = 1'b0;
    if (frame_take) begin
      model_state[model_head] = DECODING;
    end else if (frame_release) begin
      model_state[model_head] = FREE;
      model_head ^= 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  settings_t decoding_settings;
  bit        decoding = 1'b0;

  task automatic check_settings(settings_t s, string when);
    if (frame_f1 !== {s.f1[10:1], 1'b1} || frame_f2 !== {s.f2[10:1], 1'b0} ||
        frame_max_m1 !== s.max_m1 || frame_early_stop !== s.early_stop) begin
      fail($sformatf("%s settings f1=%0d f2=%0d max=%0d early=%0d, expected %0d %0d %0d %0d",
                     when, frame_f1, frame_f2, frame_max_m1, frame_early_stop,
                     s.f1, s.f2, s.max_m1, s.early_stop));
    end
  endtask

  task automatic check_outputs();
    bit ready_expected;
    ready_expected = rst_n && model_ready();
    if (s_axis_tready !== ready_expected) begin
      fail($sformatf("tready %b, expected %b", s_axis_tready, ready_expected));
    end
    if (store_valid !== expect_store) begin
      fail($sformatf("store_valid %b, expected %b", store_valid, expect_store));
    end else if (expect_store) begin
      if (store_pair !== 1'(expect_store_pair) || store_address !== 9'(expect_store_address) ||
          store_data !== expect_store_data) begin
        fail($sformatf("store pair %0d address %0d, expected pair %0d address %0d, data %s",
                       store_pair, store_address, expect_store_pair, expect_store_address,
                       store_data === expect_store_data ? "equal" : "differs"));
      end
      pair_image[store_pair][store_address] = store_data;
    end
    if (length_error !== expect_length_error) begin
      fail($sformatf("length_error %b, expected %b", length_error, expect_length_error));
    end
    if (receiving !== (model_state[model_fill] == FILLING)) begin
      fail($sformatf("receiving %b, expected %b", receiving, model_state[model_fill] == FILLING));
    end
    if (frame_ready !== (model_state[model_head] == FULL)) begin
      fail($sformatf("frame_ready %b, expected %b", frame_ready, model_state[model_head] == FULL));
    end else if (frame_ready && frame_pair !== 1'(model_head)) begin
      fail($sformatf("frame_pair %0d, expected %0d", frame_pair, model_head));
    end
    if (frame_ready) begin
      check_settings(complete_frames[0].settings, "ready");
    end
    if (decoding) begin
      check_settings(decoding_settings, "decoding");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream source
  // ---------------------------------------------------------------------------

  // A beat, once offered, is held until it is taken. Between beats tdata and
  // tlast carry noise, which the sink must ignore.
  int frame_lengths [$];
  int sent_beats = 0;
  int valid_percent = 100;
  int frames_sent = 0;
  int frames_complete = 0;
  int frames_dropped = 0;
  int frames_lost = 0;

  task automatic source_drive();
    if (s_axis_tvalid && !s_axis_tready) return;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'($urandom);
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    if (frame_lengths.size() == 0) return;
    if ($urandom_range(99) >= valid_percent) return;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    s_axis_tlast = (sent_beats + 1 == frame_lengths[0]);
  endtask

  task automatic source_edge();
    if (!(s_axis_tvalid && s_axis_tready)) return;
    sent_beats++;
    if (s_axis_tlast) begin
      if (frame_lengths[0] == FRAME_BEATS) begin
        frames_complete++;
      end else begin
        frames_dropped++;
      end
      void'(frame_lengths.pop_front());
      frames_sent++;
      sent_beats = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Decoder
  // ---------------------------------------------------------------------------

  int take_delay = -1;
  int decode_left = 0;
  int decode_least = 0;
  int decode_most = 40;
  int frames_taken = 0;

  task automatic decoder_drive();
    frame_take = 1'b0;
    frame_release = 1'b0;
    if (decoding) begin
      if (decode_left == 0) begin
        frame_release = 1'b1;
        decoding = 1'b0;
      end else begin
        decode_left--;
      end
    end else if (frame_ready) begin
      if (take_delay < 0) begin
        take_delay = $urandom_range(4);
      end
      if (take_delay == 0) begin
        frame_t f;
        f = complete_frames.pop_front();
        for (int k = 0; k < FRAME_BEATS; k++) begin
          if (pair_image[f.pair][k] !== f.beats[k]) begin
            fail($sformatf("pair %0d beat %0d differs from the frame taken", f.pair, k));
            break;
          end
        end
        frame_take = 1'b1;
        decoding = 1'b1;
        decoding_settings = f.settings;
        decode_left = $urandom_range(decode_most, decode_least);
        take_delay = -1;
        frames_taken++;
      end else begin
        take_delay--;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycles
  // ---------------------------------------------------------------------------

  int cfg_change_percent = 20;

  task automatic cfg_drive();
    if ($urandom_range(99) < cfg_change_percent) begin
      cfg_f1 = 11'(2 * $urandom_range(1023) + 1);
      cfg_f2 = 11'(2 * $urandom_range(1023));
      cfg_max_m1 = 3'($urandom);
      cfg_early_stop = 1'($urandom);
    end
  endtask

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      check_outputs();
      source_drive();
      decoder_drive();
      cfg_drive();
      model_edge();
      @(posedge clk);
      source_edge();
    end
  endtask

  task automatic run_until_sent(int limit);
    int start;
    start = cycle;
    while (frame_lengths.size() > 0 && cycle - start < limit) begin
      run_cycles(1);
    end
    if (frame_lengths.size() > 0) begin
      fail($sformatf("%0d frames still unsent", frame_lengths.size()));
      frame_lengths.delete();
    end
  endtask

  task automatic drain();
    int start;
    start = cycle;
    run_cycles(2);
    while ((complete_frames.size() > 0 || decoding) && cycle - start < 10000) begin
      run_cycles(1);
    end
    if (complete_frames.size() > 0 || decoding) begin
      fail($sformatf("%0d complete frames never handed over", complete_frames.size()));
    end
    run_cycles(2);
  endtask

  // Reset lands between two edges, and its release follows an edge as it does
  // from the synchronizer. A beat is offered in the first cycle after it.
  task automatic reset_now();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    #1;
    if (s_axis_tready !== 1'b0 || store_valid !== 1'b0 || frame_ready !== 1'b0 ||
        length_error !== 1'b0 || receiving !== 1'b0) begin
      fail("outputs not cleared by reset");
    end
    frames_lost += complete_frames.size();
    model_reset();
    decoding = 1'b0;
    take_delay = -1;
    frame_take = 1'b0;
    frame_release = 1'b0;
    frame_lengths.delete();
    sent_beats = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tlast = 1'b0;
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      if (s_axis_tready !== 1'b0) fail("tready high in reset");
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    frame_lengths.push_back(FRAME_BEATS);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  function automatic int random_length();
    int pick;
    pick = $urandom_range(99);
    if (pick < 70) return FRAME_BEATS;
    if (pick < 80) return 1 + $urandom_range(3);
    if (pick < 85) return FRAME_BEATS - 1;
    if (pick < 90) return 1 + $urandom_range(FRAME_BEATS - 2);
    if (pick < 95) return FRAME_BEATS + 1;
    return FRAME_BEATS + 2 + $urandom_range(200);
  endfunction

  initial begin
    #10ms;
    $error("FAIL sccd_in_tb: watchdog");
    $finish;
  end

  initial begin
    int seed;
    int busy_cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model_reset();
    repeat (4) @(negedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Back to back, quick decoder
    $display("scenario: frames back to back");
    frame_lengths = '{FRAME_BEATS, FRAME_BEATS, FRAME_BEATS, FRAME_BEATS};
    run_until_sent(5000);
    drain();

    // Slow decoder holds both pairs, so ready must fall
    $display("scenario: back-pressure");
    busy_cycles = 0;
    decode_least = 900;
    decode_most = 1400;
    frame_lengths = '{FRAME_BEATS, FRAME_BEATS, FRAME_BEATS, FRAME_BEATS, FRAME_BEATS};
    while (frame_lengths.size() > 0) begin
      run_cycles(1);
      busy_cycles += !s_axis_tready;
    end
    drain();
    if (busy_cycles < 500) fail($sformatf("ready fell for only %0d cycles", busy_cycles));

    // Early and late tlast between good frames
    $display("scenario: early and late tlast");
    decode_least = 0;
    decode_most = 40;
    frame_lengths = '{1, FRAME_BEATS, 2, 100, FRAME_BEATS, FRAME_BEATS - 1, FRAME_BEATS,
                      FRAME_BEATS + 1, FRAME_BEATS, 700, 1, FRAME_BEATS};
    run_until_sent(20000);
    drain();

    // A frame is discarded while the other pair waits to be decoded
    $display("scenario: discard with both pairs taken");
    decode_least = 1200;
    decode_most = 1200;
    frame_lengths = '{FRAME_BEATS, FRAME_BEATS, 600, FRAME_BEATS, 5, FRAME_BEATS};
    run_until_sent(20000);
    drain();

    // Reset in the middle of a frame, of a discard and of a full store
    $display("scenario: reset in mid-traffic");
    decode_least = 0;
    decode_most = 40;
    frame_lengths = '{FRAME_BEATS, FRAME_BEATS};
    run_cycles(700);
    reset_now();
    run_until_sent(2000);
    frame_lengths = '{FRAME_BEATS + 100};
    run_cycles(560);
    reset_now();
    run_until_sent(2000);
    decode_least = 3000;
    decode_most = 3000;
    frame_lengths = '{FRAME_BEATS, FRAME_BEATS, FRAME_BEATS};
    run_cycles(1300);
    reset_now();
    decode_least = 0;
    decode_most = 40;
    run_until_sent(2000);
    drain();

    // Random lengths, gaps, settings and decoder times
    $display("scenario: random traffic");
    valid_percent = 70;
    cfg_change_percent = 50;
    for (int round = 0; round < 6; round++) begin
      decode_least = $urandom_range(1) ? 0 : 400;
      decode_most = decode_least + $urandom_range(1500);
      repeat (8) frame_lengths.push_back(random_length());
      run_until_sent(40000);
    end
    drain();

    $display("frames sent %0d, complete %0d, dropped %0d, lost in reset %0d, taken %0d",
             frames_sent, frames_complete, frames_dropped, frames_lost, frames_taken);
    if (frames_taken != frames_complete - frames_lost) begin
      fail($sformatf("%0d frames taken of %0d complete", frames_taken, frames_complete - frames_lost));
    end
    if (errors == 0) begin
      $display("PASS sccd_in_tb");
    end else begin
      $error("FAIL sccd_in_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
