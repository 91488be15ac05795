// Channel estimator for the 256-carrier preambles, both ports side by side.
// When carrier k + 1 arrives, the log magnitudes and reference-free phases of
// carriers k and k + 1 give table word k, whose eight entries we interpolate
// two a cycle from four accumulators. After carrier 255 one more word is
// extrapolated from the last pair. Each word's old contents are read while it
// is computed, and the old phase of entry 0 goes to the SCO tracker with the
// new one.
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

  // Drop the three fraction bits and clip to the magnitude range
  function automatic logic [15:0] clip(input logic signed [20:0] sum);
    logic signed [17:0] value;
    value = 18'(sum >>> 3);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32767) begin
      return -16'sd32767;
    end else begin
      return value[15:0];
    end
  endfunction

  logic gclk;
  logic entry_clock;
  logic advance;
  logic active;
  logic take;

  logic [7:0] carrier;
  logic [7:0] triangle;

  logic               current_new;
  logic               current_last;
  logic [7:0]         current_carrier;
  logic signed [15:0] current_magnitude [PORTS];
  logic [15:0]        current_phase [PORTS];
  logic signed [15:0] previous_magnitude [PORTS];
  logic [15:0]        previous_phase [PORTS];
  logic [15:0]        bin_level [PORTS];
  logic [15:0]        bin_theta [PORTS];
  logic               bin_zero [PORTS];

  logic               ready;
  logic               issue_pair;
  logic               issue_tail;
  logic               issue;
  logic               tail_pending;
  logic [7:0]         issue_word;
  logic signed [15:0] base_magnitude [PORTS];
  logic [15:0]        base_phase [PORTS];
  logic signed [16:0] slope [PORTS];
  logic [15:0]        turn [PORTS];

  logic               computing;
  logic [1:0]         step;
  logic               word_last;
  logic [7:0]         word_index;
  logic               word_zero [PORTS];
  logic [15:0]        word_phase [PORTS];
  logic signed [20:0] word_slope [PORTS];
  logic [18:0]        word_turn [PORTS];
  logic signed [20:0] level_low [PORTS];
  logic signed [20:0] level_high [PORTS];
  logic [18:0]        phase_low [PORTS];
  logic [18:0]        phase_high [PORTS];
  logic [127:0]       entries_low [PORTS];
  logic [127:0]       entries_high [PORTS];

  logic               read_pending;
  logic [15:0]        old_held [PORTS];
  logic [15:0]        old_phase [PORTS];

  logic               write_valid;
  logic               write_last;
  logic [7:0]         write_index;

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
    end else if (advance) begin
      current_new <= take;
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

  // Word issue
  // A pair is issued when carrier k + 1 arrives, the extrapolated word 255
  // as soon as the accumulators are free after word 254.
  assign ready = ~computing | (step == 2'd3);
  assign issue_pair = current_new & (current_carrier != 8'd0);
  assign issue_tail = tail_pending & ready & ~current_new;
  assign issue = issue_pair | issue_tail;
  assign issue_word = issue_tail ? current_carrier : current_carrier - 8'd1;

  for (genvar p = 0; p < PORTS; p++) begin : g_issue
    assign base_magnitude[p] = issue_tail ? current_magnitude[p] : previous_magnitude[p];
    assign base_phase[p] = issue_tail ? current_phase[p] : previous_phase[p];
    assign slope[p] = 17'(current_magnitude[p]) - 17'(previous_magnitude[p]);
    assign turn[p] = current_phase[p] - previous_phase[p];
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      tail_pending <= 1'b0;
    end else if (advance) begin
      if (issue_pair && current_last) begin
        tail_pending <= 1'b1;
      end else if (issue_tail) begin
        tail_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      computing <= 1'b0;
      step <= 2'd0;
    end else if (advance) begin
      if (issue) begin
        computing <= 1'b1;
        step <= 2'd0;
      end else if (computing) begin
        computing <= step != 2'd3;
        step <= step + 2'd1;
      end
    end
  end

  // Accumulators hold 8 M + r d + 4 and 8 phi + r t + 4 for entries r and r + 4
  always_ff @(posedge gclk) begin
    if (advance) begin
      for (int p = 0; p < PORTS; p++) begin
        if (issue) begin
          word_zero[p] <= base_magnitude[p] == jilin_irx_pkg::LOG_ZERO;
          word_phase[p] <= base_phase[p];
          word_slope[p] <= 21'(slope[p]);
          word_turn[p] <= 19'(signed'(turn[p]));
          level_low[p] <= 21'(base_magnitude[p]) * 21'sd8 + 21'sd4;
          level_high[p] <= 21'(base_magnitude[p]) * 21'sd8 + 21'(slope[p]) * 21'sd4 + 21'sd4;
          phase_low[p] <= {base_phase[p], 3'b100};
          phase_high[p] <= {base_phase[p], 3'b100} + {turn[p][15], turn[p], 2'b00};
        end else if (computing) begin
          level_low[p] <= level_low[p] + word_slope[p];
          level_high[p] <= level_high[p] + word_slope[p];
          phase_low[p] <= phase_low[p] + word_turn[p];
          phase_high[p] <= phase_high[p] + word_turn[p];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && issue) begin
      word_index <= issue_word;
      word_last <= issue_tail;
    end
  end

  // Entries shift in from the top of each half, entry 0 first
  // These 512 registers have no enable of their own. Their clock gate opens
  // only on compute steps, which saves a multiplexer on every bit.
  clock_gate u_entry_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (advance & computing),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [15:0] level_first;
    logic [15:0] level_second;

    assign level_first = word_zero[p] ? jilin_irx_pkg::LOG_ZERO : clip(level_low[p]);
    assign level_second = word_zero[p] ? jilin_irx_pkg::LOG_ZERO : clip(level_high[p]);

    always_ff @(posedge entry_clock) begin
      entries_low[p] <= {phase_low[p][18:3], level_first, entries_low[p][127:32]};
      entries_high[p] <= {phase_high[p][18:3], level_second, entries_high[p][127:32]};
    end
  end

  // Old word, read in the second step
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= est_rd;
    end
  end

  assign old_phase[0] = old_phase0;
  assign old_phase[1] = old_phase1;

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      old_held <= old_phase;
    end
  end

  // Write stage and drift terms
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= computing & (step == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    if (advance && computing && step == 2'd3) begin
      write_index <= word_index;
      write_last <= word_last;
      drift0 <= word_phase[0] - old_held[0];
      drift1 <= word_phase[1] - old_held[1];
    end
  end

  assign drift_valid = write_valid;
  assign drift_last = write_last;
  assign drift_carrier = write_index;

  // Table port
  // The read of a word falls in its second step and its write after the
  // fourth, so with bins at least four cycles apart they never meet.
  assign est_rd = advance & computing & (step == 2'd1);
  assign est_wr = advance & write_valid;
  assign est_addr = write_valid ? write_index : word_index;
  assign est_wr_data0 = {entries_high[0], entries_low[0]};
  assign est_wr_data1 = {entries_high[1], entries_low[1]};

`ifndef SYNTHESIS
  // rst comes from a register, so it holds any value before the first edge. The checks
  // therefore wait for the first reset, which also keeps them quiet from a random start.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Bins must be at least four cycles apart
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !issue_pair || ready);
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(est_rd && est_wr));
`endif

endmodule
