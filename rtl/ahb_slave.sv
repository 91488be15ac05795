// AHB-Lite slave for the register file and the channel table. It serves word transfers only
// and answers every other request with a two-cycle ERROR response. Each legal transfer is handed
// to the register bridge in its data phase, and the slave waits with HREADYOUT low until the
// bridge answers.
module ahb_slave
  import jilin_irx_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // No register has write bits above 28
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // register bridge
  output logic        bus_start,
  output logic        bus_write,
  output logic [14:2] bus_addr,
  output logic [28:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_blocked,
  input  logic        bus_done,
  input  logic        bus_error
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;

  // Address decode
  logic transfer;
  logic register_hit;
  logic table_hit;
  logic legal;

  assign transfer = ahb_hsel & ahb_hready & ((ahb_htrans == 2'b10) | (ahb_htrans == 2'b11)) & ((state == IDLE) | (state == ERROR_LAST));
  assign register_hit = (ahb_haddr[14:6] == 9'd0) & (ahb_haddr[5:2] <= REG_GUARD_PAYLOAD[5:2]);
  assign table_hit = ahb_haddr[14] & ~ahb_hwrite;
  assign legal = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0) & (register_hit | table_hit) & ~bus_blocked;

  // Transfer sequence
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          if (transfer & legal) begin
            state <= DATA;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else if (transfer) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
        DATA: begin
          if (bus_blocked) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (bus_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (bus_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (bus_done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // Address phase
  always_ff @(posedge hclk) begin
    if (transfer) begin
      bus_write <= ahb_hwrite;
      bus_addr <= ahb_haddr[14:2];
    end
  end

  // Write data is taken in the data phase as the bridge starts
  assign bus_start = (state == DATA) & bus_ready;
  assign bus_wdata = ahb_hwdata[28:0];

endmodule
