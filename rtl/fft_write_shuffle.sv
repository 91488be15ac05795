// FFT write collect and rotation back to the banks.
// Each slot's outputs go straight to their bank and lane in the collect register, which
// drives the write data of all four banks once the group's last slot is in.
module fft_write_shuffle
  import jilin_irx_pkg::*;
(
  input  logic                                clk,
  input  logic                                valid,
  input  logic                                word,
  input  logic [1:0]                          slot,
  input  logic [1:0]                          base,
  input  logic [BUTTERFLIES-1:0][3:0][31:0]   results,
  output logic [3:0][127:0]                   bank_wdata
);

  // Local copy of the pass setting, which changes only while the pipeline is empty
  logic word_local;

  always_ff @(posedge clk) begin
    word_local <= word;
  end

  // Collect
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        if (word_local) begin
          if (valid && (b / BUTTERFLIES == int'(slot))) begin
            bank_wdata[b][32 * l +: 32] <= results[b % BUTTERFLIES][l];
          end
        end else begin
          if (valid && (l / BUTTERFLIES == int'(slot))) begin
            bank_wdata[b][32 * l +: 32] <= results[l % BUTTERFLIES][2'(b) - base];
          end
        end
      end
    end
  end

endmodule
