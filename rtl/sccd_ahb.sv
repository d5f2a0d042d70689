// =============================================================================
// sccd_ahb.sv   AHB-Lite slave front end on the fabric clock
// =============================================================================

module sccd_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // Bit 0 only tells SEQ from NONSEQ.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Main domain out of reset
  input  logic        main_running,

  // Request and acknowledge to the register file
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    READY,
    DATA,
    WAIT,
    CROSSING,
    ERROR
  } state_t;

  state_t state;
  logic   acknowledge_seen;
  logic   main_running_seen;
  logic   transfer;
  logic   refused;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  sccd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sccd_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (main_running),
    .q     (main_running_seen)
  );

  // ===========================================================================
  // Address phase
  // ===========================================================================

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign refused  = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | ~main_running_seen;

  // Holding registers, kept without reset
  // They load only on an accepted address phase and its data phase, so a
  // fabric reset in mid-request leaves the main side stable values.
  always_ff @(posedge hclk) begin
    if ((state == READY) & transfer & ~refused) begin
      request_address <= ahb_haddr[11:2];
      request_write   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == DATA) & request_write) begin
      request_write_data <= ahb_hwdata;
    end
  end

  // ===========================================================================
  // Transfer control
  // ===========================================================================

  // States
  //   READY     HREADYOUT high; an address phase may be accepted
  //   DATA      first data-phase cycle, write data captured
  //   WAIT      previous acknowledge still high
  //   CROSSING  request high
  //   ERROR     first ERROR cycle
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= READY;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      case (state)

        READY: begin
          if (transfer & refused) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
            state         <= ERROR;
          end else if (transfer) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
            state         <= DATA;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        DATA: begin
          if (~main_running_seen) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (acknowledge_seen) begin
            state <= WAIT;
          end else begin
            request <= 1'b1;
            state   <= CROSSING;
          end
        end

        WAIT: begin
          if (~main_running_seen) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end else if (~acknowledge_seen) begin
            request <= 1'b1;
            state   <= CROSSING;
          end
        end

        // A completed handshake wins over a main reset seen in the same cycle,
        // because the read-data holding register has no reset.
        CROSSING: begin
          if (acknowledge_seen) begin
            request       <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            state         <= READY;
            if (~request_write) begin
              ahb_hrdata <= read_data;
            end
          end else if (~main_running_seen) begin
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
            state     <= ERROR;
          end
        end

        ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
          state         <= READY;
        end

        default: begin
          state <= READY;
        end

      endcase
    end
  end

endmodule
