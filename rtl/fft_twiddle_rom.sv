// Twiddle factors of one butterfly's outputs 1 to 3, in three stages.
// The exponents are t, 2t and 3t of the butterfly's twiddle index t, or t and t + 1024 in
// the radix-2 pass. Each is folded into the first octant, looked up in the table and then
// unfolded by swapping and negating the sine and cosine, as Booth digits.
module fft_twiddle_rom (
  input  logic                 clk,
  input  logic                 radix2,
  input  logic [9:0]           index,
  output logic [3:1][7:0][2:0] cosine_digits,
  output logic [3:1][7:0][2:0] sine_digits
);

  // Local copy of the pass setting, which changes only while the pipeline is empty
  logic radix2_local;

  always_ff @(posedge clk) begin
    radix2_local <= radix2;
  end

  // Exponents
  // Output 1 stays in the first quadrant and output 2 in the first two. Output 2 is always
  // even, so it is kept halved and its table only sees even addresses.
  logic [9:0] exponent1;
  logic [9:0] half_exponent2;
  logic [11:0] exponent3;

  assign exponent1 = index;
  assign half_exponent2 = radix2_local ? 10'd0 : index;
  assign exponent3 = radix2_local ? {2'b01, index} : {2'b00, index} + {1'b0, index, 1'b0};

  // Octant folding
  function automatic logic [10:0] fold(input logic [9:0] angle);
    if (angle > 10'd512) begin
      fold = {1'b1, 10'd0 - angle};
    end else begin
      fold = {1'b0, angle};
    end
  endfunction

  logic [10:0] folded1;
  logic [9:0] folded2;
  logic [10:0] folded3;
  logic [9:0] table_address1;
  logic [8:0] table_address2;
  logic [9:0] table_address3;
  logic [3:1] table_fold;
  logic table_quadrant2;
  logic [1:0] table_quadrant3;

  assign folded1 = fold(exponent1);
  assign folded2 = (half_exponent2[8:0] > 9'd256) ? {1'b1, 9'd0 - half_exponent2[8:0]}
                                                  : {1'b0, half_exponent2[8:0]};
  assign folded3 = fold(exponent3[9:0]);

  always_ff @(posedge clk) begin
    table_address1 <= folded1[9:0];
    table_address2 <= folded2[8:0];
    table_address3 <= folded3[9:0];
    table_fold <= {folded3[10], folded2[9], folded1[10]};
    table_quadrant2 <= half_exponent2[9];
    table_quadrant3 <= exponent3[11:10];
  end

  // Table
  logic [3:1][13:0] table_sine;
  logic [3:1][14:0] table_cosine;

  fft_twiddle_table u_table1 (
    .address (table_address1),
    .sine    (table_sine[1]),
    .cosine  (table_cosine[1])
  );

  fft_twiddle_table u_table2 (
    .address ({table_address2, 1'b0}),
    .sine    (table_sine[2]),
    .cosine  (table_cosine[2])
  );

  fft_twiddle_table u_table3 (
    .address (table_address3),
    .sine    (table_sine[3]),
    .cosine  (table_cosine[3])
  );

  logic [3:1][13:0] octant_sine;
  logic [3:1][14:0] octant_cosine;
  logic [3:1] octant_fold;
  logic octant_quadrant2;
  logic [1:0] octant_quadrant3;

  always_ff @(posedge clk) begin
    octant_sine <= table_sine;
    octant_cosine <= table_cosine;
    octant_fold <= table_fold;
    octant_quadrant2 <= table_quadrant2;
    octant_quadrant3 <= table_quadrant3;
  end

  // Unfolding into Booth digits
  // The multipliers take radix-4 Booth digits {negative, two, one}. A negated twiddle is
  // the same digits with every sign inverted, so the quadrant needs no adder.
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      booth_digits[k][2] = bits[2 * k + 2] ^ negate;
      booth_digits[k][1] = (bits[2 * k + 2] ^ bits[2 * k + 1]) & ~(bits[2 * k + 1] ^ bits[2 * k]);
      booth_digits[k][0] = bits[2 * k + 1] ^ bits[2 * k];
    end
  endfunction

  logic [3:1][15:0] sin_value;
  logic [3:1][15:0] cos_value;

  always_comb begin
    for (int k = 1; k <= 3; k++) begin
      if (octant_fold[k]) begin
        sin_value[k] = {1'b0, octant_cosine[k]};
        cos_value[k] = {2'b00, octant_sine[k]};
      end else begin
        sin_value[k] = {2'b00, octant_sine[k]};
        cos_value[k] = {1'b0, octant_cosine[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cosine_digits[1] <= booth_digits(cos_value[1], 1'b0);
    sine_digits[1] <= booth_digits(sin_value[1], 1'b0);

    if (octant_quadrant2) begin
      cosine_digits[2] <= booth_digits(sin_value[2], 1'b1);
      sine_digits[2] <= booth_digits(cos_value[2], 1'b0);
    end else begin
      cosine_digits[2] <= booth_digits(cos_value[2], 1'b0);
      sine_digits[2] <= booth_digits(sin_value[2], 1'b0);
    end

    case (octant_quadrant3)
      2'd0: begin
        cosine_digits[3] <= booth_digits(cos_value[3], 1'b0);
        sine_digits[3] <= booth_digits(sin_value[3], 1'b0);
      end
      2'd1: begin
        cosine_digits[3] <= booth_digits(sin_value[3], 1'b1);
        sine_digits[3] <= booth_digits(cos_value[3], 1'b0);
      end
      2'd2: begin
        cosine_digits[3] <= booth_digits(cos_value[3], 1'b1);
        sine_digits[3] <= booth_digits(sin_value[3], 1'b1);
      end
      default: begin
        cosine_digits[3] <= booth_digits(sin_value[3], 1'b0);
        sine_digits[3] <= booth_digits(cos_value[3], 1'b1);
      end
    endcase
  end

endmodule
