// Back-end control: takes one transformed symbol at a time into the back end.
// A done pulse from the FFT engine is held with its descriptor until the previous symbol has
// left the CORDICs and the tail units are idle. A data symbol that meets an invalid channel
// table is skipped, otherwise the separator starts and the buffer goes back once it is read.
module backend_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        be_advance,

  input  logic        fft_done,
  input  logic [4:0]  fft_exponent,
  input  logic        desc_buf,
  input  logic        desc_short,
  input  logic [11:0] desc_number,
  input  logic [23:0] desc_elapsed,
  output logic        sep_busy,
  output logic        buf_release,
  output logic        buf_release_id,

  output logic        active_buf,
  input  logic        sep_read_done,
  input  logic        sep_active,
  input  logic        cordic_active,
  input  logic        cordic_valid,

  input  logic        table_valid,
  input  logic        tail_busy,
  output logic        ctx_start,
  output logic        ctx_preamble,
  output logic [11:0] ctx_number,
  output logic [23:0] ctx_elapsed,
  output logic [4:0]  ctx_exponent,
  output logic        sym_skip,
  output logic        pre_done,
  output logic        sym_done,
  output logic        busy,

  output logic        bk_valid,
  output logic [10:0] bk_m,
  output logic        bk_last
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN,
    TAIL
  } state_t;

  state_t      state;
  logic        gclk;
  logic        pending;
  logic        pending_buf;
  logic        pending_short;
  logic [11:0] pending_number;
  logic [23:0] pending_elapsed;
  logic [4:0]  pending_exponent;

  logic        next_buf;
  logic        next_short;
  logic [11:0] next_number;
  logic [23:0] next_elapsed;
  logic [4:0]  next_exponent;
  logic        launch;
  logic        skip;
  logic        pulses;

  assign pulses = ctx_start | buf_release | sym_skip | pre_done | sym_done;

  // The gate stays open while a pulse is out so that it is cleared on the next edge. It
  // ignores be_advance, because a done pulse must be caught during a stall.
  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (fft_done | pending | (state != IDLE) | pulses),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Waiting symbol
  always_ff @(posedge gclk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_buf <= 1'b0;
      pending_short <= 1'b0;
      pending_number <= '0;
      pending_exponent <= '0;
    end else begin
      if (launch) begin
        pending <= 1'b0;
      end else if (fft_done) begin
        pending <= 1'b1;
      end
      if (fft_done) begin
        pending_buf <= desc_buf;
        pending_short <= desc_short;
        pending_number <= desc_number;
        pending_exponent <= fft_exponent;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (fft_done) begin
      pending_elapsed <= desc_elapsed;
    end
  end

  // A done pulse never meets a waiting symbol, because sep_busy holds off the engine
  assign next_buf = fft_done ? desc_buf : pending_buf;
  assign next_short = fft_done ? desc_short : pending_short;
  assign next_number = fft_done ? desc_number : pending_number;
  assign next_elapsed = fft_done ? desc_elapsed : pending_elapsed;
  assign next_exponent = fft_done ? fft_exponent : pending_exponent;

  assign launch = (state == IDLE) && (fft_done || pending);
  assign skip = !next_short && !table_valid;

  // Symbol sequence
  always_ff @(posedge gclk) begin
    if (rst) begin
      state <= IDLE;
      ctx_start <= 1'b0;
      sym_skip <= 1'b0;
      buf_release <= 1'b0;
      buf_release_id <= 1'b0;
      pre_done <= 1'b0;
      sym_done <= 1'b0;
      active_buf <= 1'b0;
      ctx_preamble <= 1'b0;
      ctx_number <= '0;
      ctx_exponent <= '0;
    end else begin
      ctx_start <= 1'b0;
      sym_skip <= 1'b0;
      buf_release <= 1'b0;
      pre_done <= 1'b0;
      sym_done <= 1'b0;
      case (state)
        IDLE: begin
          if (launch && skip) begin
            sym_skip <= 1'b1;
            buf_release <= 1'b1;
            buf_release_id <= next_buf;
          end else if (launch) begin
            ctx_start <= 1'b1;
            active_buf <= next_buf;
            ctx_preamble <= next_short;
            ctx_number <= next_number;
            ctx_exponent <= next_exponent;
            state <= READ;
          end
        end
        READ: begin
          if (sep_read_done) begin
            buf_release <= 1'b1;
            buf_release_id <= active_buf;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!sep_active && !cordic_active) begin
            state <= TAIL;
          end
        end
        TAIL: begin
          if (!tail_busy) begin
            pre_done <= ctx_preamble;
            sym_done <= !ctx_preamble;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The elapsed count is read only at ctx_start, so it needs no reset
  always_ff @(posedge gclk) begin
    if (launch && !skip) begin
      ctx_elapsed <= next_elapsed;
    end
  end

  assign sep_busy = fft_done | pending | (state == READ);
  assign busy = pending | (state != IDLE);

  // Bin index
  always_ff @(posedge gclk) begin
    if (rst) begin
      bk_m <= '0;
    end else if (ctx_start) begin
      bk_m <= '0;
    end else if (bk_valid) begin
      bk_m <= bk_m + 11'd1;
    end
  end

  assign bk_valid = cordic_valid & be_advance;
  assign bk_last = bk_m == (ctx_preamble ? 11'd255 : 11'd2047);

endmodule
