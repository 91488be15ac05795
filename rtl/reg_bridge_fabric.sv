// Register bridge, fabric half: holds one transfer on a four-phase handshake into the compute
// domain and watches the compute domain's reset. A transfer waiting for its acknowledge ends with
// an error once the compute reset is seen, and new transfers are refused until three cycles after
// that reset is seen to end.
module reg_bridge_fabric
  import jilin_irx_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite slave
  input  logic        start,
  input  logic        write,
  input  logic [14:2] addr,
  input  logic [28:0] wdata,
  output logic        ready,
  output logic        blocked,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // crossing into the compute domain
  output logic        req,
  output logic        req_write,
  output logic [14:2] req_addr,
  output logic [28:0] req_wdata,
  output logic        seen,
  output logic        fabric_reset,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        compute_reset
);

  // Synchronizers
  logic compute_reset_sync;
  logic ack_sync;

  sync_2ff u_sync_reset (
    .clk (hclk),
    .rst (hrst),
    .d   (compute_reset),
    .q   (compute_reset_sync)
  );

  // The acknowledge synchronizer has no reset, so that it still shows a late acknowledge
  // of the compute half in the first cycles after a fabric reset.
  sync_2ff u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  // Fabric reset for the compute half, from a register so that no input path crosses
  always_ff @(posedge hclk) begin
    fabric_reset <= hrst;
  end

  // Guard after the compute reset
  logic [1:0] guard;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      guard <= '0;
    end else if (compute_reset_sync) begin
      guard <= 2'(RESET_ERROR_CYCLES);
    end else if (guard != 2'd0) begin
      guard <= guard - 2'd1;
    end
  end

  assign blocked = compute_reset_sync | (guard != 2'd0);
  assign ready = ~req & ~ack_sync & ~blocked;

  // Handshake
  always_ff @(posedge hclk) begin
    if (hrst) begin
      req <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      seen <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      seen <= compute_reset_sync & ~req;
      if (start) begin
        req <= 1'b1;
      end else if (req & compute_reset_sync) begin
        req <= 1'b0;
        error <= 1'b1;
      end else if (req & ack_sync) begin
        req <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // Held transfer
  always_ff @(posedge hclk) begin
    if (start) begin
      req_write <= write;
      req_addr <= addr;
      req_wdata <= wdata;
    end
  end

  // Read data, held by the compute half while ack is high
  always_ff @(posedge hclk) begin
    if (req & ack_sync) begin
      rdata <= ack_rdata;
    end
  end

endmodule
