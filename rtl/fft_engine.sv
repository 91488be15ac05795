// Memory-based FFT of one sample buffer, in place, decimation in frequency.
// Each pass reads a group of four bank rows at once, runs its butterflies through the
// twiddle multipliers and the block scaler, and writes the group back 13 cycles after the
// read (11 at two butterflies per cycle). Passes are drained between each other, and the
// shifts of all passes add up to the block exponent.
module fft_engine
  import jilin_irx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  input  logic              start_buf,
  input  logic              start_short,
  // Only the top three bits decide the first shift
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]       start_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              busy,
  output logic              done,
  output logic [4:0]        exponent,
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic              bank_buf,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][127:0] bank_wdata,
  input  logic [3:0][127:0] bank_rdata
);

  // Clock gate
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (start | busy | done),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Sequencer
  logic [2:0] pass_headroom;
  logic pass_clear;
  logic [1:0] pass_shift;
  logic pass_radix2;
  logic pass_word;
  logic read_return;
  logic [1:0] select_slot;
  logic [1:0] select_base;
  logic [BUTTERFLIES-1:0][9:0] twiddle_index;
  logic scale_valid;
  logic collect_valid;
  logic [1:0] collect_slot;
  logic [1:0] collect_base;

  fft_sequencer u_sequencer (
    .clk            (gclk),
    .rst            (rst),
    .start          (start),
    .start_buf      (start_buf),
    .start_short    (start_short),
    .start_headroom (start_mask[14:12]),
    .busy           (busy),
    .done           (done),
    .exponent       (exponent),
    .pass_headroom  (pass_headroom),
    .pass_clear     (pass_clear),
    .pass_shift     (pass_shift),
    .pass_radix2    (pass_radix2),
    .pass_word      (pass_word),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_buf       (bank_buf),
    .bank_addr      (bank_addr),
    .read_return    (read_return),
    .select_slot    (select_slot),
    .select_base    (select_base),
    .twiddle_index  (twiddle_index),
    .scale_valid    (scale_valid),
    .collect_valid  (collect_valid),
    .collect_slot   (collect_slot),
    .collect_base   (collect_base)
  );

  // Read shuffle
  logic [BUTTERFLIES-1:0][3:0][31:0] operands;

  fft_read_shuffle u_read_shuffle (
    .clk         (gclk),
    .read_return (read_return),
    .bank_rdata  (bank_rdata),
    .radix2      (pass_radix2),
    .word        (pass_word),
    .select_slot (select_slot),
    .select_base (select_base),
    .operands    (operands)
  );

  // Butterflies, twiddles and multipliers
  logic [BUTTERFLIES-1:0][3:0][20:0] product_re;
  logic [BUTTERFLIES-1:0][3:0][20:0] product_im;

  for (genvar i = 0; i < BUTTERFLIES; i++) begin : g_butterfly
    logic [3:0][17:0] sum_re;
    logic [3:0][17:0] sum_im;
    logic [3:1][7:0][2:0] cosine_digits;
    logic [3:1][7:0][2:0] sine_digits;
    logic [2:0][17:0] bypass_re;
    logic [2:0][17:0] bypass_im;

    fft_butterfly u_butterfly (
      .clk       (gclk),
      .radix2    (pass_radix2),
      .operands  (operands[i]),
      .result_re (sum_re),
      .result_im (sum_im)
    );

    fft_twiddle_rom u_twiddle_rom (
      .clk           (gclk),
      .radix2        (pass_radix2),
      .index         (twiddle_index[i]),
      .cosine_digits (cosine_digits),
      .sine_digits   (sine_digits)
    );

    for (genvar k = 1; k <= 3; k++) begin : g_multiplier
      fft_complex_multiplier u_multiplier (
        .clk           (gclk),
        .data_re       (sum_re[k]),
        .data_im       (sum_im[k]),
        .cosine_digits (cosine_digits[k]),
        .sine_digits   (sine_digits[k]),
        .result_re     (product_re[i][k]),
        .result_im     (product_im[i][k])
      );
    end

    // Output 0 has no twiddle and waits out the multiplier stages
    always_ff @(posedge gclk) begin
      bypass_re <= {bypass_re[1:0], sum_re[0]};
      bypass_im <= {bypass_im[1:0], sum_im[0]};
    end

    assign product_re[i][0] = {{2{bypass_re[2][17]}}, bypass_re[2], 1'b0};
    assign product_im[i][0] = {{2{bypass_im[2][17]}}, bypass_im[2], 1'b0};
  end

  // Block scaler
  logic [BUTTERFLIES-1:0][3:0][31:0] results;

  fft_scaler u_scaler (
    .clk      (gclk),
    .rst      (rst),
    .valid    (scale_valid),
    .clear    (pass_clear),
    .shift    (pass_shift),
    .data_re  (product_re),
    .data_im  (product_im),
    .results  (results),
    .headroom (pass_headroom)
  );

  // Write shuffle
  fft_write_shuffle u_write_shuffle (
    .clk        (gclk),
    .valid      (collect_valid),
    .word       (pass_word),
    .slot       (collect_slot),
    .base       (collect_base),
    .results    (results),
    .bank_wdata (bank_wdata)
  );

endmodule
