// Register bridge, compute half: runs each transfer of the fabric half against the register
// file and answers on the four-phase handshake. While the fabric is in reset it drops the
// acknowledge, and after a compute reset it refuses requests until the fabric has seen that reset.
module reg_bridge_compute (
  input  logic        clk,
  input  logic        rst,

  // crossing from the fabric domain
  input  logic        req,
  input  logic        req_write,
  input  logic [14:2] req_addr,
  input  logic [28:0] req_wdata,
  input  logic        seen,
  input  logic        fabric_reset,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        compute_reset,

  // register file
  output logic        reg_req,
  output logic        reg_write,
  output logic [14:2] reg_addr,
  output logic [28:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // Synchronizers
  logic req_sync;
  logic seen_sync;
  logic fabric_held;
  logic fabric_run;

  sync_2ff u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  sync_2ff u_sync_seen (
    .clk (clk),
    .rst (1'b0),
    .d   (seen),
    .q   (seen_sync)
  );

  sync_2ff u_sync_fabric_reset (
    .clk (clk),
    .rst (rst),
    .d   (fabric_reset),
    .q   (fabric_held)
  );

  assign fabric_run = ~fabric_held;

  // Reset flag, held until the fabric half has seen it, so that a short reset is never missed
  always_ff @(posedge clk) begin
    if (rst) begin
      compute_reset <= 1'b1;
    end else if (seen_sync) begin
      compute_reset <= 1'b0;
    end
  end

  // Transfer sequence
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    HOLD
  } state_t;

  state_t state;
  logic accept;

  assign accept = (state == IDLE) & req_sync & fabric_run & ~compute_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      reg_req <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_req <= accept;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (reg_ack) begin
            ack <= fabric_run;
            state <= HOLD;
          end
        end
        HOLD: begin
          if (~req_sync | ~fabric_run) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          ack <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Transfer held by the fabric half while req is high
  always_ff @(posedge clk) begin
    if (accept) begin
      reg_write <= req_write;
      reg_addr <= req_addr;
      reg_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ACCESS) & reg_ack) begin
      ack_rdata <= reg_rdata;
    end
  end

endmodule
