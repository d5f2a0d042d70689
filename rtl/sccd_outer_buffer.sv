// =============================================================================
// sccd_outer_buffer.sv   Outer window buffer, one clock gate per entry
// =============================================================================

module sccd_outer_buffer #(
  parameter int DEPTH         = 16,
  parameter int WIDTH         = 84,
  parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  wire [WIDTH-1:0] entry_data [DEPTH];

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    assign enable = write_enable && (write_address == ADDRESS_WIDTH'(e));

    sccd_icg u_icg (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write_data;
    end

    assign entry_data[e] = data;
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  assign read_data = entry_data[read_address];

endmodule
