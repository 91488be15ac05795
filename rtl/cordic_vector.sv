// Vectoring CORDIC with log2 output, one receive port.
// A bin (x, y) is turned into the right half-plane, given two guard bits and rotated onto
// the x axis in 14 iterations: one in the first stage, two in each of the next five and
// three in the last, where y is small. The final x becomes a log2 magnitude with the CORDIC
// gain taken off, and the accumulated angle is the phase. The latency is 9 advancing cycles.
module cordic_vector
  import jilin_irx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               be_advance,

  input  logic               in_valid,
  input  logic signed [16:0] in_x,
  input  logic signed [16:0] in_y,

  output logic               out_valid,
  output logic [15:0]        out_log,
  output logic [15:0]        out_phase,
  output logic               out_zero,
  output logic               busy
);

  localparam int WIDTH = 21;
  localparam int ROTATE_STAGES = 7;
  localparam int STAGES = ROTATE_STAGES + 2;

  // Width of y after each stage. Once iteration i is done |y| is below r * 2^-i, where r is
  // at most 610,500 with guard bits and gain, so y shrinks by two bits a stage. The widths
  // keep at least a factor 1.5 over that bound.
  localparam int Y_WIDTH [ROTATE_STAGES-1] = '{20, 19, 17, 15, 13, 11};

  logic gclk;
  logic [STAGES-1:0] valid;

  logic signed [WIDTH-1:0] x_stage     [ROTATE_STAGES-1];
  logic signed [WIDTH-1:0] y_stage     [ROTATE_STAGES-1];
  logic [15:0]             phase_stage [ROTATE_STAGES-1];
  logic                    zero_stage  [ROTATE_STAGES-1];

  function automatic logic signed [WIDTH-1:0] extend(
    input logic signed [WIDTH-1:0] value,
    input int                      width
  );
    logic signed [WIDTH-1:0] result;
    for (int b = 0; b < WIDTH; b++) begin
      result[b] = (b < width) ? value[b] : value[width-1];
    end
    return result;
  endfunction

  // Every angle is added or taken away, so the phase parity after iteration i is fixed
  function automatic logic phase_parity(input int last);
    int sum;
    sum = 0;
    for (int i = 0; i <= last; i++) begin
      sum = sum + int'(ATAN[i]);
    end
    return sum % 2 == 1;
  endfunction

  function automatic void rotate(
    input  logic signed [WIDTH-1:0] x,
    input  logic signed [WIDTH-1:0] y,
    input  logic [15:0]             phase,
    input  int                      i,
    output logic signed [WIDTH-1:0] x_out,
    output logic signed [WIDTH-1:0] y_out,
    output logic [15:0]             phase_out
  );
    if (!y[WIDTH-1]) begin
      x_out = x + (y >>> i);
      y_out = y - (x >>> i);
      phase_out = phase + ATAN[i];
    end else begin
      x_out = x - (y >>> i);
      y_out = y + (x >>> i);
      phase_out = phase - ATAN[i];
    end
  endfunction

  assign busy = |valid;

  // The gate opens only on advancing cycles with a bin in flight, so the stage registers
  // below need no enable of their own.
  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (be_advance & (in_valid | busy)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // Stage 0: right half-plane and iteration 0
  // Both guard bits are still zero here, so the stage works on x/4 and y/4. After
  // iteration 0 the phase is 0x2000, 0x6000, 0xA000 or 0xE000.
  logic signed [17:0] quarter_x;
  logic signed [17:0] quarter_y;
  logic [17:0]        first_x;
  logic signed [17:0] first_y;
  logic [1:0]         first_phase;
  logic               first_zero;

  always_comb begin
    if (in_x < 0) begin
      quarter_x = -18'(in_x);
      quarter_y = -18'(in_y);
    end else begin
      quarter_x = 18'(in_x);
      quarter_y = 18'(in_y);
    end
  end

  always_ff @(posedge gclk) begin
    if (!quarter_y[17]) begin
      first_x <= quarter_x + quarter_y;
      first_y <= quarter_y - quarter_x;
      first_phase <= {in_x[16], 1'b0};
    end else begin
      first_x <= quarter_x - quarter_y;
      first_y <= quarter_y + quarter_x;
      first_phase <= {~in_x[16], 1'b1};
    end
    first_zero <= (in_x == 0) && (in_y == 0);
  end

  assign x_stage[0] = {1'b0, first_x, 2'b00};
  assign y_stage[0] = {first_y[17], first_y, 2'b00};
  assign phase_stage[0] = {first_phase, 1'b1, 13'd0};
  assign zero_stage[0] = first_zero;

  // Stages 1 to 5: iterations 2s - 1 and 2s
  for (genvar s = 1; s < ROTATE_STAGES - 1; s++) begin : g_pair
    localparam int Y_IN = Y_WIDTH[s-1];
    localparam int Y_OUT = Y_WIDTH[s];
    localparam logic PARITY = phase_parity(2 * s);

    logic signed [WIDTH-1:0] middle_x;
    logic signed [WIDTH-1:0] middle_y;
    logic [15:0]             middle_phase;
    // Bits of the results are dropped where they repeat the sign or the fixed parity
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic [15:0]             next_phase;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0]             x_q;
    logic [Y_OUT-1:0]        y_q;
    logic [15:1]             phase_q;
    logic                    zero_q;

    always_comb begin
      rotate(x_stage[s-1], y_stage[s-1], phase_stage[s-1], 2 * s - 1,
             middle_x, middle_y, middle_phase);
      rotate(middle_x, extend(middle_y, Y_IN), middle_phase, 2 * s,
             next_x, next_y, next_phase);
    end

    always_ff @(posedge gclk) begin
      x_q <= next_x[19:0];
      y_q <= next_y[Y_OUT-1:0];
      phase_q <= next_phase[15:1];
      zero_q <= zero_stage[s-1];
    end

    assign x_stage[s] = {1'b0, x_q};
    assign y_stage[s] = extend(WIDTH'(y_q), Y_OUT);
    assign phase_stage[s] = {phase_q, PARITY};
    assign zero_stage[s] = zero_q;
  end

  // Stage 6: iterations 11 to 13
  // With y below 2^10 every shifted y is 0 or -1 here, so the x updates are increments.
  localparam int LAST = CORDIC_STAGES - 1;
  localparam logic LAST_PARITY = phase_parity(LAST);

  logic signed [WIDTH-1:0] late_x [3];
  logic signed [WIDTH-1:0] late_y [3];
  logic [15:0]             late_phase [3];
  logic [19:0]             last_x;
  logic [15:1]             last_phase;
  logic                    last_zero;

  always_comb begin
    late_x[0] = x_stage[ROTATE_STAGES-2];
    late_y[0] = y_stage[ROTATE_STAGES-2];
    late_phase[0] = phase_stage[ROTATE_STAGES-2];
    for (int k = 1; k < 3; k++) begin
      rotate(late_x[k-1], extend(late_y[k-1], Y_WIDTH[ROTATE_STAGES-2]), late_phase[k-1],
             LAST - 3 + k, late_x[k], late_y[k], late_phase[k]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!late_y[2][Y_WIDTH[ROTATE_STAGES-2]-1]) begin
      last_x <= 20'(late_x[2] + (extend(late_y[2], Y_WIDTH[ROTATE_STAGES-2]) >>> LAST));
      last_phase <= 15'((late_phase[2] + ATAN[LAST]) >> 1);
    end else begin
      last_x <= 20'(late_x[2] - (extend(late_y[2], Y_WIDTH[ROTATE_STAGES-2]) >>> LAST));
      last_phase <= 15'((late_phase[2] - ATAN[LAST]) >> 1);
    end
    last_zero <= zero_stage[ROTATE_STAGES-2];
  end

  // Stages 7 and 8: log2, with the phase and zero flag alongside
  logic [15:0] phase_late;
  logic        zero_late;

  log2_convert u_log2 (
    .clk       (gclk),
    .value     (last_x),
    .zero      (last_zero),
    .log_value (out_log)
  );

  always_ff @(posedge gclk) begin
    phase_late <= last_zero ? '0 : {last_phase, LAST_PARITY};
    zero_late <= last_zero;
    out_phase <= phase_late;
    out_zero <= zero_late;
  end

endmodule
