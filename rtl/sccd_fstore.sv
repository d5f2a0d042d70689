// =============================================================================
// sccd_fstore.sv   Frame store of two ping-pong SRAM pairs
// =============================================================================

module sccd_fstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic         wr_pair,
  input  logic [8:0]   wr_address,
  input  logic [127:0] wr_data,
  input  logic         rd_valid,
  input  logic         rd_pair,
  input  logic [8:0]   rd_symbol,
  output logic [127:0] rd_energy
);

  // ---------------------------------------------------------------------------
  // Read request delay
  // ---------------------------------------------------------------------------

  // Two stages carry the request across from the inner SISO, so that the
  // energies arrive five cycles after it.
  logic [1:0]      request_valid_q;
  logic [1:0]      request_pair_q;
  logic [1:0][8:0] request_symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= '0;
    end else begin
      request_valid_q <= {request_valid_q[0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    request_pair_q   <= {request_pair_q[0], rd_pair};
    request_symbol_q <= {request_symbol_q[0], rd_symbol};
  end

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  // Macro m belongs to pair m mod 2: fs_lo0, fs_lo1, fs_hi0, fs_hi1.
  logic [1:0]      write_hit;
  logic [1:0]      read_hit;
  logic [3:0]      enable_q;
  logic [3:0]      write_q;
  logic [3:0][8:0] address_q;
  logic [127:0]    data_q;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_hit[p] = wr_valid && (wr_pair == p[0]);
      read_hit[p]  = request_valid_q[1] && (request_pair_q[1] == p[0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q  <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        enable_q[m] <= write_hit[m % 2] || read_hit[m % 2];
        write_q[m]  <= write_hit[m % 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      address_q[m] <= write_hit[m % 2] ? wr_address : request_symbol_q[1];
    end
    data_q <= wr_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] capture;

  sccd_sram_sp fs_lo0 (
    .clk        (clk),
    .enable     (enable_q[0]),
    .write      (write_q[0]),
    .address    (address_q[0]),
    .write_data (data_q[63:0]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (capture[0])
  );

  sccd_sram_sp fs_lo1 (
    .clk        (clk),
    .enable     (enable_q[1]),
    .write      (write_q[1]),
    .address    (address_q[1]),
    .write_data (data_q[63:0]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (capture[1])
  );

  sccd_sram_sp fs_hi0 (
    .clk        (clk),
    .enable     (enable_q[2]),
    .write      (write_q[2]),
    .address    (address_q[2]),
    .write_data (data_q[127:64]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (capture[2])
  );

  sccd_sram_sp fs_hi1 (
    .clk        (clk),
    .enable     (enable_q[3]),
    .write      (write_q[3]),
    .address    (address_q[3]),
    .write_data (data_q[127:64]),
    .bit_mask   ({64{1'b1}}),
    .read_data  (capture[3])
  );

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [2:0] select_pair_q;

  always_ff @(posedge clk) begin
    select_pair_q <= {select_pair_q[1:0], request_pair_q[1]};
  end

  assign rd_energy = select_pair_q[2] ? {capture[3], capture[1]} : {capture[2], capture[0]};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_check
    pair_one_owner: assert property (@(posedge clk) disable iff (!rst_n)
      !(write_hit[p] && read_hit[p]))
      else $error("pair %0d is written and read in one cycle", p);
  end

endmodule
