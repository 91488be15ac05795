// Decision-directed LMS update of the channel table and the phase errors for SCO tracking.
// Each bin's decided phase error and log-magnitude error are rounded by the symbol's step
// and added to its entry, and the eight updated entries of a table word are collected and
// written back as one word. The write takes the first free slot after the word is complete.
module lms_update
  import jilin_irx_pkg::*;
(
  input  logic              clk,
  input  logic              pipe_clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              be_advance,

  // Symbol settings
  input  logic              enable,
  input  logic              constellation,
  input  logic [3:0]        step,

  // Bins after the channel subtraction
  input  logic              in_valid,
  input  logic [10:0]       in_index,
  input  logic              in_last,
  input  logic [1:0][17:0]  in_gain,
  input  logic [1:0][15:0]  in_angle,
  input  logic [1:0]        in_dead,
  input  logic [1:0][15:0]  in_level,
  input  logic [1:0][15:0]  in_phase,

  // Channel table
  input  logic              table_read,
  output logic              eq_wr,
  output logic [7:0]        eq_wr_addr,
  output logic [255:0]      eq_wr_data0,
  output logic [255:0]      eq_wr_data1,

  // SCO tracking
  output logic              trk_valid,
  output logic [10:0]       trk_m,
  output logic [15:0]       trk_err0,
  output logic [15:0]       trk_err1,
  output logic              trk_end,

  output logic              busy
);

  // Error stage
  logic               valid;
  logic [10:0]        index;
  logic               last;
  logic [1:0][15:0]   phase_error;
  logic [1:0][18:0]   level_step;
  logic [1:0][16:0]   phase_step;
  logic [1:0][15:0]   level;
  logic [1:0][15:0]   phase;
  logic [1:0]         dead;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= in_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    index <= in_index;
    last <= in_last;
    level <= in_level;
    phase <= in_phase;
    dead <= in_dead;
  end

  // The gain input already has the rotation offset removed, so the level error against
  // the LMS target is gain + offset - target.
  localparam logic signed [17:0] LEVEL_TARGET = 18'(LMS_TARGET - ROTATE_GAIN_OFFSET);

  for (genvar p = 0; p < 2; p++) begin : g_error
    logic [14:0]        angle;
    logic [15:0]        decided_error;
    logic signed [15:0] error;
    logic signed [17:0] level_error;

    assign angle = in_angle[p][14:0];

    // Decision
    // Subtracting the decided point only changes the top bits, so bit 15 of the angle is
    // never needed. BPSK sign-extends the low 15 bits, and QPSK takes the low 14 bits
    // less 0x2000.
    always_comb begin
      if (constellation) begin
        decided_error = {{3{~angle[13]}}, angle[12:0]};
      end else begin
        decided_error = {angle[14], angle[14:0]};
      end
    end

    assign error = in_dead[p] ? 16'sd0 : signed'(decided_error);
    assign level_error = signed'(in_gain[p]) - LEVEL_TARGET;

    // Steps carry one extra bit, so that rnd(e, s) = (e * 2 >>> s + 1) >>> 1 also holds
    // for s = 0.
    always_ff @(posedge pipe_clk) begin
      phase_error[p] <= error;
      level_step[p] <= 19'(signed'({level_error, 1'b0}) >>> step);
      phase_step[p] <= 17'(signed'({error, 1'b0}) >>> step);
    end
  end

  // Updated entries
  logic [1:0][15:0] new_level;
  logic [1:0][15:0] new_phase;

  for (genvar p = 0; p < 2; p++) begin : g_update
    logic signed [19:0] level_sum;
    logic signed [16:0] phase_sum;

    assign level_sum = 20'(signed'({level[p], 1'b0})) + 20'(signed'(level_step[p])) + 20'sd1;
    assign phase_sum = signed'({phase[p], 1'b0}) + signed'(phase_step[p]) + 17'sd1;
    assign new_phase[p] = 16'(phase_sum >>> 1);

    always_comb begin
      if (dead[p]) begin
        new_level[p] = level[p];
      end else if (level_sum > 20'sd65535) begin
        new_level[p] = 16'sh7fff;
      end else if (level_sum < -20'sd65534) begin
        new_level[p] = 16'sh8001;
      end else begin
        new_level[p] = level_sum[16:1];
      end
    end
  end

  // Word collection
  // A complete word is written in the first cycle with be_advance and no table read. Reads
  // leave from stage 1 and entries land from stage 5, so when the next word's first entry
  // lands, stage 1 holds at most that word's fifth bin. No read can be under way then, and
  // the write has always gone before the entry overwrites slot 0.
  logic             collect;
  logic             complete;
  logic             pending;

  assign collect = valid & enable;
  assign complete = collect & be_advance & (index[2:0] == 3'd7);

  // Each entry slot has its own clock gate in place of a load enable.
  for (genvar r = 0; r < 8; r++) begin : g_slot
    logic        slot_clk;
    logic [31:0] entry0;
    logic [31:0] entry1;

    clock_gate u_slot_gate (
      .clk         (clk),
      .rst         (rst),
      .enable      (collect & be_advance & (index[2:0] == 3'(r))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry0 <= {new_phase[0], new_level[0]};
      entry1 <= {new_phase[1], new_level[1]};
    end

    assign eq_wr_data0[32*r +: 32] = entry0;
    assign eq_wr_data1[32*r +: 32] = entry1;

    if (r == 7) begin : g_address
      always_ff @(posedge slot_clk) begin
        eq_wr_addr <= index[10:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (complete) begin
      pending <= 1'b1;
    end else if (eq_wr) begin
      pending <= 1'b0;
    end
  end

  assign eq_wr = pending & be_advance & ~table_read;

  // Tracking stream
  assign trk_valid = collect & be_advance;
  assign trk_m = index;
  assign trk_err0 = phase_error[0];
  assign trk_err1 = phase_error[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      trk_end <= 1'b0;
    end else begin
      trk_end <= trk_valid & last;
    end
  end

  assign busy = pending | trk_end;

endmodule
