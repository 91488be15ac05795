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

  // Exponents and folding
  logic [3:1][11:0] exponent;
  logic [3:1][9:0] fold_address;
  logic [3:1][9:0] table_address;
  logic [3:1] table_fold;
  logic [3:1][1:0] table_quadrant;

  always_comb begin
    exponent[1] = {2'b00, index};
    exponent[2] = radix2_local ? 12'd0 : {1'b0, index, 1'b0};
    exponent[3] = radix2_local ? {2'b01, index} : {2'b00, index} + {1'b0, index, 1'b0};
    for (int k = 1; k <= 3; k++) begin
      fold_address[k] = 10'd0 - exponent[k][9:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 3; k++) begin
      if (exponent[k][9:0] > 10'd512) begin
        table_address[k] <= fold_address[k];
        table_fold[k] <= 1'b1;
      end else begin
        table_address[k] <= exponent[k][9:0];
        table_fold[k] <= 1'b0;
      end
      table_quadrant[k] <= exponent[k][11:10];
    end
  end

  // Table
  logic [3:1][13:0] table_sine;
  logic [3:1][14:0] table_cosine;
  logic [3:1][13:0] octant_sine;
  logic [3:1][14:0] octant_cosine;
  logic [3:1] octant_fold;
  logic [3:1][1:0] octant_quadrant;

  for (genvar k = 1; k <= 3; k++) begin : g_table
    fft_twiddle_table u_table (
      .address (table_address[k]),
      .sine    (table_sine[k]),
      .cosine  (table_cosine[k])
    );
  end

  always_ff @(posedge clk) begin
    octant_sine <= table_sine;
    octant_cosine <= table_cosine;
    octant_fold <= table_fold;
    octant_quadrant <= table_quadrant;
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

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 3; k++) begin
      logic [15:0] sin_value;
      logic [15:0] cos_value;
      if (octant_fold[k]) begin
        sin_value = {1'b0, octant_cosine[k]};
        cos_value = {2'b00, octant_sine[k]};
      end else begin
        sin_value = {2'b00, octant_sine[k]};
        cos_value = {1'b0, octant_cosine[k]};
      end
      case (octant_quadrant[k])
        2'd0: begin
          cosine_digits[k] <= booth_digits(cos_value, 1'b0);
          sine_digits[k] <= booth_digits(sin_value, 1'b0);
        end
        2'd1: begin
          cosine_digits[k] <= booth_digits(sin_value, 1'b1);
          sine_digits[k] <= booth_digits(cos_value, 1'b0);
        end
        2'd2: begin
          cosine_digits[k] <= booth_digits(cos_value, 1'b1);
          sine_digits[k] <= booth_digits(sin_value, 1'b1);
        end
        default: begin
          cosine_digits[k] <= booth_digits(sin_value, 1'b0);
          sine_digits[k] <= booth_digits(cos_value, 1'b1);
        end
      endcase
    end
  end

endmodule
