// Twiddle multiply of one butterfly output, in three stages.
// The 18-bit operand is split into a signed upper and an unsigned lower half of nine bits,
// so the first stage holds eight short products and the later stages add them up. Only
// bits 13 and up of the product leave, since rounding by 14 or more ignores the rest.
module fft_complex_multiplier (
  input  logic        clk,
  input  logic [17:0] data_re,
  input  logic [17:0] data_im,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [20:0] result_re,
  output logic [20:0] result_im
);

  logic signed [8:0] re_high;
  logic signed [9:0] re_low;
  logic signed [8:0] im_high;
  logic signed [9:0] im_low;

  assign re_high = data_re[17:9];
  assign re_low = {1'b0, data_re[8:0]};
  assign im_high = data_im[17:9];
  assign im_low = {1'b0, data_im[8:0]};

  // Partial products
  logic signed [24:0] re_high_cos;
  logic signed [24:0] re_high_sin;
  logic signed [24:0] im_high_cos;
  logic signed [24:0] im_high_sin;
  logic signed [25:0] re_low_cos;
  logic signed [25:0] re_low_sin;
  logic signed [25:0] im_low_cos;
  logic signed [25:0] im_low_sin;

  always_ff @(posedge clk) begin
    re_high_cos <= re_high * $signed(cosine);
    re_high_sin <= re_high * $signed(sine);
    im_high_cos <= im_high * $signed(cosine);
    im_high_sin <= im_high * $signed(sine);
    re_low_cos <= re_low * $signed(cosine);
    re_low_sin <= re_low * $signed(sine);
    im_low_cos <= im_low * $signed(cosine);
    im_low_sin <= im_low * $signed(sine);
  end

  // Real and imaginary halves
  logic signed [25:0] high_re;
  logic signed [25:0] high_im;
  logic signed [26:0] low_re;
  logic signed [26:0] low_im;

  always_ff @(posedge clk) begin
    high_re <= 26'(re_high_cos) + 26'(im_high_sin);
    high_im <= 26'(im_high_cos) - 26'(re_high_sin);
    low_re <= 27'(re_low_cos) + 27'(im_low_sin);
    low_im <= 27'(im_low_cos) - 27'(re_low_sin);
  end

  // Final sum
  // Bits below 13 only feed the carry into bit 13.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] product_re;
  logic signed [34:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_re = (35'(high_re) <<< 9) + 35'(low_re);
  assign product_im = (35'(high_im) <<< 9) + 35'(low_im);

  always_ff @(posedge clk) begin
    result_re <= product_re[33:13];
    result_im <= product_im[33:13];
  end

endmodule
