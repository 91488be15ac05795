// Antilog of a 10-fraction-bit log2 value to a 17-bit amplitude with 4 guard bits. The
// fraction goes through a 64-segment correction table to an 11-bit mantissa, and the
// integer part shifts it, rounding half up on the right and saturating on the left.
module exp2_convert (
  input  logic        clk,
  input  logic [17:0] level,
  input  logic        zero,
  output logic [16:0] amplitude
);

  // Correction magnitudes, 1024 * (1 + f - 2^f) at segment centres
  function automatic logic [6:0] correction(logic [5:0] segment);
    case (segment)
      6'd0: return 7'd2;
      6'd1: return 7'd7;
      6'd2: return 7'd12;
      6'd3: return 7'd16;
      6'd4: return 7'd21;
      6'd5: return 7'd25;
      6'd6: return 7'd29;
      6'd7: return 7'd33;
      6'd8: return 7'd37;
      6'd9: return 7'd41;
      6'd10: return 7'd45;
      6'd11: return 7'd48;
      6'd12: return 7'd52;
      6'd13: return 7'd55;
      6'd14: return 7'd58;
      6'd15: return 7'd61;
      6'd16: return 7'd64;
      6'd17: return 7'd66;
      6'd18: return 7'd69;
      6'd19: return 7'd71;
      6'd20: return 7'd73;
      6'd21: return 7'd76;
      6'd22: return 7'd77;
      6'd23: return 7'd79;
      6'd24: return 7'd81;
      6'd25: return 7'd82;
      6'd26: return 7'd84;
      6'd27: return 7'd85;
      6'd28: return 7'd86;
      6'd29: return 7'd87;
      6'd30: return 7'd87;
      6'd31: return 7'd88;
      6'd32: return 7'd88;
      6'd33: return 7'd88;
      6'd34: return 7'd88;
      6'd35: return 7'd88;
      6'd36: return 7'd88;
      6'd37: return 7'd87;
      6'd38: return 7'd86;
      6'd39: return 7'd85;
      6'd40: return 7'd84;
      6'd41: return 7'd83;
      6'd42: return 7'd81;
      6'd43: return 7'd80;
      6'd44: return 7'd78;
      6'd45: return 7'd76;
      6'd46: return 7'd74;
      6'd47: return 7'd71;
      6'd48: return 7'd68;
      6'd49: return 7'd66;
      6'd50: return 7'd63;
      6'd51: return 7'd59;
      6'd52: return 7'd56;
      6'd53: return 7'd52;
      6'd54: return 7'd48;
      6'd55: return 7'd44;
      6'd56: return 7'd40;
      6'd57: return 7'd35;
      6'd58: return 7'd30;
      6'd59: return 7'd25;
      6'd60: return 7'd20;
      6'd61: return 7'd15;
      6'd62: return 7'd9;
      default: return 7'd3;
    endcase
  endfunction

  // Mantissa and shift
  // The amplitude is (M << (q - 5) + 1) >> 1 for q = level >>> 10, which covers both the
  // exact left shift and the rounded right shift. The mantissa is at least 1022, so left
  // shifts past 8 always saturate, and right shifts past 11 leave nothing of it.
  logic signed [7:0] integer_part;
  logic signed [8:0] shift;
  logic [10:0]       mantissa;
  logic              shift_left;
  logic [3:0]        shift_amount;
  logic              overflow;

  assign integer_part = signed'(level[17:10]);
  assign shift = 9'(integer_part) - 9'sd5;

  always_ff @(posedge clk) begin
    mantissa <= 11'(11'd1024 + {1'b0, level[9:0]} - {4'd0, correction(level[9:4])});
    shift_left <= !shift[8];
    overflow <= !shift[8] && shift > 9'sd8;
    if (!shift[8]) begin
      shift_amount <= shift[3:0];
    end else if (shift < -9'sd11) begin
      shift_amount <= 4'd11;
    end else begin
      shift_amount <= 4'(-shift);
    end
  end

  // Shift, round and saturate
  logic        zero_held;
  logic [18:0] shifted;
  logic [18:0] rounded;

  always_ff @(posedge clk) begin
    zero_held <= zero;
  end

  assign shifted = shift_left ? 19'({8'd0, mantissa} << shift_amount) : 19'({8'd0, mantissa} >> shift_amount);
  assign rounded = 19'((20'(shifted) + 20'd1) >> 1);

  always_ff @(posedge clk) begin
    if (zero_held) begin
      amplitude <= '0;
    end else if (overflow || rounded[18:17] != 2'b00) begin
      amplitude <= '1;
    end else begin
      amplitude <= rounded[16:0];
    end
  end

endmodule
