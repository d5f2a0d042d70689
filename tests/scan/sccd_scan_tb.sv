// =============================================================================
// sccd_scan_tb.sv   Scan shift through every chain of a netlist
// =============================================================================

module sccd_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS      = 9;
  localparam int HALF_PERIOD = 20;
  localparam int EXTRA       = 16;
  localparam int REPORTED    = 5;

  // ---------------------------------------------------------------------------
  // Clocks and design
  // ---------------------------------------------------------------------------

  // Both clocks run at the tester's 25 MHz and in phase. No chain crosses
  // between them.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(HALF_PERIOD) clk  = ~clk;
  always #(HALF_PERIOD) hclk = ~hclk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  sccd dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     ()
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1, with a seed of its own for each
  // chain, so that a chain fed from another one is seen too.
  function automatic logic [31:0] advance(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0);
  endfunction

  int                length   [CHAINS];
  int                inverted [CHAINS];
  int                checked  [CHAINS];
  int                errors   [CHAINS];
  logic [31:0]       state    [CHAINS];
  logic [CHAINS-1:0] sent     [$];
  int                longest;
  int                cycles;
  int                failed;

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      state[chain]   = 32'h1357_9bdf + 32'h0101_0101 * chain;
      checked[chain] = 0;
      errors[chain]  = 0;
      longest        = (length[chain] > longest) ? length[chain] : longest;
    end

    // Every chain is filled once and then unloaded while it fills again
    cycles = 2 * longest + EXTRA;

    // Bits change at the falling edge and are compared there, half a period
    // after the rising edge that moved them.
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = state[chain][0];
        state[chain]   = advance(state[chain]);
      end
      sent.push_back(scan_in);

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   first;
        logic expected;
        first = edge_index - length[chain] + 1;
        if (first < 0) begin
          continue;
        end
        expected = sent[first][chain] ^ inverted[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= REPORTED) begin
            $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
          end
        end
      end
    end

    // -------------------------------------------------------------------------
    // Result
    // -------------------------------------------------------------------------

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits compared, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift passed on %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
