// Equalizer of data symbols, one bin per port per cycle. The channel entry's log magnitude
// and phase and the sampling-clock ramp are subtracted from the bin's, and exp2 and a
// rotation CORDIC turn the result back into 12-bit I/Q. Each table word serves eight bins
// and is read once, and on LMS symbols its updated copy is written back. All pipeline
// registers move on be_advance, which the bin output derives from its skid buffer.
module equalizer
  import jilin_irx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Symbol context and settings
  input  logic         ctx_start,
  input  logic         ctx_preamble,
  input  logic [11:0]  ctx_number,
  input  logic [23:0]  ctx_elapsed,
  input  logic [4:0]   ctx_exponent,
  input  logic         table_valid,
  input  logic [31:0]  sigma,
  input  logic         cfg_constellation,
  input  logic [7:0]   cfg_lms_symbols,
  input  logic [3:0]   cfg_mu_start,
  input  logic [3:0]   cfg_mu_max,

  // Bins from the vectoring CORDICs
  input  logic         bk_valid,
  input  logic [10:0]  bk_m,
  input  logic         bk_last,
  input  logic [15:0]  bk_l0,
  input  logic [15:0]  bk_t0,
  input  logic         bk_z0,
  input  logic [15:0]  bk_l1,
  input  logic [15:0]  bk_t1,
  input  logic         bk_z1,

  // Channel table
  output logic         eq_rd,
  output logic [7:0]   eq_rd_addr,
  input  logic [255:0] rd_data0,
  input  logic [255:0] rd_data1,
  output logic         eq_wr,
  output logic [7:0]   eq_wr_addr,
  output logic [255:0] eq_wr_data0,
  output logic [255:0] eq_wr_data1,

  // SCO tracking
  output logic         trk_valid,
  output logic [10:0]  trk_m,
  output logic [15:0]  trk_err0,
  output logic [15:0]  trk_err1,
  output logic         trk_end,

  // Equalized bins
  input  logic         bin_ready,
  output logic         bin_valid,
  output logic [63:0]  bin_data,

  // Flow control and status
  output logic         be_advance,
  output logic         sym_done,
  output logic         busy
);

  // Stages are counted in registers from the bk_* inputs. The table is read from stage 1
  // and the entry picked at stage 2, the LMS update and exp2 start after stage 4, and the
  // rotation CORDIC ends at stage 20, which feeds the bin output register.
  localparam int DEPTH = 20;
  localparam int MULTIPLY_STEPS = 8;

  logic data_bin;
  logic take;

  assign data_bin = bk_valid & ~ctx_preamble;
  assign take = data_bin & be_advance;

  // Clock gates
  logic context_clk;
  logic pipe_clk;
  logic hold_clk;
  logic multiplying;
  logic moving;
  logic read_pending;
  logic [DEPTH:1] stage_valid;

  assign moving = be_advance & (data_bin | (|stage_valid));

  clock_gate u_context_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (ctx_start | multiplying | take),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  clock_gate u_pipe_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (moving),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  clock_gate u_hold_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  // Symbol settings
  logic               lms;
  logic               constellation;
  logic [3:0]         step;
  logic [3:0]         number;
  logic signed [15:0] level_offset;
  logic [12:0]        step_sum;

  assign step_sum = 13'(ctx_number) + 13'(cfg_mu_start);

  always_ff @(posedge context_clk) begin
    if (rst) begin
      lms <= 1'b0;
    end else if (ctx_start) begin
      lms <= table_valid & (ctx_number < 12'(cfg_lms_symbols) | cfg_lms_symbols == 8'd255);
    end
  end

  always_ff @(posedge context_clk) begin
    if (ctx_start) begin
      constellation <= cfg_constellation;
      step <= step_sum < 13'(cfg_mu_max) ? step_sum[3:0] : cfg_mu_max;
      number <= ctx_number[3:0];
      level_offset <= 16'({ctx_exponent, 10'd0}) - 16'(EQUALIZE_OFFSET + ROTATE_GAIN_OFFSET);
    end
  end

  // Ramp slope A = (t * sigma) mod 2^48, with t the symbol's elapsed count
  // The product is built radix 8 over eight cycles, three multiplier bits a cycle, with 3 *
  // sigma taken at ctx_start. It moves right as it grows, so the multiplier's bits leave the
  // low word as the product's enter it and each step is one 35-bit sum of three terms. The
  // first bin comes 14 cycles after ctx_start, behind the separator and the vectoring CORDICs.
  logic signed [31:0] multiplicand;
  logic signed [33:0] triple;
  logic signed [31:0] product_high;
  logic [23:0]        product_low;
  logic [3:0]         multiply_count;
  logic signed [34:0] low_term;
  logic signed [34:0] high_term;
  logic signed [34:0] product_sum;
  logic [47:0]        slope;

  assign multiplying = multiply_count != 4'd0;

  always_comb begin
    case (product_low[1:0])
      2'd1: low_term = 35'(multiplicand);
      2'd2: low_term = 35'(multiplicand) <<< 1;
      2'd3: low_term = 35'(triple);
      default: low_term = '0;
    endcase
  end

  assign high_term = product_low[2] ? 35'(multiplicand) <<< 2 : '0;
  assign product_sum = 35'(product_high) + low_term + high_term;
  assign slope = {product_high[23:0], product_low};

  always_ff @(posedge context_clk) begin
    if (rst) begin
      multiply_count <= 4'd0;
    end else if (ctx_start) begin
      multiply_count <= ctx_preamble ? 4'd0 : 4'(MULTIPLY_STEPS);
    end else if (multiplying) begin
      multiply_count <= multiply_count - 4'd1;
    end
  end

  always_ff @(posedge context_clk) begin
    if (ctx_start) begin
      multiplicand <= sigma;
      triple <= 34'(signed'(sigma)) + (34'(signed'(sigma)) <<< 1);
      product_high <= '0;
      product_low <= ctx_elapsed;
    end else if (multiplying) begin
      product_high <= product_sum[34:3];
      product_low <= {product_sum[2:0], product_low[23:3]};
    end
  end

