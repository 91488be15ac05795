// FFT read staging and lane select.
// The four bank words of a group land in one 512-bit staging register in the cycle after
// the read. Each cycle the lane select then hands one slot of butterflies their four
// operands: lane x of the banks rotated by the group's bank offset, or in the last pass
// the four lanes of bank x.
module fft_read_shuffle
  import jilin_irx_pkg::*;
(
  input  logic                                clk,
  input  logic                                read_return,
  input  logic [3:0][127:0]                   bank_rdata,
  input  logic                                radix2,
  input  logic                                word,
  input  logic [1:0]                          select_slot,
  input  logic [1:0]                          select_base,
  output logic [BUTTERFLIES-1:0][3:0][31:0]   operands
);

  logic [3:0][127:0] staging;
  logic [BUTTERFLIES-1:0][3:0][1:0] bank_select;
  logic [BUTTERFLIES-1:0][3:0][1:0] lane_select;

  // Local copies of the pass settings, which change only while the pipeline is empty
  logic radix2_local;
  logic word_local;

  always_ff @(posedge clk) begin
    radix2_local <= radix2;
    word_local <= word;
  end

  // Read staging
  always_ff @(posedge clk) begin
    if (read_return) begin
      staging <= bank_rdata;
    end
  end

  // Select decode
  // In the radix-2 pass operand 1 takes input 2 and operand 2 takes input 1, so that the
  // first adder stage of the butterfly forms the two pairs.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      for (int p = 0; p < 4; p++) begin
        logic [1:0] index;
        logic [1:0] order;
        index = 2'(int'(select_slot) * BUTTERFLIES + i);
        order = (radix2_local && (p == 1 || p == 2)) ? 2'(3 - p) : 2'(p);
        if (word_local) begin
          bank_select[i][p] <= index;
          lane_select[i][p] <= 2'(p);
        end else begin
          bank_select[i][p] <= select_base + order;
          lane_select[i][p] <= index;
        end
      end
    end
  end

  // Lane select
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUTTERFLIES; i++) begin
      for (int p = 0; p < 4; p++) begin
        operands[i][p] <= staging[bank_select[i][p]][32 * lane_select[i][p] +: 32];
      end
    end
  end

endmodule
