// Buffer bank j: macro A_j of buffer A and B_j of buffer B, each with its own port select
module bank_channel (
  input  logic         clk,
  input  logic         scan_mode,

  // packer, into the buffer that is filling
  input  logic         pk_we,
  input  logic         pk_buf,
  input  logic [7:0]   pk_addr,
  input  logic [127:0] pk_wdata,

  // FFT engine, on the active buffer
  input  logic         fft_ce,
  input  logic         fft_we,
  input  logic         fft_buf,
  input  logic [7:0]   fft_addr,
  input  logic [127:0] fft_wdata,

  // separator, reads of the active buffer while sep_sel is high
  input  logic         sep_sel,
  input  logic         sep_ce,
  input  logic         sep_buf,
  input  logic [7:0]   sep_addr,

  // compute port read data, the cycle after a read
  output logic [127:0] rdata
);

  // Compute port
  logic compute_ce;
  logic compute_we;
  logic compute_buf;
  logic [7:0] compute_addr;

  assign compute_ce = sep_sel ? sep_ce : fft_ce;
  assign compute_we = ~sep_sel & fft_we;
  assign compute_buf = sep_sel ? sep_buf : fft_buf;
  assign compute_addr = sep_sel ? sep_addr : fft_addr;

  // Port select of each macro
  logic [1:0] compute_use;
  logic [1:0] packer_use;
  logic [1:0] macro_ce;
  logic [1:0] macro_we;
  logic [1:0][7:0] macro_addr;
  logic [1:0][127:0] macro_wdata;
  logic [1:0][127:0] macro_rdata;

  assign compute_use = {compute_ce & compute_buf, compute_ce & ~compute_buf};
  assign packer_use = {pk_we & pk_buf, pk_we & ~pk_buf};

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_ce[m] = compute_use[m] | packer_use[m];
    assign macro_we[m] = compute_use[m] ? compute_we : packer_use[m];
    assign macro_addr[m] = compute_use[m] ? compute_addr : pk_addr;
    assign macro_wdata[m] = compute_use[m] ? fft_wdata : pk_wdata;

    sram_256x128 u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .ce        (macro_ce[m]),
      .we        (macro_we[m]),
      .addr      (macro_addr[m]),
      .wdata     (macro_wdata[m]),
      .rdata     (macro_rdata[m])
    );
  end

  // Read data of the macro read last cycle
  logic read_buf;

  always_ff @(posedge clk) begin
    read_buf <= compute_buf;
  end

  assign rdata = read_buf ? macro_rdata[1] : macro_rdata[0];

endmodule
