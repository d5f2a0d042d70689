// =============================================================================
// sccd_xcheck_tb.sv   Control outputs known after reset, four-state
// =============================================================================

`timescale 1ns / 1ps

module sccd_xcheck_tb;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [8:0]   scan_out;
  logic         s_axis_tready;
  logic [31:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  int           errors = 0;
  int           reset_cycles = 8;

  always #4.1665 clk = ~clk;
  always #8.3335 hclk = ~hclk;

  sccd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Control outputs, sampled from the fourth clock after release
  task automatic check_outputs(string label);
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
      $display("XCHECK FAIL %s: stream control unknown (tready %b tvalid %b tlast %b)",
               label, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      errors++;
    end
    if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
      $display("XCHECK FAIL %s: bus control unknown (hreadyout %b hresp %b)",
               label, ahb_hreadyout, ahb_hresp);
      errors++;
    end
  endtask

  initial begin
    // A bad-input run of this check holds no reset at all: +reset_cycles=0
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      repeat (reset_cycles) @(posedge hclk);
      #1;
      rst_n   = 1'b1;
      hresetn = 1'b1;
    end else begin
      rst_n   = 1'bx;
      hresetn = 1'bx;
    end

    repeat (4) @(posedge clk);
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(negedge clk);
      check_outputs($sformatf("cycle %0d", cycle));
    end

    if (errors == 0) begin
      $display("XCHECK PASS: no control output unknown in 200 cycles after reset");
      $finish;
    end
    $error("XCHECK FAIL: %0d unknown samples", errors);
    $finish;
  end

endmodule
