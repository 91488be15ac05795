// Rotation CORDIC that turns an amplitude and a phase back into 12-bit I/Q. The phase is
// first folded into [-90, 90) degrees by negating the amplitude, then 14 iterations run on
// a 19-bit datapath, the first two in one stage and one per stage after that. The result
// is rounded by the 4 guard bits and saturated. The gain is not removed here because the
// exp2 input already carries it.
module cordic_rotate
  import jilin_irx_pkg::*;
(
  input  logic        clk,
  input  logic [16:0] amplitude,
  input  logic [15:0] angle,
  output logic [11:0] real_out,
  output logic [11:0] imag_out
);

  localparam int STAGES = CORDIC_STAGES - 1;

  // Residual angle width after each iteration, from its largest magnitude over all inputs.
  // Narrowing it lets synthesis drop the unused top of each angle adder.
  localparam int ANGLE_WIDTH [CORDIC_STAGES] = '{14, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2};

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
    logic signed [15:0] z;
  } vector_t;

  function automatic vector_t rotate_step(vector_t v, int i);
    vector_t r;
    if (!v.z[15]) begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - signed'(ATAN[i]);
    end else begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + signed'(ATAN[i]);
    end
    r.z = (r.z <<< (16 - ANGLE_WIDTH[i])) >>> (16 - ANGLE_WIDTH[i]);
    return r;
  endfunction

  function automatic logic [11:0] round_saturate(logic signed [18:0] value);
    logic signed [14:0] rounded;
    rounded = 15'((value + 19'sd8) >>> 4);
    if (rounded > 15'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -15'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Quadrant fold and iteration 0
  // After the fold the residual angle is te[14:0] sign-extended, and iteration 0 only
  // copies the folded amplitude into y with the sign of that angle.
  logic               fold;
  logic signed [18:0] positive;
  logic signed [18:0] negative;
  vector_t            first;

  assign fold = angle[15] ^ angle[14];
  assign positive = signed'({2'b00, amplitude});
  assign negative = -positive;

  always_comb begin
    first.x = fold ? negative : positive;
    first.y = (fold ^ angle[14]) ? negative : positive;
    first.z = {angle[14], angle[14:0]};
    if (!angle[14]) begin
      first.z = first.z - signed'(ATAN[0]);
    end else begin
      first.z = first.z + signed'(ATAN[0]);
    end
  end

  // Iterations
  vector_t stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= rotate_step(first, 1);
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s] <= rotate_step(stage[s-1], s + 1);
    end
  end

  // Rounding and saturation
  always_ff @(posedge clk) begin
    real_out <= round_saturate(stage[STAGES-1].x);
    imag_out <= round_saturate(stage[STAGES-1].y);
  end

endmodule
