// Block scaling of the butterfly outputs: shift, round half up, saturate, headroom.
// The inputs carry the product from bit 13 up, so a shift of s rounds at bit 13 + s and
// drops the one remaining fraction bit. The headroom mask collects every value written in
// the pass, but only its top three bits, since no shift is larger than 3.
module fft_scaler
  import jilin_irx_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 valid,
  input  logic                                 clear,
  input  logic [1:0]                           shift,
  input  logic [BUTTERFLIES-1:0][3:0][20:0]    data_re,
  input  logic [BUTTERFLIES-1:0][3:0][20:0]    data_im,
  output logic [BUTTERFLIES-1:0][3:0][31:0]    results,
  output logic [2:0]                           headroom
);

  function automatic logic [15:0] round_saturate(input logic [20:0] value,
                                                 input logic [1:0] amount);
    logic signed [20:0] shifted;
    logic signed [20:0] rounded;
    shifted = $signed(value) >>> amount;
    rounded = (shifted + 21'sd1) >>> 1;
    if (rounded > 21'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (rounded < -21'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  // Local copy of the pass shift, which changes only while the pipeline is empty
  logic [1:0] shift_local;

  always_ff @(posedge clk) begin
    shift_local <= shift;
  end

  logic [BUTTERFLIES-1:0][3:0][15:0] value_re;
  logic [BUTTERFLIES-1:0][3:0][15:0] value_im;
  logic [2:0] value_headroom;

  always_comb begin
    value_headroom = '0;
    for (int i = 0; i < BUTTERFLIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        value_re[i][k] = round_saturate(data_re[i][k], shift_local);
        value_im[i][k] = round_saturate(data_im[i][k], shift_local);
        value_headroom = value_headroom | (value_re[i][k][14:12] ^ {3{value_re[i][k][15]}});
        value_headroom = value_headroom | (value_im[i][k][14:12] ^ {3{value_im[i][k][15]}});
      end
    end
  end

  // Scaled outputs
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      for (int k = 0; k < 4; k++) begin
        results[i][k] <= {value_im[i][k], value_re[i][k]};
      end
    end
  end

  // Headroom of the pass
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      headroom <= '0;
    end else if (valid) begin
      headroom <= headroom | value_headroom;
    end
  end

endmodule
