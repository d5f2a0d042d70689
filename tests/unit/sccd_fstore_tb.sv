// =============================================================================
// sccd_fstore_tb.sv   Frame-store pairs, read latency and placement
// =============================================================================

module sccd_fstore_tb;

  localparam int READ_LATENCY = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         wr_valid = 1'b0;
  logic         wr_pair = 1'b0;
  logic [8:0]   wr_address = '0;
  logic [127:0] wr_data = '0;
  logic         rd_valid = 1'b0;
  logic         rd_pair = 1'b0;
  logic [8:0]   rd_symbol = '0;
  logic [127:0] rd_energy;

  always #4 clk = ~clk;

  sccd_fstore dut (.*);

  logic [127:0] pair_model [2][512];
  bit           pair_known [2][512];
  logic [127:0] expected [int];
  int cycle = 0;
  int errors = 0;
  int checks = 0;

  // ---------------------------------------------------------------------------
  // Cycles
  // ---------------------------------------------------------------------------

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (expected.exists(cycle)) begin
      checks++;
      if (rd_energy !== expected[cycle]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: energies %h, expected %h", cycle, rd_energy, expected[cycle]);
        end
      end
      expected.delete(cycle);
    end
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    wr_data = {$urandom, $urandom, $urandom, $urandom};
    rd_symbol = 9'($urandom);
  endtask

  // One pair fills in order while the other is read at random symbols.
  task automatic fill_and_read(int fill_pair);
    int beat;
    beat = 0;
    while (beat < 512) begin
      next_cycle();
      if ($urandom_range(3) != 0) begin
        wr_valid = 1'b1;
        wr_pair = 1'(fill_pair);
        wr_address = 9'(beat);
        pair_model[fill_pair][beat] = wr_data;
        pair_known[fill_pair][beat] = 1'b1;
        beat++;
      end
      if ($urandom_range(3) != 0) begin
        rd_valid = 1'b1;
        rd_pair = 1'(1 - fill_pair);
        if (pair_known[1 - fill_pair][rd_symbol]) begin
          expected[cycle + READ_LATENCY] = pair_model[1 - fill_pair][rd_symbol];
        end
      end
    end
    repeat (READ_LATENCY + 1) next_cycle();
  endtask

  // With neither pair filling, reads may alternate between the pairs.
  task automatic read_both(int count);
    repeat (count) begin
      next_cycle();
      if ($urandom_range(3) != 0) begin
        rd_valid = 1'b1;
        rd_pair = 1'($urandom);
        expected[cycle + READ_LATENCY] = pair_model[rd_pair][rd_symbol];
      end
    end
    repeat (READ_LATENCY + 1) next_cycle();
  endtask

  task automatic check_placement();
    for (int k = 0; k < 512; k++) begin
      if (dut.fs_lo0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== pair_model[0][k][63:0] ||
          dut.fs_hi0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== pair_model[0][k][127:64] ||
          dut.fs_lo1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== pair_model[1][k][63:0] ||
          dut.fs_hi1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[k] !== pair_model[1][k][127:64]) begin
        errors++;
        if (errors <= 10) $display("beat %0d is not at its place in the macros", k);
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int frame = 0; frame < 6; frame++) begin
      fill_and_read(frame % 2);
      if (frame > 0) read_both(300);
    end
    check_placement();
    $display("read checks %0d", checks);
    if (errors == 0 && checks > 2000) begin
      $display("PASS sccd_fstore_tb");
    end else begin
      $error("FAIL sccd_fstore_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
