// Channel estimator for the 256-carrier preambles, both ports side by side.
// Each carrier's log magnitude and reference-free phase are kept until the
// next carrier arrives, and the pair then gives table word k: eight entries
// interpolated from carrier k towards carrier k + 1. Carrier 255 is followed
// by one more word, extrapolated with the slope of the last pair. Before a
// word is written we read its old contents, and the old phase of entry 0
// goes to the SCO tracker with the new one.
module chan_estimator (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         be_advance,

  // symbol context
  input  logic         ctx_start,
  input  logic         ctx_preamble,
  input  logic [4:0]   ctx_exponent,

  // bin stream, one bin per port
  input  logic         bk_valid,
  input  logic         bk_last,
  input  logic [15:0]  bk_l0,
  input  logic [15:0]  bk_t0,
  input  logic         bk_z0,
  input  logic [15:0]  bk_l1,
  input  logic [15:0]  bk_t1,
  input  logic         bk_z1,

  // channel table
  output logic         est_rd,
  output logic         est_wr,
  output logic [7:0]   est_addr,
  output logic [255:0] est_wr_data0,
  output logic [255:0] est_wr_data1,
  input  logic [15:0]  old_phase0,
  input  logic [15:0]  old_phase1,

  // phase drift of each word against the previous preamble
  output logic         drift_valid,
  output logic         drift_last,
  output logic [7:0]   drift_carrier,
  output logic [15:0]  drift0,
  output logic [15:0]  drift1,

  output logic         busy,
  output logic         pre_done
);

  localparam int PORTS = 2;

  // Log magnitude with the block exponent, or the zero code
  function automatic logic signed [15:0] log_magnitude(
    input logic [15:0] level,
    input logic        zero,
    input logic [4:0]  exponent
  );
    logic signed [17:0] sum;
    sum = 18'(signed'(level)) + 18'(signed'({1'b0, exponent, 10'b0})) - 18'(jilin_irx_pkg::ESTIMATE_OFFSET);
    if (zero) begin
      return jilin_irx_pkg::LOG_ZERO;
    end else if (sum > 18'sd32767) begin
      return 16'sd32767;
    end else if (sum < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return sum[15:0];
    end
  endfunction

  logic gclk;
  logic advance;
  logic active;
  logic take;

  logic [7:0] carrier;
  logic [7:0] triangle;

  logic              current_new;
  logic              current_last;
  logic              tail;
  logic [7:0]        current_carrier;
  logic signed [15:0] current_magnitude [PORTS];
  logic [15:0]        current_phase [PORTS];
  logic signed [15:0] previous_magnitude [PORTS];
  logic [15:0]        previous_phase [PORTS];

  logic        issue;
  logic [7:0]  issue_word;
  logic        word_valid;
  logic        word_last;
  logic [7:0]  word_index;
  logic signed [15:0] word_magnitude [PORTS];
  logic [15:0]        word_phase [PORTS];
  logic signed [16:0] word_slope [PORTS];
  logic signed [15:0] word_turn [PORTS];

  logic        read_pending;
  logic [15:0] old_held [PORTS];
  logic [15:0] old_phase [PORTS];
  logic [15:0] bin_level [PORTS];
  logic [15:0] bin_theta [PORTS];
  logic        bin_zero [PORTS];

  logic         write_valid;
  logic         write_last;
  logic [7:0]   write_index;
  logic [255:0] entries [PORTS];

  assign advance = be_advance;
  assign bin_level[0] = bk_l0;
  assign bin_level[1] = bk_l1;
  assign bin_theta[0] = bk_t0;
  assign bin_theta[1] = bk_t1;
  assign bin_zero[0] = bk_z0;
  assign bin_zero[1] = bk_z1;

  // Clock gate
  clock_gate u_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (ctx_start | read_pending | pre_done | (active & advance)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Preamble in progress
  assign take = active & advance & bk_valid;

  always_ff @(posedge gclk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (ctx_start) begin
      active <= ctx_preamble;
    end else if (est_wr && write_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      pre_done <= 1'b0;
    end else begin
      pre_done <= est_wr & write_last;
    end
  end

  assign busy = active;

  // Reference phase, REF[k] = 256 * (k * (k + 1) / 2) modulo a full turn
  always_ff @(posedge gclk) begin
    if (rst || ctx_start) begin
      carrier <= 8'd0;
      triangle <= 8'd0;
    end else if (take) begin
      carrier <= carrier + 8'd1;
      triangle <= triangle + carrier + 8'd1;
    end
  end

  // Newest carrier and the one before it
  always_ff @(posedge gclk) begin
    if (rst) begin
      current_new <= 1'b0;
      tail <= 1'b0;
    end else if (advance) begin
      current_new <= take;
      tail <= current_new & current_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (take) begin
      current_carrier <= carrier;
      current_last <= bk_last;
      for (int p = 0; p < PORTS; p++) begin
        current_magnitude[p] <= log_magnitude(bin_level[p], bin_zero[p], ctx_exponent);
        current_phase[p] <= {bin_theta[p][15:8] - triangle, bin_theta[p][7:0]};
        previous_magnitude[p] <= current_magnitude[p];
        previous_phase[p] <= current_phase[p];
      end
    end
  end

  // Word issue: read the old word and latch the interpolation inputs
  assign issue = (current_new & (current_carrier != 8'd0)) | tail;
  assign issue_word = tail ? current_carrier : current_carrier - 8'd1;

  always_ff @(posedge gclk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (advance) begin
      word_valid <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && issue) begin
      word_index <= issue_word;
      word_last <= tail;
      for (int p = 0; p < PORTS; p++) begin
        word_magnitude[p] <= tail ? current_magnitude[p] : previous_magnitude[p];
        word_phase[p] <= tail ? current_phase[p] : previous_phase[p];
        word_slope[p] <= 17'(current_magnitude[p]) - 17'(previous_magnitude[p]);
        word_turn[p] <= current_phase[p] - previous_phase[p];
      end
    end
  end

  // Old phase of entry 0, held in case the pipeline stalls after the read
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= est_rd;
    end
  end

  assign old_phase[0] = read_pending ? old_phase0 : old_held[0];
  assign old_phase[1] = read_pending ? old_phase1 : old_held[1];

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      old_held[0] <= old_phase0;
      old_held[1] <= old_phase1;
    end
  end

  // Interpolated entries, (8 M + r d + 4) >>> 3 for r = 0 to 7
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar r = 0; r < 8; r++) begin : g_entry
      localparam logic signed [3:0] STEP = 4'(r);
      logic signed [17:0] magnitude;
      logic signed [15:0] level;
      logic [15:0]        phase;
      logic [31:0]        entry;

      assign magnitude = 18'((21'(word_magnitude[p]) * 21'sd8 + 21'(word_slope[p]) * 21'(STEP) + 21'sd4) >>> 3);
      assign phase = 16'((19'({word_phase[p], 3'b0}) + 19'(word_turn[p]) * 19'(STEP) + 19'sd4) >> 3);

      always_comb begin
        if (word_magnitude[p] == jilin_irx_pkg::LOG_ZERO) begin
          level = jilin_irx_pkg::LOG_ZERO;
        end else if (magnitude > 18'sd32767) begin
          level = 16'sd32767;
        end else if (magnitude < -18'sd32767) begin
          level = -16'sd32767;
        end else begin
          level = magnitude[15:0];
        end
      end

      always_ff @(posedge gclk) begin
        if (advance && word_valid) begin
          entry <= {phase, level};
        end
      end

      assign entries[p][32*r +: 32] = entry;
    end
  end

  // Write stage and drift terms
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= word_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && word_valid) begin
      write_index <= word_index;
      write_last <= word_last;
      drift0 <= word_phase[0] - old_phase[0];
      drift1 <= word_phase[1] - old_phase[1];
    end
  end

  assign drift_valid = write_valid;
  assign drift_last = write_last;
  assign drift_carrier = write_index;

  // Table port, reads and writes of one word are two cycles apart
  assign est_rd = advance & issue;
  assign est_wr = advance & write_valid;
  assign est_addr = write_valid ? write_index : issue_word;
  assign est_wr_data0 = entries[0];
  assign est_wr_data1 = entries[1];

  assert property (@(posedge clk) disable iff (rst) !active || be_advance);
  assert property (@(posedge clk) disable iff (rst) !(issue && write_valid));

endmodule
