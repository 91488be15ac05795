// Sample packer: pairs the two receive ports into complex samples and writes them into the
// buffer that is filling, four samples to a bank row. A symbol starts on afe_first and takes
// the buffer it was already filling or an empty one, else it is dropped whole. Symbol numbers
// and the elapsed sample count move on every started symbol, dropped or not, and the headroom
// mask of the stored samples is built while the buffer fills.
module sample_packer
  import jilin_irx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         rx_enable,
  input  logic [12:0]  first_guard,
  input  logic [12:0]  head_guard,
  input  logic [12:0]  payload_guard,
  input  logic [3:0]   head_symbols,

  // samples from the pin registers
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_short,
  input  logic [11:0]  in_data0,
  input  logic [11:0]  in_data1,

  // buffer claims and completion
  input  logic [1:0]   buffer_empty,
  output logic         claim,
  output logic         claim_buf,
  output logic         claim_short,
  output logic [11:0]  claim_number,
  output logic [23:0]  claim_elapsed,
  output logic         abandon,
  output logic         abandon_buf,
  output logic         complete,
  output logic         complete_buf,
  output logic [14:0]  complete_mask,

  // row writes into the bank channels
  output logic [3:0]   pk_we,
  output logic         pk_buf,
  output logic [7:0]   pk_addr,
  output logic [127:0] pk_wdata,

  // overflow
  input  logic         overflow_clear,
  output logic         overflow,
  output logic [15:0]  drop_count
);

  // Clock gate
  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (in_valid | (|pk_we) | claim | abandon | complete | overflow_clear),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Symbol start
  logic filling;
  logic fill_buf;
  logic fill_short;
  logic [11:0] index;
  logic symbol_start;
  logic keep;
  logic drop;
  logic start_buf;
  logic take;
  logic [11:0] sample_index;
  logic last_sample;

  assign symbol_start = in_valid & in_first & rx_enable;
  assign keep = filling | (|buffer_empty);
  assign drop = symbol_start & ~keep;

  always_comb begin
    if (filling) begin
      start_buf = fill_buf;
    end else if (buffer_empty[0]) begin
      start_buf = 1'b0;
    end else begin
      start_buf = 1'b1;
    end
  end

  assign take = in_valid & (in_first ? (symbol_start & keep) : filling);
  assign sample_index = in_first ? 12'd0 : index;

  // The first sample has index 0, so only later samples need the symbol size
  assign last_sample = sample_index == (fill_short ? 12'(POINTS_SHORT - 1) : 12'(POINTS_LONG - 1));

  // Symbol numbers
  logic [11:0] data_number;
  logic [11:0] preamble_number;

  always_ff @(posedge gclk) begin
    if (rst) begin
      data_number <= '0;
      preamble_number <= '0;
    end else if (symbol_start) begin
      if (in_short) begin
        preamble_number <= preamble_number + 12'd1;
        data_number <= '0;
      end else begin
        data_number <= data_number + 12'd1;
        preamble_number <= '0;
      end
    end
  end

  // Elapsed sample count
  // A data symbol's count is the sample periods since the start of its preamble run, guards
  // included. A kept preamble, or the first of a run, starts the run again, and a dropped
  // later one only adds its own length, because the run's start is then an earlier preamble.
  logic [23:0] elapsed;
  logic [12:0] guard;
  logic [23:0] data_elapsed;

  always_comb begin
    if (data_number == 12'd0) begin
      guard = first_guard;
    end else if (data_number <= 12'(head_symbols)) begin
      guard = head_guard;
    end else begin
      guard = payload_guard;
    end
  end

  assign data_elapsed = elapsed + 24'(guard);

  always_ff @(posedge gclk) begin
    if (rst) begin
      elapsed <= '0;
    end else if (symbol_start) begin
      if (!in_short) begin
        elapsed <= data_elapsed + 24'(POINTS_LONG);
      end else if (keep || (preamble_number == 12'd0)) begin
        elapsed <= 24'(POINTS_SHORT);
      end else begin
        elapsed <= elapsed + 24'(POINTS_SHORT);
      end
    end
  end

  // Only data symbols use their count, so a preamble carries whatever its cycle gives
  always_ff @(posedge gclk) begin
    if (symbol_start & keep) begin
      claim_elapsed <= data_elapsed;
    end
  end

  // Fill state
  always_ff @(posedge gclk) begin
    if (rst) begin
      filling <= 1'b0;
      fill_buf <= 1'b0;
      fill_short <= 1'b0;
      index <= '0;
      claim <= 1'b0;
      claim_buf <= 1'b0;
      claim_short <= 1'b0;
      claim_number <= '0;
      abandon <= 1'b0;
      abandon_buf <= 1'b0;
    end else begin
      claim <= 1'b0;
      abandon <= 1'b0;

      if (symbol_start & keep) begin
        claim <= 1'b1;
        claim_buf <= start_buf;
        claim_short <= in_short;
        claim_number <= in_short ? preamble_number : data_number;
        fill_buf <= start_buf;
        fill_short <= in_short;
      end

      // A new afe_first that starts no symbol still ends the one being filled
      if (in_valid & in_first & ~rx_enable & filling) begin
        abandon <= 1'b1;
        abandon_buf <= fill_buf;
      end

      if (take) begin
        filling <= ~last_sample;
        index <= sample_index + 12'd1;
      end else if (in_valid & in_first) begin
        filling <= 1'b0;
      end
    end
  end

  // Stored I and Q, scaled by 8
  logic [15:0] sample_real;
  logic [15:0] sample_imag;
  logic [31:0] sample_word;

  assign sample_real = {in_data0[11], in_data0, 3'b000};
  assign sample_imag = {in_data1[11], in_data1, 3'b000};
  assign sample_word = {sample_imag, sample_real};

  // Row assembly
  logic [2:0][31:0] row_lanes;
  logic [1:0] lane;
  logic [1:0] bank;
  logic [7:0] row;

  assign lane = sample_index[1:0];

  always_comb begin
    if (fill_short) begin
      bank = sample_index[3:2] + sample_index[5:4] + sample_index[7:6] + {1'b0, sample_index[8]};
      row = {2'b00, sample_index[7:2]};
    end else begin
      bank = sample_index[3:2] + sample_index[5:4] + sample_index[7:6] + sample_index[9:8] + sample_index[11:10];
      row = sample_index[9:2];
    end
  end

  always_ff @(posedge gclk) begin
    if (take & (lane != 2'd3)) begin
      row_lanes[lane] <= sample_word;
    end
  end

  // Row write
  always_ff @(posedge gclk) begin
    if (rst) begin
      pk_we <= '0;
      complete <= 1'b0;
      complete_buf <= 1'b0;
    end else begin
      pk_we <= '0;
      complete <= 1'b0;
      if (take & (lane == 2'd3)) begin
        pk_we[bank] <= 1'b1;
        complete <= last_sample;
        complete_buf <= fill_buf;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take & (lane == 2'd3)) begin
      pk_buf <= fill_buf;
      pk_addr <= row;
      pk_wdata <= {sample_word, row_lanes[2], row_lanes[1], row_lanes[0]};
    end
  end

  // Headroom mask
  logic [14:0] real_magnitude;
  logic [14:0] imag_magnitude;

  assign real_magnitude = sample_real[15] ? ~sample_real[14:0] : sample_real[14:0];
  assign imag_magnitude = sample_imag[15] ? ~sample_imag[14:0] : sample_imag[14:0];

  always_ff @(posedge gclk) begin
    if (take) begin
      if (in_first) begin
        complete_mask <= real_magnitude | imag_magnitude;
      end else begin
        complete_mask <= complete_mask | real_magnitude | imag_magnitude;
      end
    end
  end

  // Overflow and drop count
  always_ff @(posedge gclk) begin
    if (rst) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end else if (drop) begin
      overflow <= 1'b1;
      if (overflow_clear) begin
        drop_count <= 16'd1;
      end else if (drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end else if (overflow_clear) begin
      overflow <= 1'b0;
      drop_count <= '0;
    end
  end

endmodule
