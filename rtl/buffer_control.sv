// Buffer control: tracks the two sample buffers from empty through filling, full, transforming
// and separating. The oldest full buffer goes to the FFT engine once the engine is idle and the
// separator is not reading, and a buffer is empty again on the back end's release pulse. Each
// buffer keeps its symbol descriptor, which is shown to the back end while it transforms.
module buffer_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // packer
  input  logic        claim,
  input  logic        claim_buf,
  input  logic        claim_short,
  input  logic [11:0] claim_number,
  input  logic [23:0] claim_elapsed,
  input  logic        abandon,
  input  logic        abandon_buf,
  input  logic        complete,
  input  logic        complete_buf,
  input  logic [14:0] complete_mask,
  output logic [1:0]  buffer_empty,
  output logic        waiting,

  // FFT engine
  output logic        fft_start,
  output logic        fft_start_buf,
  output logic        fft_start_short,
  output logic [14:0] fft_start_mask,
  input  logic        fft_busy,
  input  logic        fft_done,

  // back end
  input  logic        sep_busy,
  input  logic        buf_release,
  input  logic        buf_release_id,
  output logic        desc_buf,
  output logic        desc_short,
  output logic [11:0] desc_number,
  output logic [23:0] desc_elapsed
);

  typedef enum logic [2:0] {
    EMPTY,
    FILLING,
    FULL,
    TRANSFORMING,
    SEPARATING
  } buffer_state_t;

  buffer_state_t state [2];
  logic [1:0] short_symbol;
  logic [1:0][11:0] number;
  logic [1:0][23:0] elapsed;
  logic [1:0][14:0] mask;
  logic oldest;
  logic [1:0] full;
  logic [1:0] transforming;
  logic launch;
  logic launch_buf;

  for (genvar b = 0; b < 2; b++) begin : g_flags
    assign buffer_empty[b] = state[b] == EMPTY;
    assign full[b] = state[b] == FULL;
    assign transforming[b] = state[b] == TRANSFORMING;
  end

  assign waiting = |full;

  // Clock gate
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (claim | abandon | complete | (|full) | fft_start | fft_done | buf_release),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Transform start
  assign launch = (|full) & ~(|transforming) & ~fft_start & ~fft_busy & ~sep_busy;
  assign launch_buf = (&full) ? oldest : full[1];

  always_ff @(posedge gclk) begin
    if (rst) begin
      fft_start <= 1'b0;
    end else begin
      fft_start <= launch;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      fft_start_buf <= launch_buf;
      fft_start_short <= short_symbol[launch_buf];
      fft_start_mask <= mask[launch_buf];
      desc_buf <= launch_buf;
      desc_short <= short_symbol[launch_buf];
      desc_number <= number[launch_buf];
      desc_elapsed <= elapsed[launch_buf];
    end
  end

  // Oldest full buffer
  always_ff @(posedge gclk) begin
    if (rst) begin
      oldest <= 1'b0;
    end else if (complete & ~full[~complete_buf]) begin
      oldest <= complete_buf;
    end else if (launch) begin
      oldest <= ~launch_buf;
    end
  end

  // Buffer states
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge gclk) begin
      if (rst) begin
        state[b] <= EMPTY;
      end else begin
        case (state[b])
          EMPTY: begin
            if (claim && (claim_buf == 1'(b))) begin
              state[b] <= FILLING;
            end
          end
          FILLING: begin
            if (complete && (complete_buf == 1'(b))) begin
              state[b] <= FULL;
            end else if (abandon && (abandon_buf == 1'(b))) begin
              state[b] <= EMPTY;
            end
          end
          FULL: begin
            if (launch && (launch_buf == 1'(b))) begin
              state[b] <= TRANSFORMING;
            end
          end
          TRANSFORMING: begin
            if (fft_done) begin
              state[b] <= SEPARATING;
            end
          end
          SEPARATING: begin
            if (buf_release && (buf_release_id == 1'(b))) begin
              state[b] <= EMPTY;
            end
          end
          default: begin
            state[b] <= EMPTY;
          end
        endcase
      end
    end

    always_ff @(posedge gclk) begin
      if (claim && (claim_buf == 1'(b))) begin
        short_symbol[b] <= claim_short;
        number[b] <= claim_number;
        elapsed[b] <= claim_elapsed;
      end
    end

    always_ff @(posedge gclk) begin
      if (complete && (complete_buf == 1'(b))) begin
        mask[b] <= complete_mask;
      end
    end
  end

endmodule
