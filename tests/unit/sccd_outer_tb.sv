// =============================================================================
// sccd_outer_tb.sv   Outer SISO unit testbench against the model
// =============================================================================

`timescale 1ns/1ps

module sccd_outer_tb #(
  parameter int WINDOW = 16
);

  localparam int STEPS        = 1024;
  localparam int MAX_PASSES   = 8;
  localparam int READ_LATENCY = 3;
  localparam int PASS_LIMIT   = STEPS + 2 * WINDOW + 25;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        done;
  logic        rd_main_valid;
  logic [9:0]  rd_main_step;
  logic [15:0] rd_main_llr;
  logic        rd_acq_valid;
  logic [9:0]  rd_acq_step;
  logic [15:0] rd_acq_llr;
  logic        wr_valid;
  logic [9:0]  wr_step;
  logic [15:0] wr_extrinsic;
  logic        dec_valid;
  logic [9:0]  dec_step;
  logic        dec_bit;

  sccd_outer #(
    .WINDOW (WINDOW)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .done          (done),
    .rd_main_valid (rd_main_valid),
    .rd_main_step  (rd_main_step),
    .rd_main_llr   (rd_main_llr),
    .rd_acq_valid  (rd_acq_valid),
    .rd_acq_step   (rd_acq_step),
    .rd_acq_llr    (rd_acq_llr),
    .wr_valid      (wr_valid),
    .wr_step       (wr_step),
    .wr_extrinsic  (wr_extrinsic),
    .dec_valid     (dec_valid),
    .dec_step      (dec_step),
    .dec_bit       (dec_bit)
  );

  initial clk = 1'b0;
  always #4.1665 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // Word layout: decision [32], extrinsics [31:16], inputs [15:0], two coded
  // bits each with bit 2n in the lower byte
  logic [32:0] vectors [1 + MAX_PASSES * STEPS];
  int          passes;
  int          pass;

  initial begin
    string path;
    if (!$value$plusargs("case=%s", path)) begin
      path = $sformatf("tests/cases/unit_outer_w%0d.hex", WINDOW);
    end
    for (int i = 0; i < 1 + MAX_PASSES * STEPS; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $fatal(1, "no vectors in %s", path);
    end
    if (vectors[0][7:0] != 8'(WINDOW)) begin
      $fatal(1, "%s is for window %0d, not %0d", path, vectors[0][7:0], WINDOW);
    end
    passes = int'(vectors[0][15:8]);
    $display("case %s: window %0d, %0d passes", path, WINDOW, passes);
  end

  function automatic logic [32:0] vector(int pass_index, int step);
    return vectors[1 + pass_index * STEPS + step];
  endfunction

  // ---------------------------------------------------------------------------
  // Bank model, read latency 3
  // ---------------------------------------------------------------------------

  // Data outside a request's slot is random, so a stray capture shows up as
  // a mismatch in two-state simulation too.
  logic [READ_LATENCY-1:0] main_valid;
  logic [9:0]              main_step [READ_LATENCY];
  logic [READ_LATENCY-1:0] acq_valid;
  logic [9:0]              acq_step [READ_LATENCY];

  always_ff @(posedge clk) begin
    main_valid[0] <= rd_main_valid;
    main_step[0]  <= rd_main_step;
    acq_valid[0]  <= rd_acq_valid;
    acq_step[0]   <= rd_acq_step;
    for (int i = 1; i < READ_LATENCY; i++) begin
      main_valid[i] <= main_valid[i-1];
      main_step[i]  <= main_step[i-1];
      acq_valid[i]  <= acq_valid[i-1];
      acq_step[i]   <= acq_step[i-1];
    end
    rd_main_llr <= 16'($urandom);
    rd_acq_llr  <= 16'($urandom);
    if (main_valid[READ_LATENCY-2]) begin
      rd_main_llr <= vector(pass, int'(main_step[READ_LATENCY-2]))[15:0];
    end
    if (acq_valid[READ_LATENCY-2]) begin
      rd_acq_llr <= vector(pass, int'(acq_step[READ_LATENCY-2]))[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors;
  int cycle;
  int main_reads;
  int acq_reads;
  int writes;
  int decisions;
  int pass_start;
  int pass_errors;
  bit pass_done;
  bit main_seen [STEPS];
  bit main_before;
  int main_step_before;

  function automatic int expected_main(int index);
    int window_first;
    int window_last;
    window_first = (index / WINDOW) * WINDOW;
    window_last  = window_first + WINDOW - 1;
    if (window_last > STEPS - 1) begin
      window_last = STEPS - 1;
    end
    return window_last - (index - window_first);
  endfunction

  // Step n lives in bank pair n mod 2
  always @(posedge clk) begin
    if (rst_n && rd_main_valid && rd_acq_valid) begin
      assert (rd_main_step[0] != rd_acq_step[0])
      else begin
        $display("ERROR cycle %0d: main step %0d and acquisition step %0d share a bank pair",
                 cycle, rd_main_step, rd_acq_step);
        errors <= errors + 1;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if ($isunknown({done, rd_main_valid, rd_acq_valid, wr_valid, dec_valid})) begin
        $display("ERROR cycle %0d: control output unknown", cycle);
        errors <= errors + 1;
      end
      if (rd_main_valid) begin
        if (int'(rd_main_step) != expected_main(main_reads)) begin
          $display("ERROR pass %0d: main read %0d is step %0d, expected %0d",
                   pass, main_reads, rd_main_step, expected_main(main_reads));
          pass_errors <= pass_errors + 1;
        end
        if (main_seen[rd_main_step]) begin
          $display("ERROR pass %0d: main stream reads step %0d twice", pass, rd_main_step);
          pass_errors <= pass_errors + 1;
        end
        main_seen[rd_main_step] <= 1'b1;
        main_reads <= main_reads + 1;
      end
      // The acquisition reads what the main stream read a cycle earlier,
      // 2 * WINDOW steps later
      if (rd_acq_valid) begin
        if (main_before && int'(rd_acq_step) != main_step_before + 2 * WINDOW) begin
          $display("ERROR pass %0d: acquisition reads step %0d after main step %0d",
                   pass, rd_acq_step, main_step_before);
          pass_errors <= pass_errors + 1;
        end
        acq_reads <= acq_reads + 1;
      end
      main_before      <= rd_main_valid;
      main_step_before <= int'(rd_main_step);
      if (wr_valid) begin
        logic [15:0] expected;
        expected = vector(pass, int'(wr_step))[31:16];
        if (int'(wr_step) != writes) begin
          $display("ERROR pass %0d: write %0d is step %0d", pass, writes, wr_step);
          pass_errors <= pass_errors + 1;
        end else if (wr_extrinsic !== expected) begin
          $display("ERROR pass %0d step %0d: extrinsic %04x, expected %04x",
                   pass, wr_step, wr_extrinsic, expected);
          pass_errors <= pass_errors + 1;
        end
        writes <= writes + 1;
      end
      if (dec_valid) begin
        logic expected;
        expected = vector(pass, int'(dec_step))[32];
        if (int'(dec_step) != decisions) begin
          $display("ERROR pass %0d: decision %0d is step %0d", pass, decisions, dec_step);
          pass_errors <= pass_errors + 1;
        end else if (dec_bit !== expected) begin
          $display("ERROR pass %0d step %0d: decision %0d, expected %0d",
                   pass, dec_step, dec_bit, expected);
          pass_errors <= pass_errors + 1;
        end
        decisions <= decisions + 1;
      end
      if (done) begin
        if (writes != STEPS || decisions != STEPS) begin
          $display("ERROR pass %0d: done after %0d writes and %0d decisions", pass, writes, decisions);
          pass_errors <= pass_errors + 1;
        end
        pass_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Passes alternate between a gap of idle cycles and a start in the cycle
  // after done.
  int passed;
  int failed;

  initial begin
    rst_n  = 1'b0;
    start  = 1'b0;
    pass   = 0;
    errors = 0;
    cycle  = 0;
    passed = 0;
    failed = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int p = 0; p < passes; p++) begin
      int length;
      #1;
      pass        = p;
      main_reads  = 0;
      acq_reads   = 0;
      writes      = 0;
      decisions   = 0;
      pass_errors = 0;
      pass_done   = 1'b0;
      for (int n = 0; n < STEPS; n++) begin
        main_seen[n] = 1'b0;
      end
      start      = 1'b1;
      pass_start = cycle;
      @(posedge clk);
      #1 start = 1'b0;
      while (!pass_done && cycle - pass_start < 2 * PASS_LIMIT) begin
        @(posedge clk);
      end
      length = cycle - pass_start - 1;
      if (!pass_done) begin
        $display("ERROR pass %0d: no done within %0d cycles", p, 2 * PASS_LIMIT);
        pass_errors = pass_errors + 1;
      end else if (length > PASS_LIMIT) begin
        $display("ERROR pass %0d: %0d cycles from start to done, limit %0d", p, length, PASS_LIMIT);
        pass_errors = pass_errors + 1;
      end
      if (main_reads != STEPS || acq_reads != STEPS - WINDOW || writes != STEPS || decisions != STEPS) begin
        $display("ERROR pass %0d: %0d main reads, %0d acquisition reads, %0d writes, %0d decisions",
                 p, main_reads, acq_reads, writes, decisions);
        pass_errors = pass_errors + 1;
      end
      if (pass_errors == 0) begin
        passed = passed + 1;
        $display("pass %0d: %0d writes and decisions match, %0d acquisition reads, %0d cycles from start to done",
                 p, writes, acq_reads, length);
      end else begin
        failed = failed + 1;
        $display("pass %0d: %0d errors", p, pass_errors);
      end
      if (p % 2 == 0) begin
        repeat (5) @(posedge clk);
      end
    end

    if (errors != 0) begin
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "outer SISO unit test failed");
    end
    $finish;
  end

endmodule
