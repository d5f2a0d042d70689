// ==============================================================================
// sccd_reset_first_access_tb.sv   First access after each reset release
// ==============================================================================

`timescale 1ns/1ps

module sccd_reset_first_access_tb;

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0071;
  localparam logic [31:0] OLD_VALUE     = 32'h0000_0020;
  localparam logic [31:0] NEW_VALUE     = 32'h0000_0041;
  localparam int          FABRIC        = 1;
  localparam int          MAIN          = 2;
  localparam int          BOTH          = 3;
  localparam int          LATE_MAIN     = 5;

  // Clocks
  real  clk_period  = 8.333;
  real  hclk_period = 16.667;
  real  hclk_start  = 5.3;
  logic clk         = 1'b0;
  logic hclk        = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("hclk_period_ns=%f", hclk_period));
    void'($value$plusargs("hclk_start_ns=%f", hclk_start));
    #(hclk_start);
    forever #(hclk_period / 2.0) hclk = ~hclk;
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

  // Two-cycle ERROR form
  int unsigned failures = 0;
  logic        error_first = 1'b0;

  always @(posedge hclk) begin
    if (hresetn && error_first && !(ahb_hresp && ahb_hreadyout)) begin
      $display("FAIL: ERROR response without its second cycle at %0t", $realtime);
      failures++;
    end
    error_first <= hresetn && ahb_hresp && !ahb_hreadyout;
  end

  // One NONSEQ word transfer whose address phase ends at the next hclk rise
  task automatic transfer(input bit write, input logic [31:0] data, output bit error,
                          output logic [31:0] read_data, output bit hung);
    int waits;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = 12'h000;
    @(posedge hclk);
    #1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits      = 0;
    hung       = 1'b0;
    do begin
      @(negedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 200);
    hung      = !ahb_hreadyout;
    error     = ahb_hresp;
    read_data = ahb_hrdata;
    @(posedge hclk);
    #1;
  endtask

  task automatic settled_read(output logic [31:0] data);
    bit error;
    bit hung;
    int tries;
    tries = 0;
    do begin
      transfer(1'b0, 32'h0, error, data, hung);
      tries++;
    end while ((error || hung) && tries < 20);
    if (error || hung) begin
      $display("FAIL: CONTROL never readable");
      failures++;
    end
  endtask

  // One case
  // The resets are asserted at hclk rise + 1 ns and released five cycles
  // later, rst_n moved by main_shift ns against hresetn. LATE_MAIN releases
  // hresetn alone and asserts rst_n main_shift ns after it for five cycles.
  // The address phase ends at hclk rise first_rise after the release.
  int unsigned cases = 0;
  int          error_at[int];
  int          okay_at[int];

  task automatic run_case(input int kind, input real main_shift, input int first_rise, input bit write);
    bit          error;
    bit          hung;
    bit          ignored_error;
    logic [31:0] data;
    logic [31:0] base;
    logic [31:0] after;

    transfer(1'b1, OLD_VALUE, ignored_error, data, hung);
    repeat (4) @(posedge hclk);
    #1;
    if ((kind & FABRIC) != 0)
      hresetn = 1'b0;
    if ((kind & MAIN) != 0)
      rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #1;
    fork
      begin
        #(hclk_period);
        if ((kind & FABRIC) != 0)
          hresetn = 1'b1;
      end
      begin
        #(hclk_period + ((kind & MAIN) != 0 && kind != MAIN ? main_shift : 0.0));
        if ((kind & MAIN) != 0)
          rst_n = 1'b1;
      end
    join_none
    @(posedge hclk);
    #1;
    if (kind == LATE_MAIN) begin
      fork
        begin
          #(main_shift);
          rst_n = 1'b0;
          #(5.0 * hclk_period);
          rst_n = 1'b1;
        end
      join_none
    end
    repeat (first_rise - 1) @(posedge hclk);
    if (first_rise > 1)
      #1;
    transfer(write, NEW_VALUE, error, data, hung);
    wait (rst_n && hresetn);
    repeat (40) @(posedge hclk);
    #1;
    settled_read(after);

    base = (kind & MAIN) != 0 || kind == LATE_MAIN ? RESET_CONTROL : OLD_VALUE;
    cases++;
    if (hung) begin
      $display("FAIL: kind %0d shift %0.2f rise %0d: access hung", kind, main_shift, first_rise);
      failures++;
    end else if (write && error && after !== base) begin
      $display("FAIL: kind %0d shift %0.2f rise %0d: write ERROR with effect (%08h)", kind, main_shift, first_rise, after);
      failures++;
    end else if (write && !error && after !== NEW_VALUE && !(kind == LATE_MAIN && after === RESET_CONTROL)) begin
      $display("FAIL: kind %0d shift %0.2f rise %0d: write OKAY without effect (%08h)", kind, main_shift, first_rise, after);
      failures++;
    end else if (!write && !error && data !== base && !(kind == LATE_MAIN && data === OLD_VALUE)) begin
      $display("FAIL: kind %0d shift %0.2f rise %0d: read OKAY with %08h, expected %08h", kind, main_shift, first_rise, data, base);
      failures++;
    end else if (!write && after !== base) begin
      $display("FAIL: kind %0d shift %0.2f rise %0d: CONTROL changed by a read (%08h)", kind, main_shift, first_rise, after);
      failures++;
    end

    // A fabric reset alone refuses the first two address phases and takes
    // the third, since the main domain runs throughout.
    if (kind == FABRIC && error != (first_rise <= 2)) begin
      $display("FAIL: fabric reset, rise %0d: %s", first_rise, error ? "ERROR" : "OKAY");
      failures++;
    end
    if (error)
      error_at[kind * 100 + first_rise]++;
    else
      okay_at[kind * 100 + first_rise]++;
  endtask

  real shifts[$];

  initial begin
    int kinds[4];
    kinds  = '{FABRIC, MAIN, BOTH, LATE_MAIN};
    shifts = '{0.0, -16.0, -8.0, -3.0, -1.0, -0.3, 0.3, 1.0, 3.0, 6.0, 10.0, 16.0, 24.0, 40.0};
    #1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #1;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (10) @(posedge hclk);
    #1;
    foreach (kinds[k])
      foreach (shifts[s])
        for (int rise = 1; rise <= 7; rise++)
          for (int write = 0; write < 2; write++)
            if (kinds[k] == BOTH || (kinds[k] == LATE_MAIN && shifts[s] > 0.0) || s == 0)
              run_case(kinds[k], shifts[s], rise, write[0]);

    foreach (kinds[k])
      for (int rise = 1; rise <= 7; rise++)
        $display("kind %0d rise %0d: %0d ERROR, %0d OKAY", kinds[k], rise,
                 error_at.exists(kinds[k] * 100 + rise) ? error_at[kinds[k] * 100 + rise] : 0,
                 okay_at.exists(kinds[k] * 100 + rise) ? okay_at[kinds[k] * 100 + rise] : 0);
    $display("%0d cases, %0d failures", cases, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
