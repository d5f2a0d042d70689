// =============================================================================
// sccd_out.sv   Decoded-word AXI4-Stream source
// =============================================================================

module sccd_out (
  input  logic        clk,
  input  logic        rst_n,

  // Decision buffer
  input  logic        start,
  output logic [4:0]  word_index,
  input  logic [31:0] word,
  output logic        done,

  // AXI4-Stream
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic fetching;
  logic load;
  logic accept;

  assign accept = m_axis_tvalid & m_axis_tready;
  assign load   = fetching & (~m_axis_tvalid | m_axis_tready);

  // Word fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching   <= 1'b0;
      word_index <= 5'd0;
    end else if (start) begin
      fetching   <= 1'b1;
      word_index <= 5'd0;
    end else if (load) begin
      word_index <= word_index + 5'd1;
      if (word_index == 5'd31) begin
        fetching <= 1'b0;
      end
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata  <= 32'd0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (load) begin
      m_axis_tdata  <= word;
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= word_index == 5'd31;
    end else if (accept) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= accept & m_axis_tlast;
    end
  end

  // A new frame is handed over only after the last beat of the previous one.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) start |-> ~fetching & ~m_axis_tvalid);
  // verilator lint_on SYNCASYNCNET

endmodule
