// =============================================================================
// sccd_xbar.sv   Extrinsic banks and their lane crossbar
// =============================================================================

module sccd_xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_outer,
  input  logic [10:0] frame_f1,
  input  logic [10:0] frame_f2,

  input  logic        inner_rd_valid,
  input  logic [8:0]  inner_rd_symbol,
  output logic [31:0] inner_rd_apriori,
  input  logic        inner_wr_valid,
  input  logic [8:0]  inner_wr_symbol,
  input  logic [31:0] inner_wr_extrinsic,

  input  logic        outer_rd_main_valid,
  input  logic [9:0]  outer_rd_main_step,
  output logic [15:0] outer_rd_main_llr,
  input  logic        outer_rd_acq_valid,
  input  logic [9:0]  outer_rd_acq_step,
  output logic [15:0] outer_rd_acq_llr,
  input  logic        outer_wr_valid,
  input  logic [9:0]  outer_wr_step,
  input  logic [15:0] outer_wr_extrinsic
);

  // ---------------------------------------------------------------------------
  // Inner addresses
  // ---------------------------------------------------------------------------

  logic            lane_swap;
  logic            inner_read;
  logic [3:0][8:0] inner_read_address;
  logic            inner_write;
  logic [3:0][8:0] inner_write_address;

  sccd_qpp u_qpp (
    .clk                 (clk),
    .rst_n               (rst_n),
    .f1                  (frame_f1),
    .f2                  (frame_f2),
    .read_valid          (inner_rd_valid),
    .read_symbol         (inner_rd_symbol),
    .write_valid         (inner_wr_valid),
    .write_symbol        (inner_wr_symbol),
    .lane_swap           (lane_swap),
    .read_address_valid  (inner_read),
    .read_address        (inner_read_address),
    .write_address_valid (inner_write),
    .write_address       (inner_write_address)
  );

  // Inner write data, delayed to meet its addresses
  logic [31:0]     extrinsic_q;
  logic [3:0][7:0] bank_extrinsic_q;

  always_ff @(posedge clk) begin
    extrinsic_q         <= inner_wr_extrinsic;
    bank_extrinsic_q[0] <= extrinsic_q[7:0];
    bank_extrinsic_q[1] <= lane_swap ? extrinsic_q[31:24] : extrinsic_q[15:8];
    bank_extrinsic_q[2] <= extrinsic_q[23:16];
    bank_extrinsic_q[3] <= lane_swap ? extrinsic_q[15:8] : extrinsic_q[31:24];
  end

  // ---------------------------------------------------------------------------
  // Bank requests
  // ---------------------------------------------------------------------------

  // Even outer steps use banks 0 and 1, odd steps banks 2 and 3.
  logic [3:0]      main_read;
  logic [3:0]      acquisition_read;
  logic [3:0]      outer_write;
  logic [3:0]      read_enable_d;
  logic [3:0][8:0] read_address_d;
  logic [3:0]      write_enable_d;
  logic [3:0][8:0] write_address_d;
  logic [3:0][7:0] write_byte_d;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      main_read[b]        = outer_rd_main_valid && (outer_rd_main_step[0] == b[1]);
      acquisition_read[b] = outer_rd_acq_valid && (outer_rd_acq_step[0] == b[1]);
      outer_write[b]      = outer_wr_valid && (outer_wr_step[0] == b[1]);

      read_enable_d[b] = inner_read || main_read[b] || acquisition_read[b];
      if (inner_read) begin
        read_address_d[b] = inner_read_address[b];
      end else if (main_read[b]) begin
        read_address_d[b] = outer_rd_main_step[9:1];
      end else begin
        read_address_d[b] = outer_rd_acq_step[9:1];
      end

      write_enable_d[b] = inner_write || outer_write[b];
      if (inner_write) begin
        write_address_d[b] = inner_write_address[b];
        write_byte_d[b]    = bank_extrinsic_q[b];
      end else begin
        write_address_d[b] = outer_wr_step[9:1];
        write_byte_d[b]    = b[0] ? outer_wr_extrinsic[15:8] : outer_wr_extrinsic[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // The inner SISO writes bits 15:8 and the outer SISO bits 7:0. The byte is
  // driven on both halves and the mask picks one.
  logic [3:0]      read_enable_q;
  logic [3:0][8:0] read_address_q;
  logic [3:0]      write_enable_q;
  logic [3:0][8:0] write_address_q;
  logic [3:0][7:0] write_byte_q;
  logic [3:0]      mask_high_q;
  logic [3:0]      mask_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q  <= '0;
      write_enable_q <= '0;
    end else begin
      read_enable_q  <= read_enable_d;
      write_enable_q <= write_enable_d;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q  <= read_address_d;
    write_address_q <= write_address_d;
    write_byte_q    <= write_byte_d;
    mask_high_q     <= {4{inner_write}};
    mask_low_q      <= {4{~inner_write}};
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] capture;

  sccd_sram_tp xb0 (
    .clk           (clk),
    .read_enable   (read_enable_q[0]),
    .read_address  (read_address_q[0]),
    .read_data     (capture[0]),
    .write_enable  (write_enable_q[0]),
    .write_address (write_address_q[0]),
    .write_data    ({2{write_byte_q[0]}}),
    .bit_mask      ({{8{mask_high_q[0]}}, {8{mask_low_q[0]}}})
  );

  sccd_sram_tp xb1 (
    .clk           (clk),
    .read_enable   (read_enable_q[1]),
    .read_address  (read_address_q[1]),
    .read_data     (capture[1]),
    .write_enable  (write_enable_q[1]),
    .write_address (write_address_q[1]),
    .write_data    ({2{write_byte_q[1]}}),
    .bit_mask      ({{8{mask_high_q[1]}}, {8{mask_low_q[1]}}})
  );

  sccd_sram_tp xb2 (
    .clk           (clk),
    .read_enable   (read_enable_q[2]),
    .read_address  (read_address_q[2]),
    .read_data     (capture[2]),
    .write_enable  (write_enable_q[2]),
    .write_address (write_address_q[2]),
    .write_data    ({2{write_byte_q[2]}}),
    .bit_mask      ({{8{mask_high_q[2]}}, {8{mask_low_q[2]}}})
  );

  sccd_sram_tp xb3 (
    .clk           (clk),
    .read_enable   (read_enable_q[3]),
    .read_address  (read_address_q[3]),
    .read_data     (capture[3]),
    .write_enable  (write_enable_q[3]),
    .write_address (write_address_q[3]),
    .write_data    ({2{write_byte_q[3]}}),
    .bit_mask      ({{8{mask_high_q[3]}}, {8{mask_low_q[3]}}})
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [2:0] main_pair_q;
  logic [2:0] acquisition_pair_q;

  always_ff @(posedge clk) begin
    main_pair_q        <= {main_pair_q[1:0], outer_rd_main_step[0]};
    acquisition_pair_q <= {acquisition_pair_q[1:0], outer_rd_acq_step[0]};
  end

  assign inner_rd_apriori[7:0]   = capture[0][7:0];
  assign inner_rd_apriori[15:8]  = lane_swap ? capture[3][7:0] : capture[1][7:0];
  assign inner_rd_apriori[23:16] = capture[2][7:0];
  assign inner_rd_apriori[31:24] = lane_swap ? capture[1][7:0] : capture[3][7:0];

  assign outer_rd_main_llr = main_pair_q[2] ? {capture[3][15:8], capture[2][15:8]}
                                            : {capture[1][15:8], capture[0][15:8]};
  assign outer_rd_acq_llr  = acquisition_pair_q[2] ? {capture[3][15:8], capture[2][15:8]}
                                                   : {capture[1][15:8], capture[0][15:8]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  inner_in_inner_pass: assert property (@(posedge clk) disable iff (!rst_n)
    (inner_rd_valid || inner_wr_valid) |-> !pass_outer)
    else $error("inner request during an outer pass");

  outer_in_outer_pass: assert property (@(posedge clk) disable iff (!rst_n)
    (outer_rd_main_valid || outer_rd_acq_valid || outer_wr_valid) |-> pass_outer)
    else $error("outer request during an inner pass");

  for (genvar b = 0; b < 4; b++) begin : g_check
    one_read_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({inner_read, main_read[b], acquisition_read[b]}))
      else $error("bank %0d read port has requests inner=%b main=%b acquisition=%b",
                  b, inner_read, main_read[b], acquisition_read[b]);

    one_write_per_bank: assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({inner_write, outer_write[b]}))
      else $error("bank %0d write port has requests inner=%b outer=%b",
                  b, inner_write, outer_write[b]);

    read_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_enable_q[b] && write_enable_q[b] && read_address_q[b] == write_address_q[b]))
      else $error("bank %0d read and write meet at address %0d", b, read_address_q[b]);
  end

endmodule
