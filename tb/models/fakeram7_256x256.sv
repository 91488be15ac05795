// Simulation model of the 256 x 256 channel table macro

// Set by the testbench at every clk edge that must find the macro idle in compute reset
package fakeram7_256x256_check;
  bit compute_reset = 1'b0;
endpackage

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [256];

  // Read returns the old word on a write, and X after an idle cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

  // Idle in compute reset
  always @(posedge clk) begin
    if (fakeram7_256x256_check::compute_reset && (ce_in !== 1'b0 || we_in !== 1'b0)) begin
      $error("%m: chip enable %b and write enable %b in compute reset", ce_in, we_in);
    end
  end

endmodule
