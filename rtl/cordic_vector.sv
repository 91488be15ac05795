// Vectoring CORDIC with log2 output, one receive port.
// A bin (x, y) is turned into the right half-plane, scaled by four for two guard bits and
// rotated onto the x axis in 14 iterations, two per stage after the first. The final x is
// turned into a log2 magnitude with the CORDIC gain taken off, and the accumulated angle is
// the phase. Every register moves only on be_advance, and the latency is 10 cycles.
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
  localparam int ROTATE_STAGES = 8;
  localparam int STAGES = ROTATE_STAGES + 2;

  logic gclk;
  logic [STAGES-1:0] valid;

  logic signed [WIDTH-1:0] x_q     [ROTATE_STAGES];
  logic signed [WIDTH-1:0] y_q     [ROTATE_STAGES-1];
  logic [15:0]             phase_q [ROTATE_STAGES];
  logic                    zero_q  [ROTATE_STAGES];
  logic [15:0]             phase_late;
  logic                    zero_late;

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

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (be_advance & (in_valid | busy)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Valid bits
  always_ff @(posedge gclk) begin
    if (rst) begin
      valid <= '0;
    end else if (be_advance) begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  // Stage 0: right half-plane, guard bits, iteration 0
  logic signed [WIDTH-1:0] wide_x;
  logic signed [WIDTH-1:0] wide_y;
  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic [15:0]             start_phase;
  logic signed [WIDTH-1:0] first_x;
  logic signed [WIDTH-1:0] first_y;
  logic [15:0]             first_phase;

  assign wide_x = {{4{in_x[16]}}, in_x};
  assign wide_y = {{4{in_y[16]}}, in_y};

  always_comb begin
    if (in_x < 0) begin
      start_x = (-wide_x) <<< 2;
      start_y = (-wide_y) <<< 2;
      start_phase = PHASE_HALF;
    end else begin
      start_x = wide_x <<< 2;
      start_y = wide_y <<< 2;
      start_phase = '0;
    end
    rotate(start_x, start_y, start_phase, 0, first_x, first_y, first_phase);
  end

  always_ff @(posedge gclk) begin
    if (be_advance) begin
      x_q[0] <= first_x;
      y_q[0] <= first_y;
      phase_q[0] <= first_phase;
      zero_q[0] <= (in_x == 0) && (in_y == 0);
    end
  end

  // Stages 1 to 6: iterations 2s-1 and 2s
  for (genvar s = 1; s < ROTATE_STAGES - 1; s++) begin : g_pair
    logic signed [WIDTH-1:0] middle_x;
    logic signed [WIDTH-1:0] middle_y;
    logic [15:0]             middle_phase;
    logic signed [WIDTH-1:0] next_x;
    logic signed [WIDTH-1:0] next_y;
    logic [15:0]             next_phase;

    always_comb begin
      rotate(x_q[s-1], y_q[s-1], phase_q[s-1], 2 * s - 1, middle_x, middle_y, middle_phase);
      rotate(middle_x, middle_y, middle_phase, 2 * s, next_x, next_y, next_phase);
    end

    always_ff @(posedge gclk) begin
      if (be_advance) begin
        x_q[s] <= next_x;
        y_q[s] <= next_y;
        phase_q[s] <= next_phase;
        zero_q[s] <= zero_q[s-1];
      end
    end
  end

  // Stage 7: iteration 13, where y is no longer needed
  localparam int LAST = CORDIC_STAGES - 1;

  logic signed [WIDTH-1:0] last_x;
  logic [15:0]             last_phase;

  always_comb begin
    if (!y_q[ROTATE_STAGES-2][WIDTH-1]) begin
      last_x = x_q[ROTATE_STAGES-2] + (y_q[ROTATE_STAGES-2] >>> LAST);
      last_phase = phase_q[ROTATE_STAGES-2] + ATAN[LAST];
    end else begin
      last_x = x_q[ROTATE_STAGES-2] - (y_q[ROTATE_STAGES-2] >>> LAST);
      last_phase = phase_q[ROTATE_STAGES-2] - ATAN[LAST];
    end
  end

  always_ff @(posedge gclk) begin
    if (be_advance) begin
      x_q[ROTATE_STAGES-1] <= last_x;
      phase_q[ROTATE_STAGES-1] <= last_phase;
      zero_q[ROTATE_STAGES-1] <= zero_q[ROTATE_STAGES-2];
    end
  end

  // Stages 8 and 9: log2, with the phase and zero flag alongside
  log2_convert u_log2 (
    .clk       (gclk),
    .advance   (be_advance),
    .value     (x_q[ROTATE_STAGES-1][19:0]),
    .zero      (zero_q[ROTATE_STAGES-1]),
    .log_value (out_log)
  );

  always_ff @(posedge gclk) begin
    if (be_advance) begin
      phase_late <= zero_q[ROTATE_STAGES-1] ? '0 : phase_q[ROTATE_STAGES-1];
      zero_late <= zero_q[ROTATE_STAGES-1];
      out_phase <= phase_late;
      out_zero <= zero_late;
    end
  end

endmodule
