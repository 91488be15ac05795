// Twiddle factors of one butterfly's outputs 1 to 3, in three stages.
// The exponents are t, 2t and 3t of the butterfly's twiddle index t, or t and t + 1024 in
// the radix-2 pass. Each is folded into the first octant, looked up in the table and then
// unfolded by swapping and negating the sine and cosine.
module fft_twiddle_rom (
  input  logic             clk,
  input  logic             radix2,
  input  logic [9:0]       index,
  output logic [3:1][15:0] cosine,
  output logic [3:1][15:0] sine
);

  // Exponents and folding
  logic [3:1][11:0] exponent;
  logic [3:1][9:0] fold_address;
  logic [3:1][9:0] table_address;
  logic [3:1] table_fold;
  logic [3:1][1:0] table_quadrant;

  always_comb begin
    exponent[1] = {2'b00, index};
    exponent[2] = radix2 ? 12'd0 : {1'b0, index, 1'b0};
    exponent[3] = radix2 ? {2'b01, index} : {2'b00, index} + {1'b0, index, 1'b0};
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

  // Unfolding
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
          cosine[k] <= cos_value;
          sine[k] <= sin_value;
        end
        2'd1: begin
          cosine[k] <= -sin_value;
          sine[k] <= cos_value;
        end
        2'd2: begin
          cosine[k] <= -cos_value;
          sine[k] <= -sin_value;
        end
        default: begin
          cosine[k] <= sin_value;
          sine[k] <= -cos_value;
        end
      endcase
    end
  end

endmodule
