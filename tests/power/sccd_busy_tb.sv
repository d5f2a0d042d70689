// ==============================================================================
// sccd_busy_tb.sv   Busy cycles of each unit over a bench run
// ==============================================================================

module sccd_busy_tb;

  sccd_tb bench ();

  // ===========================================================================
  // Unit activity, sampled at every clk rise after the main reset
  // ===========================================================================

  wire clk = bench.dut.clk;
  wire ready = bench.dut.main_rst_n;

  longint cycles;
  longint ctrl_state [8];
  longint in_receiving, in_beat;
  longint fstore_access;
  longint inner_pass, inner_access;
  longint outer_pass, outer_access;
  longint xbar_access;
  longint out_pending, out_valid, out_beat;
  longint ctrl_running;
  longint hclk_cycles, ahb_transfer;

  logic inner_open, outer_open, out_open;

  initial begin
    cycles = 0;
    foreach (ctrl_state[i]) ctrl_state[i] = 0;
    in_receiving = 0; in_beat = 0; fstore_access = 0;
    inner_pass = 0; inner_access = 0; outer_pass = 0; outer_access = 0;
    xbar_access = 0; out_pending = 0; out_valid = 0; out_beat = 0;
    ctrl_running = 0; hclk_cycles = 0; ahb_transfer = 0;
    inner_open = 0; outer_open = 0; out_open = 0;
  end

  // A pass counts from its start pulse to its done pulse, both included
  always @(posedge clk) begin
    if (!ready) begin
      inner_open <= 0;
      outer_open <= 0;
      out_open   <= 0;
    end else begin
      cycles <= cycles + 1;
      ctrl_state[bench.dut.u_ctrl.state] <= ctrl_state[bench.dut.u_ctrl.state] + 1;
      ctrl_running <= ctrl_running + longint'(bench.dut.main_running);

      in_receiving <= in_receiving + longint'(bench.dut.receiving);
      in_beat      <= in_beat + longint'(bench.dut.s_axis_tvalid & bench.dut.s_axis_tready);
      fstore_access <= fstore_access + longint'(bench.dut.store_valid | bench.dut.inner_rd_valid);

      if (bench.dut.inner_start) inner_open <= 1;
      else if (bench.dut.inner_done) inner_open <= 0;
      inner_pass   <= inner_pass + longint'(inner_open | bench.dut.inner_start);
      inner_access <= inner_access + longint'(bench.dut.inner_rd_valid | bench.dut.inner_wr_valid);

      if (bench.dut.outer_start) outer_open <= 1;
      else if (bench.dut.outer_done) outer_open <= 0;
      outer_pass   <= outer_pass + longint'(outer_open | bench.dut.outer_start);
      outer_access <= outer_access + longint'(bench.dut.outer_rd_main_valid | bench.dut.outer_rd_acq_valid
                                              | bench.dut.outer_wr_valid | bench.dut.dec_valid);

      xbar_access <= xbar_access + longint'(bench.dut.inner_rd_valid | bench.dut.inner_wr_valid
                                            | bench.dut.outer_rd_main_valid | bench.dut.outer_rd_acq_valid
                                            | bench.dut.outer_wr_valid);

      if (bench.dut.send_start) out_open <= 1;
      else if (bench.dut.send_done) out_open <= 0;
      out_pending <= out_pending + longint'(out_open | bench.dut.send_start);
      out_valid   <= out_valid + longint'(bench.dut.m_axis_tvalid);
      out_beat    <= out_beat + longint'(bench.dut.m_axis_tvalid & bench.dut.m_axis_tready);
    end
  end

  always @(posedge bench.dut.hclk) begin
    hclk_cycles  <= hclk_cycles + 1;
    ahb_transfer <= ahb_transfer + longint'(bench.dut.ahb_hsel & bench.dut.ahb_htrans[1] & bench.dut.ahb_hready);
  end

  // ===========================================================================
  // Report
  // ===========================================================================

  final begin
    $display("BUSY cycles %0d", cycles);
    foreach (ctrl_state[i]) $display("BUSY u_ctrl.state_%0d %0d", i, ctrl_state[i]);
    $display("BUSY u_ctrl.running %0d", ctrl_running);
    $display("BUSY u_in.receiving %0d", in_receiving);
    $display("BUSY u_in.beat %0d", in_beat);
    $display("BUSY u_fstore.access %0d", fstore_access);
    $display("BUSY u_inner.pass %0d", inner_pass);
    $display("BUSY u_inner.access %0d", inner_access);
    $display("BUSY u_xbar.access %0d", xbar_access);
    $display("BUSY u_outer.pass %0d", outer_pass);
    $display("BUSY u_outer.access %0d", outer_access);
    $display("BUSY u_out.pending %0d", out_pending);
    $display("BUSY u_out.valid %0d", out_valid);
    $display("BUSY u_out.beat %0d", out_beat);
    $display("BUSY hclk_cycles %0d", hclk_cycles);
    $display("BUSY u_ahb.transfer %0d", ahb_transfer);
  end

endmodule
