// =============================================================================
// sccd.sv   Serially concatenated convolutional decoder, top level
// =============================================================================

module sccd #(
  parameter int WINDOW = 16
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // The scan inputs are connected when the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out,

  // Tone energies
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // Decoded words
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // ===========================================================================
  // Nets
  // ===========================================================================

  logic         main_rst_n;
  logic         main_running;

  // Settings
  logic [10:0]  cfg_f1;
  logic [10:0]  cfg_f2;
  logic [2:0]   cfg_max_m1;
  logic         cfg_early_stop;

  // Frame store writes
  logic         store_valid;
  logic         store_pair;
  logic [8:0]   store_address;
  logic [127:0] store_data;

  // Frame hand-over
  logic         frame_ready;
  logic         frame_pair;
  logic [10:0]  frame_f1;
  logic [10:0]  frame_f2;
  logic [2:0]   frame_max_m1;
  logic         frame_early_stop;
  logic         frame_take;
  logic         frame_release;
  logic         length_error;
  logic         receiving;

  // Pass control
  logic         decode_pair;
  logic [10:0]  decode_f1;
  logic [10:0]  decode_f2;
  logic         pass_outer;
  logic         inner_start;
  logic         first_iteration;
  logic         inner_done;
  logic         outer_start;
  logic         outer_done;

  // Inner SISO
  logic         inner_rd_valid;
  logic [8:0]   inner_rd_symbol;
  logic [127:0] inner_rd_energy;
  logic [31:0]  inner_rd_apriori;
  logic         inner_wr_valid;
  logic [8:0]   inner_wr_symbol;
  logic [31:0]  inner_wr_extrinsic;

  // Outer SISO
  logic         outer_rd_main_valid;
  logic [9:0]   outer_rd_main_step;
  logic [15:0]  outer_rd_main_llr;
  logic         outer_rd_acq_valid;
  logic [9:0]   outer_rd_acq_step;
  logic [15:0]  outer_rd_acq_llr;
  logic         outer_wr_valid;
  logic [9:0]   outer_wr_step;
  logic [15:0]  outer_wr_extrinsic;
  logic         dec_valid;
  logic [9:0]   dec_step;
  logic         dec_bit;

  // Output stream
  logic         send_start;
  logic [4:0]   send_index;
  logic [31:0]  send_word;
  logic         send_done;

  // Register access
  logic         request;
  logic [11:2]  request_address;
  logic         request_write;
  logic [31:0]  request_write_data;
  logic         acknowledge;
  logic [31:0]  read_data;

  // ===========================================================================
  // Reset
  // ===========================================================================

  sccd_rst_sync u_rst_sync_main (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (main_rst_n)
  );

  // Chains are stitched after placement.
  assign scan_out = 9'd0;

  // ===========================================================================
  // Input stream and frame store
  // ===========================================================================

  sccd_in u_in (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .cfg_f1           (cfg_f1),
    .cfg_f2           (cfg_f2),
    .cfg_max_m1       (cfg_max_m1),
    .cfg_early_stop   (cfg_early_stop),
    .store_valid      (store_valid),
    .store_pair       (store_pair),
    .store_address    (store_address),
    .store_data       (store_data),
    .frame_ready      (frame_ready),
    .frame_pair       (frame_pair),
    .frame_f1         (frame_f1),
    .frame_f2         (frame_f2),
    .frame_max_m1     (frame_max_m1),
    .frame_early_stop (frame_early_stop),
    .frame_take       (frame_take),
    .frame_release    (frame_release),
    .length_error     (length_error),
    .receiving        (receiving)
  );

  sccd_fstore u_fstore (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .wr_valid   (store_valid),
    .wr_pair    (store_pair),
    .wr_address (store_address),
    .wr_data    (store_data),
    .rd_valid   (inner_rd_valid),
    .rd_pair    (decode_pair),
    .rd_symbol  (inner_rd_symbol),
    .rd_energy  (inner_rd_energy)
  );

  // ===========================================================================
  // SISOs and extrinsic banks
  // ===========================================================================

  sccd_inner #(
    .WINDOW (WINDOW)
  ) u_inner (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .start           (inner_start),
    .first_iteration (first_iteration),
    .done            (inner_done),
    .rd_valid        (inner_rd_valid),
    .rd_symbol       (inner_rd_symbol),
    .rd_energy       (inner_rd_energy),
    .rd_apriori      (inner_rd_apriori),
    .wr_valid        (inner_wr_valid),
    .wr_symbol       (inner_wr_symbol),
    .wr_extrinsic    (inner_wr_extrinsic)
  );

  sccd_xbar u_xbar (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .pass_outer          (pass_outer),
    .frame_f1            (decode_f1),
    .frame_f2            (decode_f2),
    .inner_rd_valid      (inner_rd_valid),
    .inner_rd_symbol     (inner_rd_symbol),
    .inner_rd_apriori    (inner_rd_apriori),
    .inner_wr_valid      (inner_wr_valid),
    .inner_wr_symbol     (inner_wr_symbol),
    .inner_wr_extrinsic  (inner_wr_extrinsic),
    .outer_rd_main_valid (outer_rd_main_valid),
    .outer_rd_main_step  (outer_rd_main_step),
    .outer_rd_main_llr   (outer_rd_main_llr),
    .outer_rd_acq_valid  (outer_rd_acq_valid),
    .outer_rd_acq_step   (outer_rd_acq_step),
    .outer_rd_acq_llr    (outer_rd_acq_llr),
    .outer_wr_valid      (outer_wr_valid),
    .outer_wr_step       (outer_wr_step),
    .outer_wr_extrinsic  (outer_wr_extrinsic)
  );

  sccd_outer #(
    .WINDOW (WINDOW)
  ) u_outer (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .start         (outer_start),
    .done          (outer_done),
    .rd_main_valid (outer_rd_main_valid),
    .rd_main_step  (outer_rd_main_step),
    .rd_main_llr   (outer_rd_main_llr),
    .rd_acq_valid  (outer_rd_acq_valid),
    .rd_acq_step   (outer_rd_acq_step),
    .rd_acq_llr    (outer_rd_acq_llr),
    .wr_valid      (outer_wr_valid),
    .wr_step       (outer_wr_step),
    .wr_extrinsic  (outer_wr_extrinsic),
    .dec_valid     (dec_valid),
    .dec_step      (dec_step),
    .dec_bit       (dec_bit)
  );

  // ===========================================================================
  // Control, output stream and register access
  // ===========================================================================

  sccd_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .frame_ready        (frame_ready),
    .frame_pair         (frame_pair),
    .frame_f1           (frame_f1),
    .frame_f2           (frame_f2),
    .frame_max_m1       (frame_max_m1),
    .frame_early_stop   (frame_early_stop),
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
    .inner_done         (inner_done),
    .outer_start        (outer_start),
    .outer_done         (outer_done),
    .dec_valid          (dec_valid),
    .dec_step           (dec_step),
    .dec_bit            (dec_bit),
    .send_start         (send_start),
    .send_index         (send_index),
    .send_word          (send_word),
    .send_done          (send_done),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .running            (main_running)
  );

  sccd_out u_out (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .start         (send_start),
    .word_index    (send_index),
    .word          (send_word),
    .done          (send_done),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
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
    .ahb_hready         (ahb_hready),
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

endmodule
