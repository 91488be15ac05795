// Bin output register with a two-word skid buffer, and the back end's be_advance. Three
// words of room let be_advance come from the buffer's own registered state, so bin_ready,
// which arrives late in the cycle, only steers the word registers. With bin_ready high
// the buffer holds one word and bins leave at one per cycle.
module bin_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Last pipeline stage, taken when be_advance is high
  input  logic        in_valid,
  input  logic [11:0] in_real0,
  input  logic [11:0] in_imag0,
  input  logic [11:0] in_real1,
  input  logic [11:0] in_imag1,
  input  logic        in_last,
  input  logic [3:0]  in_number,

  input  logic        bin_ready,
  output logic        bin_valid,
  output logic [63:0] bin_data,

  output logic        be_advance,
  output logic        sym_done,
  output logic        busy
);

  logic        accept;
  logic        leave;
  logic [10:0] index;
  logic [63:0] in_word;

  assign accept = in_valid & be_advance;
  assign leave = bin_valid & bin_ready;
  assign in_word = {in_number, in_last, index, in_imag1, in_real1, in_imag0, in_real0};

  // Bin index
  // Bins of a symbol arrive in order from 0, so a count replaces carrying the index
  // through the exp2 and CORDIC stages.
  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
    end else if (accept) begin
      index <= in_last ? 11'd0 : index + 11'd1;
    end
  end

  // Occupancy
  // Words fill bin_data first, then skid 0, then skid 1. be_advance drops when the words
  // held, plus the one arriving now, would fill all three, whatever bin_ready does.
  logic [1:0] skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      skid_valid <= 2'b00;
      be_advance <= 1'b1;
      sym_done <= 1'b0;
    end else begin
      if (leave) begin
        bin_valid <= skid_valid[0] | accept;
        skid_valid[0] <= skid_valid[1] | (skid_valid[0] & accept);
        skid_valid[1] <= 1'b0;
      end else begin
        bin_valid <= bin_valid | accept;
        skid_valid[0] <= skid_valid[0] | (bin_valid & accept);
        skid_valid[1] <= skid_valid[1] | (skid_valid[0] & accept);
      end
      be_advance <= ~skid_valid[1] & ~(skid_valid[0] & accept);
      sym_done <= leave & bin_data[59];
    end
  end

  // Words
  logic             word_clk;
  logic [1:0][63:0] skid_word;

  clock_gate u_word_gate (
    .clk         (clk),
    .rst         (rst),
    .enable      (accept | bin_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (leave) begin
      bin_data <= skid_valid[0] ? skid_word[0] : in_word;
      skid_word[0] <= skid_valid[1] ? skid_word[1] : in_word;
    end else begin
      if (!bin_valid) begin
        bin_data <= in_word;
      end
      if (!skid_valid[0]) begin
        skid_word[0] <= in_word;
      end
    end
    if (!skid_valid[1]) begin
      skid_word[1] <= in_word;
    end
  end

  assign busy = bin_valid | sym_done;

endmodule
