// =============================================================================
// sccd_inner_tb.sv   Inner SISO unit testbench against the model
// =============================================================================

module sccd_inner_tb #(
  parameter int WINDOW = 16
);

  localparam int SYMBOLS      = 512;
  localparam int MAX_PASSES   = 8;
  localparam int READ_LATENCY = 5;
  localparam int PASS_LIMIT   = SYMBOLS + WINDOW + 24;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         first_iteration;
  logic         done;
  logic         rd_valid;
  logic [8:0]   rd_symbol;
  logic [127:0] rd_energy;
  logic [31:0]  rd_apriori;
  logic         wr_valid;
  logic [8:0]   wr_symbol;
  logic [31:0]  wr_extrinsic;

  sccd_inner #(
    .WINDOW (WINDOW)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .first_iteration (first_iteration),
    .done            (done),
    .rd_valid        (rd_valid),
    .rd_symbol       (rd_symbol),
    .rd_energy       (rd_energy),
    .rd_apriori      (rd_apriori),
    .wr_valid        (wr_valid),
    .wr_symbol       (wr_symbol),
    .wr_extrinsic    (wr_extrinsic)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // Word layout: extrinsic [191:160], a-priori [159:128], energies [127:0]
  logic [191:0] vectors [1 + MAX_PASSES * SYMBOLS];
  int           passes;
  int           pass;
  logic [7:0]   first_mask;

  initial begin
    string path;
    if (!$value$plusargs("case=%s", path)) begin
      path = $sformatf("tests/cases/unit_inner_w%0d.hex", WINDOW);
    end
    for (int i = 0; i < 1 + MAX_PASSES * SYMBOLS; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $fatal(1, "no vectors in %s", path);
    end
    if (vectors[0][7:0] != 8'(WINDOW)) begin
      $fatal(1, "%s is for window %0d, not %0d", path, vectors[0][7:0], WINDOW);
    end
    passes     = int'(vectors[0][15:8]);
    first_mask = vectors[0][23:16];
    $display("case %s: window %0d, %0d passes", path, WINDOW, passes);
  end

  function automatic logic [191:0] vector(int pass_index, int symbol);
    return vectors[1 + pass_index * SYMBOLS + symbol];
  endfunction

  // ---------------------------------------------------------------------------
  // Frame store and bank model, read latency 5
  // ---------------------------------------------------------------------------

  logic [READ_LATENCY-1:0] request_valid;
  logic [8:0]              request_symbol [READ_LATENCY];

  always_ff @(posedge clk) begin
    request_valid[0]  <= rd_valid;
    request_symbol[0] <= rd_symbol;
    for (int i = 1; i < READ_LATENCY; i++) begin
      request_valid[i]  <= request_valid[i-1];
      request_symbol[i] <= request_symbol[i-1];
    end
  end

  always_comb begin
    if (request_valid[READ_LATENCY-1]) begin
      rd_energy  = vector(pass, int'(request_symbol[READ_LATENCY-1]))[127:0];
      rd_apriori = vector(pass, int'(request_symbol[READ_LATENCY-1]))[159:128];
    end else begin
      rd_energy  = 'x;
      rd_apriori = 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int  cycle;
  int  errors;
  int  reads;
  int  writes;
  int  pass_errors;
  int  start_cycle;
  int  done_cycle;
  int  done_pulses;
  int  write_cycle;
  bit  pass_done;

  function automatic int expected_read(int index);
    int window_first;
    int window_last;
    window_first = (index / WINDOW) * WINDOW;
    window_last  = window_first + WINDOW - 1;
    if (window_last > SYMBOLS - 1) begin
      window_last = SYMBOLS - 1;
    end
    return window_last - (index - window_first);
  endfunction

  initial begin
    cycle  = 0;
    errors = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && $isunknown({done, rd_valid, wr_valid})) begin
      $display("ERROR cycle %0d: control output unknown", cycle);
      errors <= errors + 1;
    end
    if (rst_n && start) begin
      reads       <= 0;
      writes      <= 0;
      pass_errors <= 0;
      pass_done   <= 1'b0;
      done_pulses <= 0;
      start_cycle <= cycle;
    end
    if (rst_n && rd_valid) begin
      if (reads >= SYMBOLS || int'(rd_symbol) != expected_read(reads)) begin
        $display("ERROR pass %0d: read %0d is symbol %0d, expected %0d",
                 pass, reads, rd_symbol, expected_read(reads));
        pass_errors <= pass_errors + 1;
      end
      reads <= reads + 1;
    end
    if (rst_n && wr_valid) begin
      if (int'(wr_symbol) != writes) begin
        $display("ERROR pass %0d: write %0d is symbol %0d", pass, writes, wr_symbol);
        pass_errors <= pass_errors + 1;
      end else if (wr_extrinsic !== vector(pass, int'(wr_symbol))[191:160]) begin
        $display("ERROR pass %0d symbol %0d: extrinsic %08x, expected %08x",
                 pass, wr_symbol, wr_extrinsic, vector(pass, int'(wr_symbol))[191:160]);
        pass_errors <= pass_errors + 1;
      end
      writes      <= writes + 1;
      write_cycle <= cycle;
    end
    if (rst_n && done) begin
      pass_done   <= 1'b1;
      done_pulses <= done_pulses + 1;
      done_cycle  <= cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int passed;
    int failed;
    passed          = 0;
    failed          = 0;
    rst_n           = 1'b0;
    start           = 1'b0;
    first_iteration = 1'b0;
    pass            = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int p = 0; p < passes; p++) begin
      int length;
      int problems;
      #1;
      pass            = p;
      first_iteration = first_mask[p];
      start           = 1'b1;
      @(posedge clk);
      #1 start = 1'b0;
      repeat (2 * PASS_LIMIT) begin
        if (!pass_done) begin
          @(posedge clk);
        end
      end
      #1;
      problems = pass_errors;
      length   = done_cycle - start_cycle;
      if (!pass_done) begin
        $display("ERROR pass %0d: no done within %0d cycles", p, 2 * PASS_LIMIT);
        problems = problems + 1;
      end else if (length > PASS_LIMIT) begin
        $display("ERROR pass %0d: %0d cycles from start to done, limit %0d", p, length, PASS_LIMIT);
        problems = problems + 1;
      end
      repeat (3) @(posedge clk);
      if (pass_done && (done_pulses != 1 || done_cycle != write_cycle + 1)) begin
        $display("ERROR pass %0d: done is not one pulse in the cycle after the last write", p);
        problems = problems + 1;
      end
      if (reads != SYMBOLS || writes != SYMBOLS) begin
        $display("ERROR pass %0d: %0d reads and %0d writes", p, reads, writes);
        problems = problems + 1;
      end
      if (problems == 0) begin
        passed = passed + 1;
        $display("pass %0d (first_iteration %0d): %0d writes match, %0d cycles from start to done",
                 p, first_mask[p], writes, length);
      end else begin
        failed = failed + 1;
        $display("pass %0d (first_iteration %0d): %0d errors", p, first_mask[p], problems);
      end
      repeat (5) @(posedge clk);
    end

    if (errors != 0) begin
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "inner SISO unit test failed");
    end
    $finish;
  end

endmodule
