// =============================================================================
// sccd_qpp.sv   Interleaver addresses of the four inner lanes
// =============================================================================

module sccd_qpp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [10:0]     f1,
  input  logic [10:0]     f2,
  input  logic            read_valid,
  input  logic [8:0]      read_symbol,
  input  logic            write_valid,
  input  logic [8:0]      write_symbol,
  output logic            lane_swap,
  output logic            read_address_valid,
  output logic [3:0][8:0] read_address,
  output logic            write_address_valid,
  output logic [3:0][8:0] write_address
);

  // ---------------------------------------------------------------------------
  // Frame constants
  // ---------------------------------------------------------------------------

  logic                  swap;
  logic [3:1][10:0]      lane_term;
  logic [8:0]            f1_q;
  logic [6:0]            half_f2_q;
  logic                  lane_swap_q;
  logic [3:1][8:0]       bank_offset_q;
  logic [3:1][1:0]       lane_of_bank_q;

  // Odd f1 and even f2 leave only two lane orders: lanes 1 and 3 trade banks
  // when f1[1] differs from f2[1], and lanes 0 and 2 keep banks 0 and 2.
  assign swap = f1[1] ^ f2[1];

  always_comb begin
    lane_term[1] = f1 + f2;
    lane_term[2] = 11'(2 * f1) + 11'(4 * f2);
    lane_term[3] = 11'(3 * f1) + 11'(9 * f2);
  end

  // The frame settings change only between passes, so one cycle of lag is free.
  always_ff @(posedge clk) begin
    f1_q             <= f1[8:0];
    half_f2_q        <= f2[7:1];
    lane_swap_q      <= swap;
    bank_offset_q[1] <= swap ? lane_term[3][10:2] : lane_term[1][10:2];
    bank_offset_q[2] <= lane_term[2][10:2];
    bank_offset_q[3] <= swap ? lane_term[1][10:2] : lane_term[3][10:2];
  end

  assign lane_swap = lane_swap_q;

  always_comb begin
    lane_of_bank_q[1] = {lane_swap_q, 1'b1};
    lane_of_bank_q[2] = 2'd2;
    lane_of_bank_q[3] = {~lane_swap_q, 1'b1};
  end

  // ---------------------------------------------------------------------------
  // Read and write channels
  // ---------------------------------------------------------------------------

  logic [1:0]           request_valid;
  logic [1:0][8:0]      request_symbol;
  logic [1:0]           request_valid_q;
  logic [1:0][8:0]      request_symbol_q;
  logic [1:0]           product_valid_q;
  logic [1:0][8:0]      f1_product_q;
  logic [1:0][6:0]      f2_product_q;
  logic [1:0][5:0]      square_q;
  logic [1:0][5:0]      square_product;
  logic [1:0][8:0]      base;
  logic [1:0][8:0]      step;
  logic [1:0][3:0][8:0] bank_address;

  assign request_valid  = {write_valid, read_valid};
  assign request_symbol = {write_symbol, read_symbol};

  // Request capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      product_valid_q <= '0;
    end else begin
      request_valid_q <= request_valid;
      product_valid_q <= request_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    request_symbol_q <= request_symbol;
  end

  // Lane t of symbol k uses coded bit pi(4k+t). With g = f2/2 and
  // c(t) = f1 t + f2 t^2, pi(4k+t) = 4 (f1 k + 8 g k^2 + 4 g k t) + c(t), so
  // modulo 512 its address is f1 k + 8 (g k^2 mod 64) + 4 t (g k mod 128)
  // + c(t) div 4, and its bank is c(t) mod 4, which never carries.

  // Products of the symbol
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      f1_product_q[c] <= 9'(f1_q * request_symbol_q[c]);
      f2_product_q[c] <= 7'(half_f2_q * request_symbol_q[c][6:0]);
      square_q[c]     <= 6'(request_symbol_q[c][5:0] * request_symbol_q[c][5:0]);
    end
  end

  // Addresses in bank order
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      square_product[c]  = 6'(half_f2_q[5:0] * square_q[c]);
      base[c]            = f1_product_q[c] + {square_product[c], 3'b000};
      step[c]            = {f2_product_q[c], 2'b00};
      bank_address[c][0] = base[c];
      for (int b = 1; b < 4; b++) begin
        bank_address[c][b] = 9'(base[c] + step[c] * lane_of_bank_q[b] + bank_offset_q[b]);
      end
    end
  end

  assign read_address_valid  = product_valid_q[0];
  assign read_address        = bank_address[0];
  assign write_address_valid = product_valid_q[1];
  assign write_address       = bank_address[1];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  legal_settings: assert property (@(posedge clk) disable iff (!rst_n)
    |request_valid |-> (f1[0] && !f2[0]))
    else $error("interleaver settings f1=%0d f2=%0d are not a permutation", f1, f2);

endmodule
