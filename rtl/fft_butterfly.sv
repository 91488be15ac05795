// Radix-4 butterfly in two adder stages, or two radix-2 butterflies
module fft_butterfly (
  input  logic             clk,
  input  logic             radix2,
  input  logic [3:0][31:0] operands,
  output logic [3:0][17:0] result_re,
  output logic [3:0][17:0] result_im
);

  // Local copy of the pass setting, which changes only while the pipeline is empty
  logic radix2_local;

  always_ff @(posedge clk) begin
    radix2_local <= radix2;
  end

  logic signed [3:0][15:0] in_re;
  logic signed [3:0][15:0] in_im;
  logic [3:0][16:0] sum_re;
  logic [3:0][16:0] sum_im;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_re[p] = operands[p][15:0];
      in_im[p] = operands[p][31:16];
    end
  end

  // First stage
  always_ff @(posedge clk) begin
    sum_re[0] <= 17'($signed(in_re[0])) + 17'($signed(in_re[2]));
    sum_im[0] <= 17'($signed(in_im[0])) + 17'($signed(in_im[2]));
    sum_re[1] <= 17'($signed(in_re[0])) - 17'($signed(in_re[2]));
    sum_im[1] <= 17'($signed(in_im[0])) - 17'($signed(in_im[2]));
    sum_re[2] <= 17'($signed(in_re[1])) + 17'($signed(in_re[3]));
    sum_im[2] <= 17'($signed(in_im[1])) + 17'($signed(in_im[3]));
    sum_re[3] <= 17'($signed(in_re[1])) - 17'($signed(in_re[3]));
    sum_im[3] <= 17'($signed(in_im[1])) - 17'($signed(in_im[3]));
  end

  // Second stage
  logic signed [3:0][17:0] wide_re;
  logic signed [3:0][17:0] wide_im;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      wide_re[p] = 18'($signed(sum_re[p]));
      wide_im[p] = 18'($signed(sum_im[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (radix2_local) begin
      result_re <= wide_re;
      result_im <= wide_im;
    end else begin
      result_re[0] <= wide_re[0] + wide_re[2];
      result_im[0] <= wide_im[0] + wide_im[2];
      result_re[1] <= wide_re[1] + wide_im[3];
      result_im[1] <= wide_im[1] - wide_re[3];
      result_re[2] <= wide_re[0] - wide_re[2];
      result_im[2] <= wide_im[0] - wide_im[2];
      result_re[3] <= wide_re[1] - wide_im[3];
      result_im[3] <= wide_im[1] + wide_re[3];
    end
  end

endmodule
