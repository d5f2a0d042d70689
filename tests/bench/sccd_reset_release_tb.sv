// ==============================================================================
// sccd_reset_release_tb.sv   Register write just after both resets release
// ==============================================================================

`timescale 1ns/1ps

module sccd_reset_release_tb;

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0071;
  localparam logic [31:0] FIRST_VALUE   = 32'h0000_0020;
  localparam logic [31:0] NEW_VALUE     = 32'h0000_0041;

  // Clocks
  real  clk_period = 8.333;
  real  hclk_start = 5.3;
  logic clk        = 1'b0;
  logic hclk       = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_start_ns=%f", hclk_start));
    #(hclk_start);
    forever #(16.667 / 2.0) hclk = ~hclk;
  end

  // Device under test
  logic        rst_n      = 1'b1;
  logic        hresetn    = 1'b1;
  logic        ahb_hsel   = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [11:0] ahb_haddr  = '0;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [8:0]  scan_out;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // One NONSEQ word transfer, entered at hclk rise + 1 ns
  task automatic transfer(input bit write, input logic [31:0] data, output bit error,
                          output logic [31:0] read_data);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = 12'h000;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do
      @(negedge hclk);
    while (!ahb_hreadyout);
    error     = ahb_hresp;
    read_data = ahb_hrdata;
    @(posedge hclk);
    #1;
  endtask

  // Both resets for four hclk cycles, released together 2 ns after an hclk
  // rise; the write's address phase is the first cycle after the release.
  // An ERROR answer must leave CONTROL as it was.
  bit          error;
  bit          read_error;
  logic [31:0] data;
  logic [31:0] ignored;

  initial begin
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #1.5;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    #1;
    transfer(1'b1, FIRST_VALUE, error, ignored);

    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #2;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    transfer(1'b1, NEW_VALUE, error, ignored);

    repeat (10) @(posedge hclk);
    #1;
    transfer(1'b0, 32'h0, read_error, data);
    $display("write in the first cycle after both resets: %s, CONTROL then reads %08h",
             error ? "ERROR" : "OKAY", data);
    if (read_error)
      $display("BENCH FAIL: CONTROL read answered ERROR");
    else if (error && data !== RESET_CONTROL)
      $display("BENCH FAIL: the write answered ERROR and took effect (CONTROL %08h, reset value %08h)",
               data, RESET_CONTROL);
    else if (!error && data !== NEW_VALUE)
      $display("BENCH FAIL: the write answered OKAY and CONTROL reads %08h", data);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