`ifndef SYNTHESIS
  // rst comes from a register, so it holds any value before the first edge. The checks
  // therefore wait for the first reset, which also keeps them quiet from a random start.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A bin taken before the last step would meet a partial slope
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(take && multiplying));
`endif

  // Ramp accumulator, m * A + 2^31 for the next bin
  logic [47:0] ramp_sum;

  always_ff @(posedge context_clk) begin
    if (ctx_start) begin
      ramp_sum <= 48'd1 << 31;
    end else if (take) begin
      ramp_sum <= ramp_sum + slope;
    end
  end

  // Stage tags
  // The bin index goes as far as the LMS update, and only the last flag goes on to the
  // output, which counts the index again.
  localparam int TAGGED = 4;

  logic [TAGGED:1][11:0]      stage_tag;
  logic [DEPTH:TAGGED+1]      stage_last;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], take};
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_tag <= {stage_tag[TAGGED-1:1], {bk_last, bk_m}};
    stage_last <= {stage_last[DEPTH-1:TAGGED+1], stage_tag[TAGGED][11]};
  end

  // Stage 1: level offset and ramp
  logic [1:0][15:0] bin_level;
  logic [1:0][15:0] bin_theta;
  logic [1:0]       bin_zero;
  logic [1:0][16:0] level1;
  logic [1:0][15:0] angle1;
  logic [1:0]       zero1;

  assign bin_level = {bk_l1, bk_l0};
  assign bin_theta = {bk_t1, bk_t0};
  assign bin_zero = {bk_z1, bk_z0};

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      level1[p] <= 17'(signed'(bin_level[p])) + 17'(level_offset);
      angle1[p] <= bin_theta[p] - ramp_sum[47:32];
    end
    zero1 <= bin_zero;
  end

  // Table read for the first bin of each word
  assign eq_rd = stage_valid[1] & (stage_tag[1][2:0] == 3'd0) & be_advance;
  assign eq_rd_addr = stage_tag[1][10:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= eq_rd;
    end
  end

  // Read data lasts one cycle, so it is held on its own clock whatever be_advance does.
  logic [1:0][255:0] table_word;
  logic [1:0][255:0] held_word;

  always_ff @(posedge hold_clk) begin
    held_word <= {rd_data1, rd_data0};
  end

  assign table_word = read_pending ? {rd_data1, rd_data0} : held_word;

  // Stage 2: wait for the word
  logic [1:0][16:0] level2;
  logic [1:0][15:0] angle2;
  logic [1:0]       zero2;

  always_ff @(posedge pipe_clk) begin
    level2 <= level1;
    angle2 <= angle1;
    zero2 <= zero1;
  end

  // Stage 3: channel entry
  logic [1:0][16:0] level3;
  logic [1:0][15:0] angle3;
  logic [1:0]       zero3;
  logic [1:0][15:0] chan_level3;
  logic [1:0][15:0] chan_phase3;

  always_ff @(posedge pipe_clk) begin
    level3 <= level2;
    angle3 <= angle2;
    zero3 <= zero2;
    for (int p = 0; p < 2; p++) begin
      chan_level3[p] <= table_word[p][32 * stage_tag[2][2:0] +: 16];
      chan_phase3[p] <= table_word[p][32 * stage_tag[2][2:0] + 16 +: 16];
    end
  end

  // Stage 4: subtraction
  logic [1:0][17:0] gain4;
  logic [1:0][15:0] angle4;
  logic [1:0]       dead4;
  logic [1:0][15:0] chan_level4;
  logic [1:0][15:0] chan_phase4;

  always_ff @(posedge pipe_clk) begin
    for (int p = 0; p < 2; p++) begin
      gain4[p] <= 18'(signed'(level3[p])) - 18'(signed'(chan_level3[p]));
      angle4[p] <= angle3[p] - chan_phase3[p];
      dead4[p] <= zero3[p] | (chan_level3[p] == LOG_ZERO);
    end
    chan_level4 <= chan_level3;
    chan_phase4 <= chan_phase3;
  end

  // LMS update and write-back
  logic lms_busy;

  lms_update u_lms (
    .clk           (clk),
    .pipe_clk      (pipe_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .be_advance    (be_advance),
    .enable        (lms),
    .constellation (constellation),
    .step          (step),
    .in_valid      (stage_valid[TAGGED]),
    .in_index      (stage_tag[TAGGED][10:0]),
    .in_last       (stage_tag[TAGGED][11]),
    .in_gain       (gain4),
    .in_angle      (angle4),
    .in_dead       (dead4),
    .in_level      (chan_level4),
    .in_phase      (chan_phase4),
    .table_read    (eq_rd),
    .eq_wr         (eq_wr),
    .eq_wr_addr    (eq_wr_addr),
    .eq_wr_data0   (eq_wr_data0),
    .eq_wr_data1   (eq_wr_data1),
    .trk_valid     (trk_valid),
    .trk_m         (trk_m),
    .trk_err0      (trk_err0),
    .trk_err1      (trk_err1),
    .trk_end       (trk_end),
    .busy          (lms_busy)
  );

  // Stages 5 to 20: exp2 and rotation
  logic [1:0][16:0] amplitude;
  logic [1:0][15:0] angle6;
  logic [1:0][15:0] angle5;
  logic [1:0][11:0] real_out;
  logic [1:0][11:0] imag_out;

  always_ff @(posedge pipe_clk) begin
    angle5 <= angle4;
    angle6 <= angle5;
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    exp2_convert u_exp2 (
      .clk       (pipe_clk),
      .level     (gain4[p]),
      .zero      (dead4[p]),
      .amplitude (amplitude[p])
    );

    cordic_rotate u_rotate (
      .clk      (pipe_clk),
      .amplitude (amplitude[p]),
      .angle    (angle6[p]),
      .real_out (real_out[p]),
      .imag_out (imag_out[p])
    );
  end

  // Output
  logic output_busy;

  bin_output u_output (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (stage_valid[DEPTH]),
    .in_real0   (real_out[0]),
    .in_imag0   (imag_out[0]),
    .in_real1   (real_out[1]),
    .in_imag1   (imag_out[1]),
    .in_last    (stage_last[DEPTH]),
    .in_number  (number),
    .bin_ready  (bin_ready),
    .bin_valid  (bin_valid),
    .bin_data   (bin_data),
    .be_advance (be_advance),
    .sym_done   (sym_done),
    .busy       (output_busy)
  );

  assign busy = (|stage_valid) | multiplying | lms_busy | output_busy;

endmodule
