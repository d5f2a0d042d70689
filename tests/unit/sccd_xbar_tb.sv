// =============================================================================
// sccd_xbar_tb.sv   Crossbar and extrinsic banks against a reference
// =============================================================================

module sccd_xbar_tb;

  // ---------------------------------------------------------------------------
  // Latencies under test
  // ---------------------------------------------------------------------------

  // A request made in cycle c reaches the SRAM at the clock edge that starts
  // cycle c + SRAM_EDGE, and read data leave in the cycle after that edge.
  localparam int INNER_SRAM_EDGE = 4;
  localparam int OUTER_SRAM_EDGE = 2;
  localparam int INNER_READ_LATENCY = 5;
  localparam int OUTER_READ_LATENCY = 3;
  localparam int CODED_BITS = 2048;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pass_outer = 1'b0;
  logic [10:0] frame_f1 = 11'd31;
  logic [10:0] frame_f2 = 11'd64;
  logic        inner_rd_valid = 1'b0;
  logic [8:0]  inner_rd_symbol = '0;
  logic [31:0] inner_rd_apriori;
  logic        inner_wr_valid = 1'b0;
  logic [8:0]  inner_wr_symbol = '0;
  logic [31:0] inner_wr_extrinsic = '0;
  logic        outer_rd_main_valid = 1'b0;
  logic [9:0]  outer_rd_main_step = '0;
  logic [15:0] outer_rd_main_llr;
  logic        outer_rd_acq_valid = 1'b0;
  logic [9:0]  outer_rd_acq_step = '0;
  logic [15:0] outer_rd_acq_llr;
  logic        outer_wr_valid = 1'b0;
  logic [9:0]  outer_wr_step = '0;
  logic [15:0] outer_wr_extrinsic = '0;

  always #4 clk = ~clk;

  sccd_xbar dut (.*);

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  // Contents by coded bit: [15:8] inner-to-outer, [7:0] outer-to-inner.
  logic [15:0] bank_model [CODED_BITS];
  bit   [1:0]  byte_known [CODED_BITS];

  typedef struct {
    int          bit_index;
    bit          high_byte;
    logic [7:0]  value;
  } write_event_t;

  typedef struct {
    bit          inner;
    bit          acquisition;
    int          bit_index [4];
  } read_event_t;

  typedef struct {
    bit          inner;
    bit          acquisition;
    logic [31:0] value;
    bit   [3:0]  known;
  } expected_t;

  write_event_t write_schedule [int][$];
  read_event_t  read_schedule  [int][$];
  expected_t    expected_by_cycle [int][$];

  int cycle = 0;
  int errors = 0;
  int inner_checks = 0;
  int outer_checks = 0;
  int inner_writes = 0;
  int outer_writes = 0;

  function automatic int interleave(int j, int f1, int f2);
    longint product;
    product = longint'(f1) * j + longint'(f2) * j * j;
    return int'(product % CODED_BITS);
  endfunction

  // Reads of an SRAM edge see the writes of earlier edges only.
  task automatic sram_edge(int edge_cycle);
    if (read_schedule.exists(edge_cycle)) begin
      read_event_t reads [$];
      reads = read_schedule[edge_cycle];
      foreach (reads[i]) begin
        read_event_t r;
        expected_t   e;
        r = reads[i];
        e.inner = r.inner;
        e.acquisition = r.acquisition;
        e.value = '0;
        e.known = '0;
        if (r.inner) begin
          for (int t = 0; t < 4; t++) begin
            e.value[8*t +: 8] = bank_model[r.bit_index[t]][7:0];
            e.known[t] = byte_known[r.bit_index[t]][0];
          end
        end else begin
          for (int t = 0; t < 2; t++) begin
            e.value[8*t +: 8] = bank_model[r.bit_index[t]][15:8];
            e.known[t] = byte_known[r.bit_index[t]][1];
          end
        end
        expected_by_cycle[edge_cycle + 1].push_back(e);
      end
      read_schedule.delete(edge_cycle);
    end
    if (write_schedule.exists(edge_cycle)) begin
      write_event_t writes [$];
      writes = write_schedule[edge_cycle];
      foreach (writes[i]) begin
        write_event_t w;
        w = writes[i];
        if (w.high_byte) begin
          bank_model[w.bit_index][15:8] = w.value;
          byte_known[w.bit_index][1] = 1'b1;
        end else begin
          bank_model[w.bit_index][7:0] = w.value;
          byte_known[w.bit_index][0] = 1'b1;
        end
      end
      write_schedule.delete(edge_cycle);
    end
  endtask

  task automatic check_outputs(int now);
    expected_t due [$];
    if (!expected_by_cycle.exists(now)) return;
    due = expected_by_cycle[now];
    foreach (due[i]) begin
      expected_t e;
      e = due[i];
      if (e.inner) begin
        for (int t = 0; t < 4; t++) begin
          if (e.known[t]) begin
            inner_checks++;
            if (inner_rd_apriori[8*t +: 8] !== e.value[8*t +: 8]) begin
              errors++;
              $display("cycle %0d: inner lane %0d a-priori %h, expected %h",
                       now, t, inner_rd_apriori[8*t +: 8], e.value[8*t +: 8]);
            end
          end
        end
      end else begin
        for (int t = 0; t < 2; t++) begin
          logic [7:0] seen;
          seen = e.acquisition ? outer_rd_acq_llr[8*t +: 8] : outer_rd_main_llr[8*t +: 8];
          if (e.known[t]) begin
            outer_checks++;
            if (seen !== e.value[8*t +: 8]) begin
              errors++;
              $display("cycle %0d: outer %s llr byte %0d %h, expected %h", now,
                       e.acquisition ? "acquisition" : "main", t, seen, e.value[8*t +: 8]);
            end
          end
        end
      end
    end
    expected_by_cycle.delete(now);
  endtask

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  task automatic idle_requests();
    inner_rd_valid      = 1'b0;
    inner_wr_valid      = 1'b0;
    outer_rd_main_valid = 1'b0;
    outer_rd_acq_valid  = 1'b0;
    outer_wr_valid      = 1'b0;
  endtask

  task automatic inner_read(int symbol);
    read_event_t r;
    inner_rd_valid  = 1'b1;
    inner_rd_symbol = 9'(symbol);
    r.inner = 1'b1;
    r.acquisition = 1'b0;
    for (int t = 0; t < 4; t++) begin
      r.bit_index[t] = interleave(4 * symbol + t, frame_f1, frame_f2);
    end
    read_schedule[cycle + INNER_SRAM_EDGE].push_back(r);
  endtask

  task automatic inner_write(int symbol, logic [31:0] value);
    inner_wr_valid     = 1'b1;
    inner_wr_symbol    = 9'(symbol);
    inner_wr_extrinsic = value;
    for (int t = 0; t < 4; t++) begin
      write_event_t w;
      w.bit_index = interleave(4 * symbol + t, frame_f1, frame_f2);
      w.high_byte = 1'b1;
      w.value = value[8*t +: 8];
      write_schedule[cycle + INNER_SRAM_EDGE].push_back(w);
    end
    inner_writes++;
  endtask

  task automatic outer_read(bit acquisition, int step);
    read_event_t r;
    if (acquisition) begin
      outer_rd_acq_valid = 1'b1;
      outer_rd_acq_step  = 10'(step);
    end else begin
      outer_rd_main_valid = 1'b1;
      outer_rd_main_step  = 10'(step);
    end
    r.inner = 1'b0;
    r.acquisition = acquisition;
    r.bit_index[0] = 2 * step;
    r.bit_index[1] = 2 * step + 1;
    read_schedule[cycle + OUTER_SRAM_EDGE].push_back(r);
  endtask

  task automatic outer_write(int step, logic [15:0] value);
    write_event_t w;
    outer_wr_valid     = 1'b1;
    outer_wr_step      = 10'(step);
    outer_wr_extrinsic = value;
    w.high_byte = 1'b0;
    w.bit_index = 2 * step;
    w.value = value[7:0];
    write_schedule[cycle + OUTER_SRAM_EDGE].push_back(w);
    w.bit_index = 2 * step + 1;
    w.value = value[15:8];
    write_schedule[cycle + OUTER_SRAM_EDGE].push_back(w);
    outer_writes++;
  endtask

  // One cycle: the model takes the edge that started it, the outputs are
  // checked, and the caller then sets this cycle's requests.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    sram_edge(cycle);
    check_outputs(cycle);
    idle_requests();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      next_cycle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Passes
  // ---------------------------------------------------------------------------

  // Symbols and steps come from a small set half of the time, so that reads
  // often follow recent writes of the other byte.
  int focus_symbol;
  int focus_step;

  function automatic int pick_symbol();
    if ($urandom_range(1)) return (focus_symbol + $urandom_range(7)) % 512;
    return $urandom_range(511);
  endfunction

  function automatic int pick_step();
    if ($urandom_range(1)) return (focus_step + $urandom_range(7)) % 1024;
    return $urandom_range(1023);
  endfunction

  task automatic fill_inner();
    for (int k = 0; k < 512; k++) begin
      next_cycle();
      pass_outer = 1'b0;
      inner_write(k, $urandom);
    end
  endtask

  task automatic fill_outer();
    for (int n = 0; n < 1024; n++) begin
      next_cycle();
      pass_outer = 1'b1;
      outer_write(n, 16'($urandom));
    end
  endtask

  task automatic random_inner_pass(int length);
    focus_symbol = $urandom_range(511);
    repeat (length) begin
      int read_symbol;
      int write_symbol;
      next_cycle();
      pass_outer = 1'b0;
      read_symbol = -1;
      if ($urandom_range(9) < 8) begin
        read_symbol = pick_symbol();
        inner_read(read_symbol);
      end
      if ($urandom_range(9) < 7) begin
        do begin
          write_symbol = pick_symbol();
        end while (write_symbol == read_symbol);
        inner_write(write_symbol, $urandom);
      end
    end
  endtask

  // The acquisition reads the bank pair that the main stream leaves idle.
  task automatic random_outer_pass(int length);
    focus_step = $urandom_range(1023);
    repeat (length) begin
      int main_step;
      int acquisition_step;
      int write_step;
      next_cycle();
      pass_outer = 1'b1;
      main_step = -1;
      acquisition_step = -1;
      if ($urandom_range(9) < 8) begin
        main_step = pick_step();
        outer_read(1'b0, main_step);
      end
      if ($urandom_range(9) < 8) begin
        do begin
          acquisition_step = pick_step();
        end while (main_step >= 0 && acquisition_step[0] == main_step[0]);
        outer_read(1'b1, acquisition_step);
      end
      if ($urandom_range(9) < 7) begin
        do begin
          write_step = pick_step();
        end while (write_step == main_step || write_step == acquisition_step);
        outer_write(write_step, 16'($urandom));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Placement of coded bits in the banks
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] bank_word(int bank, int address);
    case (bank)
      0: return dut.xb0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      1: return dut.xb1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      2: return dut.xb2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
      default: return dut.xb3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
    endcase
  endfunction

  task automatic check_placement();
    int mismatches = 0;
    for (int i = 0; i < CODED_BITS; i++) begin
      logic [15:0] word;
      word = bank_word(i % 4, i / 4);
      if ((byte_known[i][1] && word[15:8] !== bank_model[i][15:8]) ||
          (byte_known[i][0] && word[7:0] !== bank_model[i][7:0])) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("coded bit %0d: bank %0d address %0d holds %h, expected %h",
                   i, i % 4, i / 4, word, bank_model[i]);
        end
      end
    end
    errors += mismatches;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both lane orders occur among these: f1[1] xor f2[1] selects the swap.
  int settings [][2] = '{'{31, 64}, '{1, 0}, '{3, 2}, '{1, 2}, '{3, 0},
                         '{2047, 2046}, '{45, 90}, '{1013, 422}};

  task automatic apply_settings(int f1, int f2);
    frame_f1 = 11'(f1);
    frame_f2 = 11'(f2);
  endtask

  initial begin
    int seed;
    int rounds;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 40;
    void'($urandom(seed));
    foreach (bank_model[i]) begin
      bank_model[i] = 'x;
      byte_known[i] = '0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);

    apply_settings(31, 64);
    wait_cycles(3);
    fill_inner();
    wait_cycles(2);
    fill_outer();

    // Settings change only inside outer passes, at least five cycles after
    // the last inner request and three before the next one. The gaps between
    // passes go down to the least that keeps each bank port to one request.
    for (int round = 0; round < rounds; round++) begin
      int choice;
      choice = $urandom_range(settings.size() + 1);
      wait_cycles($urandom_range(8));
      random_inner_pass(20 + $urandom_range(300));
      wait_cycles(2 + $urandom_range(6));
      random_outer_pass(5 + $urandom_range(200));
      if (choice < settings.size()) begin
        apply_settings(settings[choice][0], settings[choice][1]);
      end else begin
        apply_settings(2 * $urandom_range(1023) + 1, 2 * $urandom_range(1023));
      end
      random_outer_pass(3 + $urandom_range(200));
    end
    wait_cycles(8);
    check_placement();

    $display("inner writes %0d, outer writes %0d, inner byte checks %0d, outer byte checks %0d",
             inner_writes, outer_writes, inner_checks, outer_checks);
    if (errors == 0 && inner_checks > 0 && outer_checks > 0) begin
      $display("PASS sccd_xbar_tb");
    end else begin
      $error("FAIL sccd_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
