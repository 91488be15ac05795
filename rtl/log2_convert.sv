// Log2 of a positive CORDIC magnitude in two stages, on the caller's gated clock
module log2_convert
  import jilin_irx_pkg::*;
(
  input  logic        clk,
  input  logic [19:0] value,
  input  logic        zero,
  output logic [15:0] log_value
);

  // Segment corrections of the linear mantissa
  localparam logic [6:0] CORRECTION [64] = '{
    7'd3,  7'd10, 7'd17, 7'd23, 7'd28, 7'd34, 7'd39, 7'd44,
    7'd48, 7'd52, 7'd56, 7'd60, 7'd64, 7'd67, 7'd70, 7'd72,
    7'd75, 7'd77, 7'd79, 7'd81, 7'd83, 7'd84, 7'd85, 7'd86,
    7'd87, 7'd87, 7'd88, 7'd88, 7'd88, 7'd88, 7'd88, 7'd87,
    7'd87, 7'd86, 7'd85, 7'd84, 7'd83, 7'd81, 7'd80, 7'd78,
    7'd76, 7'd74, 7'd72, 7'd70, 7'd68, 7'd65, 7'd63, 7'd60,
    7'd57, 7'd54, 7'd51, 7'd48, 7'd45, 7'd42, 7'd38, 7'd34,
    7'd31, 7'd27, 7'd23, 7'd19, 7'd15, 7'd11, 7'd7,  7'd2
  };

  logic [4:0]  position;
  logic [29:0] extended;
  logic [4:0]  position_q;
  logic [9:0]  fraction_q;
  logic        zero_q;
  logic [15:0] log_sum;

  // Leading one
  always_comb begin
    position = '0;
    for (int i = 1; i < 20; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
  end

  // Ten bits below the leading one, zero-filled for small values
  assign extended = {value, 10'd0};

  always_ff @(posedge clk) begin
    position_q <= position;
    fraction_q <= extended[position +: 10];
    zero_q <= zero;
  end

  // Integer part, fraction and correction, less the CORDIC gain
  assign log_sum = {1'b0, position_q, fraction_q}
                 + {9'd0, CORRECTION[fraction_q[9:4]]}
                 - 16'(VECTOR_GAIN_OFFSET);

  always_ff @(posedge clk) begin
    log_value <= zero_q ? LOG_ZERO : log_sum;
  end

endmodule
