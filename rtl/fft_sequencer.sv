// FFT pass and group sequencer.
// A pass issues one group read every 4 / BUTTERFLIES cycles, one slot of butterflies per
// cycle, and lets the group's control ride a delay line down to the write collect, where
// the write-back of the group is issued. Between passes the pipeline drains, so that the
// next pass's shift can be taken from the headroom mask of everything the pass wrote.
module fft_sequencer
  import jilin_irx_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // transform request
  input  logic                         start,
  input  logic                         start_buf,
  input  logic                         start_short,
  input  logic [2:0]                   start_headroom,
  output logic                         busy,
  output logic                         done,
  output logic [4:0]                   exponent,

  // pass settings and headroom
  input  logic [2:0]                   pass_headroom,
  output logic                         pass_clear,
  output logic [1:0]                   pass_shift,
  output logic                         pass_radix2,
  output logic                         pass_word,

  // bank commands
  output logic [3:0]                   bank_ce,
  output logic [3:0]                   bank_we,
  output logic                         bank_buf,
  output logic [3:0][7:0]              bank_addr,
  output logic                         read_return,

  // slot control, one cycle ahead of the lane select
  output logic [1:0]                   select_slot,
  output logic [1:0]                   select_base,

  // twiddle index of each butterfly, in step with the lane select
  output logic [BUTTERFLIES-1:0][9:0]  twiddle_index,

  // slot control at the scaler and at the write collect
  output logic                         scale_valid,
  output logic                         collect_valid,
  output logic [1:0]                   collect_slot,
  output logic [1:0]                   collect_base
);

  localparam int SLOTS = 4 / BUTTERFLIES;
  localparam int DELAY = 10;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    ROW_SAME,
    ROW_INSERT,
    ROW_PAIR
  } row_mode_t;

  state_t state;
  logic short_size;
  logic [2:0] pass;
  logic [7:0] group;
  logic [1:0] slot;
  logic [7:0] write_group;

  // Pass decode
  logic last_pass;
  logic last_group;
  logic last_write_group;
  logic last_slot;
  row_mode_t row_mode;
  logic [1:0] insert_position;
  logic [3:0] twiddle_shift;

  assign last_pass = short_size ? (pass == 3'd4) : (pass == 3'd5);
  assign last_group = short_size ? (group == 8'd31) : (group == 8'd255);
  assign last_write_group = short_size ? (write_group == 8'd31) : (write_group == 8'd255);
  assign last_slot = (slot == 2'(SLOTS - 1));

  always_comb begin
    row_mode = ROW_INSERT;
    insert_position = 2'd0;
    twiddle_shift = 4'd0;
    if (short_size) begin
      if (pass == 3'd0 || pass == 3'd4) begin
        row_mode = ROW_PAIR;
        twiddle_shift = 4'd3;
      end else begin
        insert_position = 2'(3 - pass);
        twiddle_shift = 4'(2 * pass + 2);
      end
    end else begin
      if (pass == 3'd0 || pass == 3'd5) begin
        row_mode = ROW_SAME;
      end else begin
        insert_position = 2'(4 - pass);
        twiddle_shift = 4'(2 * pass);
      end
    end
  end

  // Group digits
  // A 512-point group count is spread over the 4,096-point digit layout, so that one
  // address and twiddle rule serves both sizes.
  function automatic logic [7:0] group_digits(input logic [7:0] count, input logic short_group,
                                              input row_mode_t mode);
    if (!short_group) begin
      group_digits = count;
    end else if (mode == ROW_PAIR) begin
      group_digits = {3'b000, count[4:0]};
    end else begin
      group_digits = {1'b0, count[4], 2'b00, count[3:0]};
    end
  endfunction

  function automatic logic [1:0] digit_sum(input logic [7:0] digits);
    digit_sum = digits[7:6] + digits[5:4] + digits[3:2] + digits[1:0];
  endfunction

  function automatic logic [7:0] row_address(input logic [7:0] digits, input logic [1:0] offset,
                                             input row_mode_t mode, input logic [1:0] position);
    row_address = digits;
    if (mode == ROW_PAIR) begin
      row_address = {2'b00, offset[1], digits[4:0]};
    end else if (mode == ROW_INSERT) begin
      case (position)
        2'd3: row_address = {offset, digits[5:0]};
        2'd2: row_address = {digits[5:4], offset, digits[3:0]};
        2'd1: row_address = {digits[5:2], offset, digits[1:0]};
        default: row_address = {digits[5:0], offset};
      endcase
    end
  endfunction

  // Issue side
  logic issue;
  logic read_issue;
  logic [7:0] read_digits;
  logic [1:0] read_base;
  logic [3:0][7:0] read_rows;
  logic [BUTTERFLIES-1:0][9:0] issue_twiddle;

  assign issue = (state == RUN);
  assign read_issue = issue & (slot == 2'd0);
  assign read_digits = group_digits(group, short_size, row_mode);
  assign read_base = digit_sum(read_digits);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_rows[b] = row_address(read_digits, 2'(b) - read_base, row_mode, insert_position);
    end
  end

  always_comb begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      logic [1:0] lane;
      lane = 2'(int'(slot) * BUTTERFLIES + i);
      issue_twiddle[i] = last_pass ? 10'd0 : 10'({read_digits, lane} << twiddle_shift);
    end
  end

  // Slot control delay line
  // Tap 2 feeds the lane select decode, tap 3 the twiddle ROM, tap 9 the scaler and tap 10
  // the write collect.
  logic [DELAY:1] line_valid;
  logic [DELAY:1][1:0] line_slot;
  logic [DELAY:1][1:0] line_base;
  logic [3:1][BUTTERFLIES-1:0][9:0] line_twiddle;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[DELAY-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    line_slot <= {line_slot[DELAY-1:1], slot};
    line_base <= {line_base[DELAY-1:1], read_base};
    line_twiddle <= {line_twiddle[2:1], issue_twiddle};
  end

  assign select_slot = line_slot[2];
  assign select_base = line_base[2];
  assign twiddle_index = line_twiddle[3];
  assign scale_valid = line_valid[9];
  assign collect_valid = line_valid[DELAY];
  assign collect_slot = line_slot[DELAY];
  assign collect_base = line_base[DELAY];

  // Write side
  logic write_issue;
  logic [7:0] write_digits;
  logic [1:0] write_base;
  logic [3:0][7:0] write_rows;

  assign write_issue = collect_valid & (collect_slot == 2'(SLOTS - 1));
  assign write_digits = group_digits(write_group, short_size, row_mode);
  assign write_base = digit_sum(write_digits);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_rows[b] = row_address(write_digits, 2'(b) - write_base, row_mode, insert_position);
    end
  end

  // Bank commands
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_return <= 1'b0;
    end else begin
      bank_ce <= {4{write_issue | read_issue}};
      bank_we <= {4{write_issue}};
      read_return <= bank_ce[0] & ~bank_we[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue) begin
      bank_addr <= write_rows;
    end else if (read_issue) begin
      bank_addr <= read_rows;
    end
  end

  // Shift of the next pass
  logic [1:0] next_shift;
  logic [1:0] first_shift;

  function automatic logic [1:0] radix4_shift(input logic [2:0] headroom);
    radix4_shift = headroom[2] ? 2'd3 : headroom[1] ? 2'd2 : headroom[0] ? 2'd1 : 2'd0;
  endfunction

  assign next_shift = radix4_shift(pass_headroom);

  always_comb begin
    if (start_short) begin
      first_shift = start_headroom[2] ? 2'd2 : start_headroom[1] ? 2'd1 : 2'd0;
    end else begin
      first_shift = radix4_shift(start_headroom);
    end
  end

  // Pass and group counters
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      short_size <= 1'b0;
      bank_buf <= 1'b0;
      pass <= '0;
      group <= '0;
      slot <= '0;
      write_group <= '0;
      pass_shift <= '0;
      pass_radix2 <= 1'b0;
      pass_word <= 1'b0;
      exponent <= '0;
      pass_clear <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      pass_clear <= 1'b0;
      done <= 1'b0;

      if (issue) begin
        slot <= last_slot ? 2'd0 : slot + 2'd1;
        if (last_slot) begin
          group <= group + 8'd1;
        end
      end

      if (write_issue) begin
        write_group <= write_group + 8'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            busy <= 1'b1;
            short_size <= start_short;
            bank_buf <= start_buf;
            pass <= '0;
            group <= '0;
            slot <= '0;
            write_group <= '0;
            pass_shift <= first_shift;
            pass_radix2 <= start_short;
            pass_word <= 1'b0;
            exponent <= 5'(first_shift);
            pass_clear <= 1'b1;
          end
        end

        RUN: begin
          if (last_slot && last_group) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (write_issue && last_write_group) begin
            if (last_pass) begin
              state <= FINISH;
            end else begin
              state <= RUN;
              pass <= pass + 3'd1;
              group <= '0;
              slot <= '0;
              write_group <= '0;
              pass_shift <= next_shift;
              pass_radix2 <= 1'b0;
              pass_word <= short_size ? (pass == 3'd3) : (pass == 3'd4);
              exponent <= exponent + 5'(next_shift);
              pass_clear <= 1'b1;
            end
          end
        end

        FINISH: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

endmodule
