// Separator: splits the transformed buffer into the two receive ports.
// For bin m we need X[m] and X[(N - m) mod N]. At 4,096 points four consecutive bins sit in
// one row of all four banks, so every fourth cycle we read the Z group of bins 4a..4a+3 and
// in the next the mirror group 1023 - a, which also holds W of bin 4(a + 1). Preambles read
// one sample per cycle, Z then W, and give a bin every four cycles.
module separator (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               be_advance,

  input  logic               start,
  input  logic               start_buf,
  input  logic               start_short,
  output logic               read_done,
  output logic               busy,

  output logic               sep_sel,
  output logic [3:0]         sep_ce,
  output logic               sep_buf,
  output logic [3:0][7:0]    sep_addr,
  input  logic [3:0][127:0]  bank_rdata,

  output logic               out_valid,
  output logic signed [16:0] out_p0_re,
  output logic signed [16:0] out_p0_im,
  output logic signed [16:0] out_p1_re,
  output logic signed [16:0] out_p1_im
);

  localparam logic [11:0] LAST_STEP_LONG = 12'd2050;
  localparam logic [11:0] LAST_STEP_SHORT = 12'd1024;
  localparam logic [11:0] LAST_READ_LONG = 12'd2045;
  localparam logic [11:0] LAST_READ_SHORT = 12'd1021;

  logic        gclk;
  logic        running;
  logic        reading;
  logic        short_symbol;
  logic [11:0] step;

  logic        request_valid;
  logic        request_last;
  logic [3:0]  request_ce;
  logic [7:0]  request_row;
  logic [1:0]  request_lane;
  logic [1:0]  request_base;
  logic        request_mirror;

  logic        issue;
  logic        read_pending;
  logic        read_last;
  logic [1:0]  read_lane;
  logic [1:0]  read_base;
  logic        read_mirror;

  logic        gclk_advance;
  logic        gclk_z;
  logic        gclk_w;
  logic [31:0] lane_word [4];
  logic [31:0] zreg [4];
  logic [31:0] wreg [4];
  logic [1:0]  zbase;
  logic [1:0]  wbase;
  logic [31:0] z_late;
  logic [31:0] w_late;

  assign busy = running | out_valid;

  // Clock gates
  // The unit gate also opens for the start pulse and for read data that arrives in a stall.
  // The other three replace the enables of the pipeline and of the Z and W captures.
  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (start | read_pending | read_done | (be_advance & busy)),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  clock_gate u_advance_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (be_advance & busy),
    .test_enable (scan_en),
    .gclk        (gclk_advance)
  );

  clock_gate u_z_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (read_pending & !read_mirror),
    .test_enable (scan_en),
    .gclk        (gclk_z)
  );

  clock_gate u_w_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (read_pending & read_mirror),
    .test_enable (scan_en),
    .gclk        (gclk_w)
  );

  // Step counter
  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
      short_symbol <= 1'b0;
      sep_buf <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= '0;
      short_symbol <= start_short;
      sep_buf <= start_buf;
    end else if (be_advance && running) begin
      step <= step + 12'd1;
      if (step == (short_symbol ? LAST_STEP_SHORT : LAST_STEP_LONG)) begin
        running <= 1'b0;
      end
    end
  end

  // Read schedule
  // Steps 4a and 4a + 1 read Z and W. A long group read sends one row address to all four
  // banks, and a short read enables a single bank, so no bank ever sees two rows in a cycle.
  logic       request_now;
  logic [8:0] group_index;
  logic [9:0] group;
  logic [7:0] bin_short;
  logic [8:0] sample_short;
  logic [7:0] row_now;
  logic [1:0] lane_now;
  logic [1:0] base_now;
  logic [3:0] ce_now;

  assign group_index = step[10:2];
  assign group = step[0] ? ~{1'b0, group_index} : {1'b0, group_index};
  assign bin_short = step[9:2];
  assign sample_short = step[0] ? 9'd0 - {1'b0, bin_short} : {1'b0, bin_short};

  always_comb begin
    if (short_symbol) begin
      request_now = running && !step[1] && (step < 12'd1024);
      row_now = {2'b00, sample_short[2:1], sample_short[4:3], sample_short[6:5]};
      lane_now = sample_short[8:7];
      base_now = {1'b0, sample_short[0]} + sample_short[2:1] + sample_short[4:3] + sample_short[6:5];
      ce_now = 4'b0001 << base_now;
    end else begin
      request_now = running && !step[1] && (step < 12'd2048);
      row_now = {group[1:0], group[3:2], group[5:4], group[7:6]};
      lane_now = group[9:8];
      base_now = group[1:0] + group[3:2] + group[5:4] + group[7:6];
      ce_now = 4'b1111;
    end
  end

  always_ff @(posedge gclk_advance) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_last <= 1'b0;
      request_ce <= '0;
    end else begin
      request_valid <= request_now;
      request_last <= step == (short_symbol ? LAST_READ_SHORT : LAST_READ_LONG);
      request_ce <= request_now ? ce_now : 4'b0000;
    end
  end

  always_ff @(posedge gclk_advance) begin
    request_row <= row_now;
    request_lane <= lane_now;
    request_base <= base_now;
    request_mirror <= step[0];
  end

  // Bank port
  assign issue = request_valid & be_advance;
  assign sep_ce = request_ce & {4{be_advance}};

  for (genvar j = 0; j < 4; j++) begin : g_address
    assign sep_addr[j] = request_row;
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      reading <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= read_pending && read_last;
      if (start) begin
        reading <= 1'b1;
      end else if (read_pending && read_last) begin
        reading <= 1'b0;
      end
    end
  end

  assign sep_sel = reading;

  // Read in flight
  always_ff @(posedge gclk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      read_last <= request_last;
      read_lane <= request_lane;
      read_base <= request_base;
      read_mirror <= request_mirror;
    end
  end

  // Read data capture
  // Words are kept in bank order and the base bank of the group goes with them. Capture is
  // always in the cycle after the read, stall or not, because the last Z and W words still
  // needed from the old group were copied into z_late and w_late on the step before.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_word[j] = bank_rdata[j][32 * read_lane +: 32];
    end
  end

  always_ff @(posedge gclk_z) begin
    zreg <= lane_word;
    zbase <= read_base;
  end

  always_ff @(posedge gclk_w) begin
    wreg <= lane_word;
    wbase <= read_base;
  end

  // Bin output
  // Long bin 4a + i leaves at step 4a + 3 + i. Its Z comes from bank zbase + i, and its W
  // from bank wbase - i of mirror group 1023 - a, or for i = 0 from bank wbase of the
  // previous mirror group (X[0] itself when a = 0). A short bin m leaves at step 4m + 4.
  logic        emit;
  logic [1:0]  slot;
  logic        first_bin;
  logic [31:0] z_word;
  logic [31:0] w_word;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  always_comb begin
    if (short_symbol) begin
      emit = running && (step[1:0] == 2'd0) && (step >= 12'd4);
      slot = 2'd0;
      first_bin = 1'b0;
    end else begin
      emit = running && (step >= 12'd3);
      slot = 2'(step + 12'd1);
      first_bin = step == 12'd3;
    end
    if (slot == 2'd3) begin
      z_word = z_late;
    end else begin
      z_word = zreg[2'(zbase + slot)];
    end
    if (short_symbol || slot != 2'd0) begin
      w_word = wreg[2'(wbase - slot)];
    end else if (first_bin) begin
      w_word = zreg[zbase];
    end else begin
      w_word = w_late;
    end
  end

  always_ff @(posedge gclk_advance) begin
    if (emit && slot == 2'd2) begin
      z_late <= zreg[2'(zbase + 2'd3)];
    end
    if (emit && slot == 2'd3) begin
      w_late <= wreg[wbase];
    end
  end

  assign z_re = z_word[15:0];
  assign z_im = z_word[31:16];
  assign w_re = w_word[15:0];
  assign w_im = w_word[31:16];

  always_ff @(posedge gclk_advance) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
    end
  end

  always_ff @(posedge gclk_advance) begin
    out_p0_re <= z_re + w_re;
    out_p0_im <= z_im - w_im;
    out_p1_re <= z_im + w_im;
    out_p1_im <= w_re - z_re;
  end

endmodule
