// =============================================================================
// sccd_inner_buffer.sv   Window buffer, one clock gate per entry
// =============================================================================

module sccd_inner_buffer #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 214
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write_enable,
  input  logic [4:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic [4:0]       read_address,
  output logic [WIDTH-1:0] read_data
);

  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_read;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_enable[e] = write_enable && (write_address == 5'(e));

    sccd_icg u_icg (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= write_data;
    end

    assign entry[e]      = stored;
    assign entry_read[e] = read_address == 5'(e);
  end

  // Read multiplexer
  // The read sees the entry before a write in the same cycle takes effect.
  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      read_data = read_data | (entry[e] & {WIDTH{entry_read[e]}});
    end
  end

endmodule
