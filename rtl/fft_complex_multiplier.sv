// Twiddle multiply of one butterfly output, in three stages.
// Each part of the product is a sum of two 18 x 16 products, built from radix-4 Booth rows
// of the twiddle digits. The first stage compresses the 16 rows to four in carry-save
// form, the second adds the sign constant and compresses to two, and the third adds those.
// Only bits 13 and up leave, since rounding by 14 or more ignores the rest.
module fft_complex_multiplier (
  input  logic            clk,
  input  logic [17:0]     data_re,
  input  logic [17:0]     data_im,
  input  logic [7:0][2:0] cosine_digits,
  input  logic [7:0][2:0] sine_digits,
  output logic [20:0]     result_re,
  output logic [20:0]     result_im
);

  // Rows are kept free of sign extension. Each row's sign bit is inverted, which adds
  // 2^(18 + 2k) for row k of each product, and this constant takes all of that back.
  localparam logic [33:0] ROW_SIGNS = 34'h1_5558_0000;

  typedef logic [33:0] word_t;

  // Booth rows of one 18 x 16 product
  // A digit is {negative, two, one}. The +1 of a negated row sits in a free bit of the
  // next row, and that of the last row joins the sign constant in the second stage.
  function automatic logic [7:0][33:0] booth_rows(input logic [17:0] value,
                                                  input logic [7:0][2:0] digits,
                                                  input logic flip);
    logic [18:0] wide;
    logic [18:0] chosen;
    logic [18:0] row;
    logic negative;
    logic previous;
    wide = {value[17], value};
    previous = 1'b0;
    for (int k = 0; k < 8; k++) begin
      negative = digits[k][2] ^ flip;
      if (digits[k][0]) begin
        chosen = wide;
      end else if (digits[k][1]) begin
        chosen = {wide[17:0], 1'b0};
      end else begin
        chosen = '0;
      end
      row = chosen ^ {19{negative}};
      booth_rows[k] = word_t'({~row[18], row[17:0]}) << (2 * k);
      if (k > 0) begin
        booth_rows[k][2 * k - 2] = previous;
      end
      previous = negative;
    end
  endfunction

  function automatic logic [1:0][33:0] compress(input word_t a, input word_t b, input word_t c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Operands of the two parts
  // The imaginary part takes the negated sine, which is the sine with every digit negated.
  logic [1:0][17:0] first_value;
  logic [1:0][17:0] second_value;
  logic [1:0] second_flip;

  assign first_value[0] = data_re;
  assign second_value[0] = data_im;
  assign second_flip[0] = 1'b0;
  assign first_value[1] = data_im;
  assign second_value[1] = data_re;
  assign second_flip[1] = 1'b1;

  logic [1:0][20:0] result;

  for (genvar part = 0; part < 2; part++) begin : g_part
    // First compression, 16 rows to 4
    logic [7:0][33:0] rows_a;
    logic [7:0][33:0] rows_b;
    logic [1:0][33:0] level1_0;
    logic [1:0][33:0] level1_1;
    logic [1:0][33:0] level1_2;
    logic [1:0][33:0] level1_3;
    logic [1:0][33:0] level1_4;
    logic [1:0][33:0] level2_0;
    logic [1:0][33:0] level2_1;
    logic [1:0][33:0] level2_2;
    logic [1:0][33:0] level3_0;
    logic [1:0][33:0] level3_1;
    logic [1:0][33:0] level4_0;
    logic [1:0][33:0] level4_1;
    logic last_a;
    logic last_b;

    assign rows_a = booth_rows(first_value[part], cosine_digits, 1'b0);
    assign rows_b = booth_rows(second_value[part], sine_digits, second_flip[part]);
    assign last_a = cosine_digits[7][2];
    assign last_b = sine_digits[7][2] ^ second_flip[part];

    assign level1_0 = compress(rows_a[0], rows_a[1], rows_a[2]);
    assign level1_1 = compress(rows_b[0], rows_b[1], rows_b[2]);
    assign level1_2 = compress(rows_a[3], rows_a[4], rows_a[5]);
    assign level1_3 = compress(rows_b[3], rows_b[4], rows_b[5]);
    assign level1_4 = compress(rows_a[6], rows_a[7], rows_b[6]);

    assign level2_0 = compress(level1_0[0], level1_0[1], level1_1[0]);
    assign level2_1 = compress(level1_1[1], level1_2[0], level1_2[1]);
    assign level2_2 = compress(level1_3[0], level1_3[1], level1_4[0]);

    assign level3_0 = compress(level2_0[0], level2_0[1], level2_1[0]);
    assign level3_1 = compress(level2_1[1], level2_2[0], level2_2[1]);

    assign level4_0 = compress(level3_0[0], level3_0[1], level3_1[0]);
    assign level4_1 = compress(level3_1[1], level1_4[1], rows_b[7]);

    // Four rows in carry-save form, stored over the bits that can be set
    logic [32:0] stage1_0;
    logic [29:3] stage1_1;
    logic [32:8] stage1_2;
    logic [32:12] stage1_3;
    logic [1:0] stage1_last;

    always_ff @(posedge clk) begin
      stage1_0 <= level4_0[0][32:0];
      stage1_1 <= level4_0[1][29:3];
      stage1_2 <= level4_1[0][32:8];
      stage1_3 <= level4_1[1][32:12];
      stage1_last <= {last_a & last_b, last_a ^ last_b};
    end

    // Second compression, 4 rows and the constant to 2
    word_t row0;
    word_t row1;
    word_t row2;
    word_t row3;
    word_t constant;
    logic [1:0][33:0] level5;
    logic [1:0][33:0] level6;
    logic [1:0][33:0] level7;

    assign row0 = {1'b0, stage1_0};
    assign row1 = {4'b0, stage1_1, 3'b0};
    assign row2 = {1'b0, stage1_2, 8'b0};
    assign row3 = {1'b0, stage1_3, 12'b0};
    assign constant = ROW_SIGNS | {18'b0, stage1_last, 14'b0};

    assign level5 = compress(row0, row1, row2);
    assign level6 = compress(level5[0], level5[1], row3);
    assign level7 = compress(level6[0], level6[1], constant);

    logic [33:0] stage2_sum;
    logic [33:6] stage2_carry;

    always_ff @(posedge clk) begin
      stage2_sum <= level7[0];
      stage2_carry <= level7[1][33:6];
    end

    // Carry-propagate add
    // Bits below 13 only feed the carry into bit 13.
    /* verilator lint_off UNUSEDSIGNAL */
    word_t product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign product = stage2_sum + {stage2_carry, 6'b0};

    always_ff @(posedge clk) begin
      result[part] <= product[33:13];
    end
  end

  assign result_re = result[0];
  assign result_im = result[1];

endmodule
