// =============================================================================
// sccd_ahb_tb.sv   AHB-Lite front end and register file testbench
// =============================================================================

`timescale 1ns / 1ps

module sccd_ahb_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  localparam realtime CLK_PERIOD  = 8.333ns;
  localparam realtime HCLK_PERIOD = 16.667ns;
  localparam int      RESET_HCLKS = 4;
  localparam int      TIMEOUT     = 200;

  // Set where the front end refuses transfers until the main domain's
  // running flag has crossed after hresetn rises (change C)
  localparam bit FRONT_END_WAITS = 1'b0;

  logic    clk;
  logic    hclk;
  logic    rst_n     = 1'b1;
  logic    hresetn   = 1'b1;
  logic    test_mode = 1'b0;
  logic    scan_en   = 1'b0;
  int      seed      = 1;
  realtime phase     = 0ns;

  initial begin
    hclk = 1'b0;
    void'($value$plusargs("seed=%d", seed));
    phase = realtime'((seed * 3217) % 16667) * 1ps;
    #(phase);
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD / 2);
      clk = ~clk;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        main_rst_n;
  logic        main_running;
  logic        request;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        length_error = 1'b0;
  logic        receiving    = 1'b0;
  logic [10:0] cfg_f1;
  logic [10:0] cfg_f2;
  logic [2:0]  cfg_max_m1;
  logic        cfg_early_stop;

  // The frame-side ports of the register file are idle here.
  logic        frame_take;
  logic        frame_release;
  logic        decode_pair;
  logic [10:0] decode_f1;
  logic [10:0] decode_f2;
  logic        pass_outer;
  logic        inner_start;
  logic        first_iteration;
  logic        outer_start;
  logic        send_start;
  logic [31:0] send_word;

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
    .frame_ready        (1'b0),
    .frame_pair         (1'b0),
    .frame_f1           (11'd31),
    .frame_f2           (11'd64),
    .frame_max_m1       (3'd7),
    .frame_early_stop   (1'b0),
    .frame_take         (frame_take),
    .frame_release      (frame_release),
    .length_error       (length_error),
    .receiving          (receiving),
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
    .inner_done         (1'b0),
    .outer_start        (outer_start),
    .outer_done         (1'b0),
    .dec_valid          (1'b0),
    .dec_step           (10'd0),
    .dec_bit            (1'b0),
    .send_start         (send_start),
    .send_index         (5'd0),
    .send_word          (send_word),
    .send_done          (1'b0),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .running            (main_running)
  );

  sccd_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .main_running       (main_running),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data)
  );

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  localparam logic [11:0] CONTROL     = 12'h000;
  localparam logic [11:0] INTERLEAVER = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] RESULT      = 12'h00C;

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // Register model
  logic [31:0] model_control;
  logic [31:0] model_interleaver;
  logic        model_length_error;

  function automatic void model_reset();
    model_control      = 32'h0000_0071;
    model_interleaver  = 32'h0040_001F;
    model_length_error = 1'b0;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      CONTROL:     model_control = data & 32'h0000_0071;
      INTERLEAVER: model_interleaver = (data & 32'h07FE_07FE) | 32'h0000_0001;
      STATUS:      model_length_error = model_length_error & ~data[0];
      default:     ;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address)
      CONTROL:     return model_control;
      INTERLEAVER: return model_interleaver;
      STATUS:      return {21'd0, 1'b0, 1'b0, receiving, 7'd0, model_length_error};
      default:     return 32'd0;
    endcase
  endfunction

  // ===========================================================================
  // Bus master
  // ===========================================================================

  typedef enum int {
    OKAY,
    ERROR,
    ABORTED
  } result_t;

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
  endtask

  // Runs one transfer. It starts and ends just after a falling edge of hclk,
  // so a following call drives its address phase into the completing cycle.
  task automatic access(input logic [11:0] address, input logic write, input logic [31:0] data,
                        input logic [2:0] size, output result_t result, output logic [31:0] rdata);
    int cycles;
    result = ABORTED;
    rdata  = 32'd0;

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    cycles     = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      cycles++;
      if (!hresetn) begin
        bus_idle();
        return;
      end
      if (cycles > TIMEOUT) begin
        check(1'b0, "address phase never accepted");
        bus_idle();
        return;
      end
    end
    @(negedge hclk);
    bus_idle();
    if (!hresetn) begin
      return;
    end

    // Data phase
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    cycles     = 0;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      cycles++;
      if (!hresetn) begin
        return;
      end
      if (cycles > TIMEOUT) begin
        check(1'b0, "data phase never ended");
        return;
      end
    end
    result = ahb_hresp ? ERROR : OKAY;
    rdata  = ahb_hrdata;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    result_t     result;
    logic [31:0] rdata;
    access(address, 1'b1, data, 3'b010, result, rdata);
    check(result == OKAY, $sformatf("write %03h ends OKAY", address));
    model_write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address);
    result_t     result;
    logic [31:0] rdata;
    access(address, 1'b0, 32'd0, 3'b010, result, rdata);
    check(result == OKAY, $sformatf("read %03h ends OKAY", address));
    check(rdata == model_read(address), $sformatf("read %03h gives %08h, expected %08h", address, rdata, model_read(address)));
  endtask

  task automatic read_all();
    read_register(CONTROL);
    read_register(INTERLEAVER);
    read_register(STATUS);
    read_register(RESULT);
  endtask

  // Settings as seen by the input stream unit
  task automatic check_settings();
    check(cfg_early_stop == model_control[0], "early stop setting");
    check(cfg_max_m1 == model_control[6:4], "maximum setting");
    check(cfg_f1 == model_interleaver[10:0], "f1 setting");
    check(cfg_f2 == model_interleaver[26:16], "f2 setting");
  endtask

  // ===========================================================================
  // Protocol monitor
  // ===========================================================================

  logic error_first;
  logic monitor_armed = 1'b0;

  always @(negedge hclk or negedge hresetn) begin
    if (!hresetn || !monitor_armed) begin
      error_first <= 1'b0;
    end else begin
      if (error_first) begin
        check(ahb_hreadyout && ahb_hresp, "second ERROR cycle");
      end
      error_first <= !ahb_hreadyout && ahb_hresp;
    end
  end

  // ===========================================================================
  // Reset helpers
  // ===========================================================================

  // Asserts the fabric reset at an offset into the current hclk cycle and
  // releases it just after a falling edge, as a bus does.
  task automatic fabric_reset(input realtime offset);
    #(offset);
    hresetn = 1'b0;
    repeat (RESET_HCLKS) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic main_reset(input realtime offset, input int hclks);
    #(offset);
    rst_n = 1'b0;
    repeat (hclks) @(negedge hclk);
    rst_n = 1'b1;
  endtask

  // A write at the first or second hclk rise after hresetn rises must end
  // ERROR and leave the register as it was. The caller reads it back.
  task automatic refused_write(input logic [11:0] address, input string what);
    result_t     result;
    logic [31:0] rdata;
    logic [31:0] value;
    value = model_read(address) ^ (address == CONTROL ? 32'h0000_0010 : 32'h0002_0002);
    access(address, 1'b1, value, 3'b010, result, rdata);
    check(result == ERROR, $sformatf("write of %03h just after %s ends ERROR", address, what));
  endtask

  // After a main reset the front end answers ERROR until it sees the main
  // domain running again; the first OKAY must find the reset values.
  task automatic access_after_main_reset();
    result_t     result;
    logic [31:0] rdata;
    int          tries;
    tries = 0;
    do begin
      access(CONTROL, 1'b0, 32'd0, 3'b010, result, rdata);
      tries++;
    end while (result == ERROR && tries < 8);
    check(result == OKAY, "access after a main reset ends OKAY within 8 tries");
    check(rdata == model_read(CONTROL), "CONTROL after a main reset");
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  result_t     result;
  logic [31:0] rdata;
  logic [31:0] old_value;
  logic [31:0] new_value;

  initial begin
    bus_idle();
    ahb_hwdata = 32'd0;
    model_reset();
    #1ns;
    rst_n   = 1'b0;
    hresetn = 1'b0;

    // Power-up reset, then an access in the first cycle after release
    repeat (RESET_HCLKS + 2) @(negedge hclk);
    rst_n = 1'b1;
    repeat (6) @(negedge hclk);
    hresetn       = 1'b1;
    monitor_armed = 1'b1;
    if (FRONT_END_WAITS)
      refused_write(CONTROL, "the power-up reset");
    read_all();
    check_settings();

    // Register fields
    write_register(CONTROL, 32'hFFFF_FFFF);
    read_register(CONTROL);
    write_register(CONTROL, 32'h0000_0020);
    read_register(CONTROL);
    write_register(INTERLEAVER, 32'hFFFF_FFFF);
    read_register(INTERLEAVER);
    check_settings();
    write_register(INTERLEAVER, 32'h0000_0000);
    read_register(INTERLEAVER);
    check_settings();
    write_register(INTERLEAVER, 32'h0040_001F);
    write_register(RESULT, 32'hFFFF_FFFF);
    read_register(RESULT);
    write_register(12'h010, 32'hFFFF_FFFF);
    read_register(12'h010);
    read_register(12'hFFC);
    read_all();

    // Sticky length error, cleared by writing 1
    @(negedge clk);
    length_error = 1'b1;
    @(negedge clk);
    length_error = 1'b0;
    model_length_error = 1'b1;
    @(negedge hclk);
    read_register(STATUS);
    write_register(STATUS, 32'hFFFF_FFFE);
    read_register(STATUS);
    write_register(STATUS, 32'h0000_0001);
    read_register(STATUS);
    receiving = 1'b1;
    read_register(STATUS);
    receiving = 1'b0;
    read_register(STATUS);

    // Refused sizes and alignments, which must leave the registers alone
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(CONTROL, 1'b1, 32'h0000_0000, size[2:0], result, rdata);
        check(result == ERROR, $sformatf("size %0d ends ERROR", size));
        access(CONTROL, 1'b0, 32'h0000_0000, size[2:0], result, rdata);
        check(result == ERROR, $sformatf("size %0d read ends ERROR", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(CONTROL + offset[11:0], 1'b1, 32'h0000_0000, 3'b010, result, rdata);
      check(result == ERROR, $sformatf("offset %0d ends ERROR", offset));
    end
    read_all();

    // IDLE and BUSY get zero-wait OKAY, and an unselected slot is ignored
    for (int trans = 0; trans < 2; trans++) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = trans[1:0];
      ahb_haddr  = CONTROL;
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      check(ahb_hreadyout && !ahb_hresp, $sformatf("htrans %0d zero-wait OKAY", trans));
    end
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge hclk);
    ahb_hwdata = 32'h0000_0000;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp, "unselected transfer ignored");
    bus_idle();
    read_all();

    // Random traffic
    for (int n = 0; n < 300; n++) begin
      logic [11:0] address;
      logic [31:0] data;
      logic        write;
      address = {8'd0, 2'($urandom_range(0, 3)), 2'b00};
      if ($urandom_range(0, 9) == 0) begin
        address = 12'($urandom_range(0, 1023) * 4);
      end
      data  = $urandom;
      write = 1'($urandom_range(0, 1));
      if (write) begin
        write_register(address, data);
      end else begin
        read_register(address);
      end
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 5)) @(negedge hclk);
      end
    end
    check_settings();

    // Main domain held in reset: every access ends ERROR
    fork
      main_reset(3ns, 20);
    join_none
    repeat (4) @(negedge hclk);
    for (int n = 0; n < 4; n++) begin
      access(CONTROL, 1'b1, 32'h0000_0000, 3'b010, result, rdata);
      check(result == ERROR, "access with the main domain in reset ends ERROR");
    end
    wait (rst_n);
    @(negedge hclk);
    model_reset();
    access_after_main_reset();
    read_all();

    // Fabric reset in every cycle of a crossing, at minimum length
    // A write in flight may or may not take effect, and no other register
    // may change.
    for (int cycle = 0; cycle < 10; cycle++) begin
      for (int write = 0; write < 2; write++) begin
        for (int target = 0; target < 2; target++) begin
          logic [11:0] address;
          logic [11:0] other;
          logic [31:0] other_value;
          address     = target == 0 ? CONTROL : INTERLEAVER;
          other       = target == 0 ? INTERLEAVER : CONTROL;
          old_value   = model_read(address);
          other_value = model_read(other);
          new_value   = $urandom;
          model_write(address, new_value);
          new_value   = model_read(address);
          model_write(address, old_value);
          fork
            access(address, write[0], new_value, 3'b010, result, rdata);
            begin
              repeat (cycle) @(negedge hclk);
              fabric_reset(realtime'(cycle % 4) * 4ns + 1ns);
            end
          join

          // First access in the first cycle after release. Where the front
          // end waits, a refused write at the first or second rise goes first.
          if (FRONT_END_WAITS) begin
            if (cycle % 2 == 1)
              @(negedge hclk);
            refused_write(address, $sformatf("a fabric reset in cycle %0d", cycle));
          end
          access(address, 1'b0, 32'd0, 3'b010, result, rdata);
          check(result == OKAY, $sformatf("read after a fabric reset in cycle %0d ends OKAY", cycle));
          check(rdata == old_value || (write == 1 && rdata == new_value),
                $sformatf("%03h after a fabric reset in cycle %0d holds the old or new value", address, cycle));
          model_write(address, rdata);
          read_register(other);
          check(model_read(other) == other_value, "other register unchanged");
          read_all();
          write_register(address, old_value ^ 32'h0000_0010);
          read_all();
        end
      end
    end

    // Main reset in every cycle of a crossing, at minimum length
    for (int cycle = 0; cycle < 10; cycle++) begin
      for (int write = 0; write < 2; write++) begin
        write_register(INTERLEAVER, 32'h0123_4567);
        fork
          access(INTERLEAVER, write[0], 32'h0765_0321, 3'b010, result, rdata);
          begin
            repeat (cycle) @(negedge hclk);
            main_reset(realtime'(cycle % 5) * 3ns + 0.5ns, RESET_HCLKS);
          end
        join
        check(result != ABORTED, "access across a main reset completes");
        model_reset();
        access_after_main_reset();
        read_all();
        check_settings();
      end
    end

    // Both resets together in every cycle of a crossing
    for (int cycle = 0; cycle < 10; cycle++) begin
      write_register(CONTROL, 32'h0000_0030);
      fork
        access(CONTROL, 1'b1, 32'h0000_0041, 3'b010, result, rdata);
        begin
          repeat (cycle) @(negedge hclk);
          #(realtime'(cycle % 3) * 5ns + 2ns);
          rst_n   = 1'b0;
          hresetn = 1'b0;
          repeat (RESET_HCLKS) @(negedge hclk);
          rst_n   = 1'b1;
          hresetn = 1'b1;
        end
      join
      model_reset();
      if (FRONT_END_WAITS)
        refused_write(CONTROL, $sformatf("both resets in cycle %0d", cycle));
      access_after_main_reset();
      read_all();
    end

    // Back-to-back traffic after all resets
    for (int n = 0; n < 40; n++) begin
      write_register(INTERLEAVER, $urandom);
      read_register(INTERLEAVER);
    end
    check_settings();

    $display("sccd_ahb_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "sccd_ahb_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $fatal(1, "sccd_ahb_tb watchdog");
  end

endmodule
