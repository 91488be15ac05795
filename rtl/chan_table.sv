// Channel table: one 256 x 256 macro per receive port, eight entries a word.
// The equalizer and the estimator are never active in the same symbol, so
// they share the macros with a fixed priority (equalizer first). A bus read
// of one entry waits for a cycle in which neither of them uses the macros,
// and it reads the whole word at once, so it sees an entry either before or
// after a write of that word and never a mix of the two.
module chan_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // equalizer
  input  logic         eq_rd,
  input  logic [7:0]   eq_rd_addr,
  output logic [255:0] rd_data0,
  output logic [255:0] rd_data1,
  input  logic         eq_wr,
  input  logic [7:0]   eq_wr_addr,
  input  logic [255:0] eq_wr_data0,
  input  logic [255:0] eq_wr_data1,

  // estimator
  input  logic         est_rd,
  input  logic         est_wr,
  input  logic [7:0]   est_addr,
  input  logic [255:0] est_wr_data0,
  input  logic [255:0] est_wr_data1,

  // bus reads from the register file
  input  logic         tab_req,
  input  logic         tab_port,
  input  logic [10:0]  tab_index,
  output logic         tab_ack,
  output logic [31:0]  tab_rdata,

  output logic         table_valid
);

  logic        eq_access;
  logic        est_access;
  logic        tab_pending;
  logic        tab_port_held;
  logic [10:0] tab_index_held;
  logic        tab_grant;
  logic        tab_reading;

  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [255:0] macro_wdata0;
  logic [255:0] macro_wdata1;
  logic         macro_ce0;
  logic         macro_ce1;

  // Arbitration
  assign eq_access = eq_rd | eq_wr;
  assign est_access = est_rd | est_wr;
  assign tab_grant = tab_pending & ~eq_access & ~est_access;

  always_comb begin
    if (eq_access) begin
      macro_we = eq_wr;
      macro_addr = eq_wr ? eq_wr_addr : eq_rd_addr;
    end else if (est_access) begin
      macro_we = est_wr;
      macro_addr = est_addr;
    end else begin
      macro_we = 1'b0;
      macro_addr = tab_index_held[10:3];
    end
  end

  assign macro_wdata0 = eq_wr ? eq_wr_data0 : est_wr_data0;
  assign macro_wdata1 = eq_wr ? eq_wr_data1 : est_wr_data1;
  assign macro_ce0 = eq_access | est_access | (tab_grant & ~tab_port_held);
  assign macro_ce1 = eq_access | est_access | (tab_grant & tab_port_held);

  // Macros
  sram_256x256 u_port0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (macro_ce0),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata0),
    .rdata     (rd_data0)
  );

  sram_256x256 u_port1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (macro_ce1),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata1),
    .rdata     (rd_data1)
  );

  // Bus read request
  always_ff @(posedge clk) begin
    if (rst) begin
      tab_pending <= 1'b0;
    end else if (tab_req) begin
      tab_pending <= 1'b1;
    end else if (tab_grant) begin
      tab_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tab_req) begin
      tab_port_held <= tab_port;
      tab_index_held <= tab_index;
    end
  end

  // Bus read data, registered before the long way back to the register file
  always_ff @(posedge clk) begin
    if (rst) begin
      tab_reading <= 1'b0;
      tab_ack <= 1'b0;
    end else begin
      tab_reading <= tab_grant;
      tab_ack <= tab_reading;
    end
  end

  always_ff @(posedge clk) begin
    if (tab_reading) begin
      tab_rdata <= tab_port_held ? rd_data1[32*tab_index_held[2:0] +: 32] : rd_data0[32*tab_index_held[2:0] +: 32];
    end
  end

  // Table state
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end else if (est_wr && est_addr == 8'hFF) begin
      table_valid <= 1'b1;
    end
  end

  // The two back-end users are never active in the same symbol
`ifndef SYNTHESIS
  // rst comes from a register, so it holds any value before the first edge. The checks
  // therefore wait for the first reset, which also keeps them quiet from a random start.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(eq_access && est_access));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(eq_rd && eq_wr));
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(est_rd && est_wr));
`endif

endmodule
