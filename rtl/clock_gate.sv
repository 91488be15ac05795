// Clock gate wrapper, held open while its domain is in reset
module clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | rst),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
